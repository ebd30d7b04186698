r26 release 1.5
===============

Release 1.5 is commit 2c0f4aa. The run started from a clean clone of that
commit with an empty HOME. ``make signoff THREADS=12`` built the layout,
the ECO stage with no patch and the hand-off views, ran the sign-off
command at each grade and then our checks, and exited 0. After it ended,
``signoff run CONFIG --release -j 14`` ran for the 1.2 GHz configuration
and then for the 1.0 GHz one, on the same build.

The layout: DEF sha256 ec628b06... and ECO GDS 622b224b..., the same as
the release candidate from which the views and figures were committed
(``[[rebuilt]]`` held the committed views to the built ones, and
``record`` the figures). The metal-only ECO stage ran with no patch and its
layout equals the base (no spare used, no mask changed). The LEF equals
that of release 1.4 byte for byte. Global routing reported no congested
edge. The threshold-voltage stage took SLVT from 15.51% to 6.88% of cells.

Verdicts:

- ``make signoff``: SIGNOFF PASS for both configurations (30 passed), our
  checks passing at both grades, exit 0 (signoff/excerpts/r26_release.txt).
- ``signoff run CONFIG --release``, after ``make signoff`` ended, one
  configuration after the other: SIGNOFF PASS for both (30 passed).
- ``make signoff`` took 6,118 s and the release runs 1,240 s and 1,215 s.

The power goals are met at both grades and their pending rows are gone.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 at 1.2 GHz (r23)
     - 1.5 at 1.2 GHz
     - 1.4 at 1.0 GHz (r23)
     - 1.5 at 1.0 GHz
   * - power (mW), controlled part in brackets
     - 29.97 (11.97)
     - 28.23 (10.23)
     - 25.95 (10.95)
     - 24.51 (9.51)
   * - worst setup, worst hold (ps)
     - +59.8, +2.9
     - +41.1, +6.5
     - +202.1, +2.9
     - +202.8, +6.5
   * - static IR drop, worst rail
     - 0.194%
     - 0.212%
     - 0.161%
     - 0.177%
   * - latency (bench, cycles)
     - 73.0
     - 73.0
     - 72.4
     - 72.4
   * - cells after synthesis, cell area (um2)
     - 45,822, 9,248.8
     - 47,167, 9,320.6
     - 45,822, 9,248.8
     - 47,167, 9,320.6
   * - hold buffers, SLVT cells
     - 2.26%, 7.05%
     - 2.19%, 6.88%
     - as at 1.2 GHz
     - as at 1.2 GHz
   * - insertion clk_core and clk_adc at SS, worst skew, schedule error
     - 273, 227, 50, 6.1 ps
     - 267, 225, 37, 4.2 ps
     - as at 1.2 GHz
     - as at 1.2 GHz
   * - clock slew, every tree pin, SS and FF
     - 72.8, 65.7 ps
     - 80.5, 73.4 ps
     - as at 1.2 GHz
     - as at 1.2 GHz
   * - coverage (lines, branches), mutants (all, control)
     - 99.09%, 98.02%, 29/30, 17/20
     - 99.17%, 98.05%, 27/30, 18/20
     - as at 1.2 GHz
     - as at 1.2 GHz

Against release 1.3 the controlled power fell by 23.3% at 1.2 GHz and 21.5%
at 1.0 GHz, where 15% was asked. runs/r26_power_breakdown_1200.txt and
runs/r26_power_breakdown_1000.txt split this run: the reference RAM reads
6 words an event (3,924 prefetch reads at 1.2 GHz, none above the need),
the MAC lanes take 1.06 mW against 2.08, and the ungated clk_core tree
grew by 0.16 mW with the reference's field gates. The clock slew at SS
rose to 80.5 ps against the limit of 83.3 ps, at the reference's read gate,
and the worst drop rose to 0.212% at the clk_core root buffer.

Worst paths (signoff/excerpts/r26_worst_paths.txt): setup at SS is
``hit_ready`` into the hit output's skid valid at both grades (+41.1 and
+202.8 ps), through three hold buffers that the ready input's minimum
delay asks for; hold at FF is a correlator reference operand into its
neighbour's scan input in the functional mode (+10.7 ps) and an ADC input
into its capture register in the shift mode (+6.5 ps). The hand-off set is
in signoff/excerpts/r26_handoff.txt.

Mutants: the draw of 1.5 holds two survivors that 1.4's did not, both in
the changed units: the lag sum gate of lag 2 with its enable stuck at 1
(its extra loads come at lag 2 of the last group, where the sum is not read
again, since group 0 of the next event replaces it), and the clock of an
AHB read-data nibble gate inverted (the nibble then loads at the falling
edge of the same cycle, when the register file's read data already
stands). We found no port-visible effect of either, so no test was added;
sign-off did not prove them equivalent, so they stay survivors, and the
figure misses 1.4's 29 of 30. The control draw lost 1.4's point-ring
survivor with the ring.

DRC. Beside the default draw of 45 windows that each sign-off run checks
(0 violations in this run), 15 seeded draws of sign-off's own check were run
to the end on the same layout (``--only drc -j 3`` or ``-j 4``, seeds 2, 7,
1, 4, 9, 6, 17, 3, 28, 38, 46, 23, 8, 24 and 26), each with 0 violations and
only markers of the stock rules, so 207 of the 221 windows were checked. Of
the 14 left, 12 lie under the register files, which the draws reach only
through their pins, and fell in none of 58 draws read; 8,2 and 8,4 fell only
in draws of seeds 47 and 35, which were not run in the time
(signoff/excerpts/r26_drc_windows.txt names each).

Release 1.4 was rebuilt from a clean checkout of 82747f2 (``make views``,
970 s): the base and ECO DEF (d966688d...) are those of run r23, and its
GDS differs only in the date and time of the 261 BGNLIB and BGNSTR records.
CI (``.ci/run`` with an empty HOME on a clean clone of 2c0f4aa) passed: 6
passed, 0 failed, in 37 minutes beside the release run. Releases 1.0 to
1.3 were not rebuilt in this run.

Not run or not met: the mutant figure of 1.4 (27 of 30 against 29 of 30);
a fold in the power workload, so the figures leave out a fold's reads and
write-back; the forced-urgent AHB read against a write-back, run only in a
unit-level check; the 14 DRC windows above.
