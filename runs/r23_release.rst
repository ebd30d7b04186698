r23 release 1.4
===============

Release 1.4 is commit 82747f2. The run started from a clean clone of that
commit with an empty HOME. ``make views`` built the layout and the hand-off
views at the default 8 threads in 19 minutes, and ``make signoff`` then ran
at ``THREADS=5``, with ``signoff run CONFIG --release`` for both
configurations at ``-j 5`` started beside it on the same build to keep
within the session. Those first release runs failed on
build/eco/rtl and build/eco/1_synth_patched.v, which ``make views`` does
not write and which ``make signoff`` had not yet written; ``design``,
``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv`` and
``record`` had nothing to read (signoff/excerpts/r23_release.txt). They
were run again once the files stood, at ``-j 4``, on the same build.

The layout: DEF sha256 d966688d..., the same as the layout of the final
RTL in our own build, from which the views were committed; the metal-only
ECO stage ran with no patch and its layout equals the base (no spare used,
no mask changed). The LEF equals that of release 1.3 byte for byte, and
``[[rebuilt]]`` held the committed views to the built ones. The
threshold-voltage stage swapped 8,037 cells (2,850 SLVT to LVT, 1,164 SLVT
to RVT, 4,023 LVT to RVT) and took SLVT from 14.41% to 7.05% of cells.

Verdicts:

- ``make signoff``: SIGNOFF OPEN for both configurations (29 passed, the
  goals open).
- ``signoff run CONFIG --release`` (the second runs): SIGNOFF FAIL for both
  (29 passed, the goals failed), since a release allows nothing open.
- Our own checks (``flowcheck-final``, ``scan-sim``, ``reset-xcheck-final``,
  ``lef-check``, ``eco-report``, ``eco-equiv``, and ``clock-report``,
  ``budget-report``, ``latency-report``, ``handoff-timing``,
  ``liberty-budgets`` at both grades) were run from the same tree beside
  ``make signoff``'s sign-off steps, to keep within the session, and all
  passed. ``make signoff`` then ran them again after its two sign-off
  steps; they passed there too, and it exited 0.

The power goals of 1.4 are the only items that do not pass. signoff/pending
lists them under the rule of three attempts, so sign-off gives SIGNOFF OPEN
and the release runs, which allow nothing open, do not give SIGNOFF PASS.
Release 1.4 is therefore not signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 at 1.2 GHz (r20)
     - 1.4 at 1.2 GHz
     - 1.3 at 1.0 GHz (r20)
     - 1.4 at 1.0 GHz
   * - power (mW), controlled part in brackets
     - 31.34 (13.34)
     - 29.97 (11.97)
     - 27.12 (12.12)
     - 25.95 (10.95)
   * - worst setup, worst hold (ps)
     - +42.8, +7.5
     - +59.8, +2.9
     - +204.5, +7.5
     - +202.1, +2.9
   * - static IR drop, worst rail
     - 0.233%
     - 0.194%
     - 0.194%
     - 0.161%
   * - latency (bench, cycles)
     - 73.0
     - 73.0
     - 72.4
     - 72.4
   * - cells after synthesis, cell area (um2)
     - 45,138, 9,340.3
     - 45,822, 9,248.8
     - 45,138, 9,340.3
     - 45,822, 9,248.8
   * - hold buffers, SLVT cells
     - 3.01%, 17.27%
     - 2.26%, 7.05%
     - 3.01%, 17.27%
     - 2.26%, 7.05%
   * - insertion clk_core and clk_adc at SS, worst skew, schedule error
     - 281, 217, 48, 9.9 ps
     - 273, 227, 50, 6.1 ps
     - as at 1.2 GHz
     - as at 1.2 GHz
   * - coverage (lines, branches), mutants (all, control)
     - 99.09%, 98.03%, 29/30, 17/20
     - 99.09%, 98.02%, 29/30, 17/20
     - as at 1.2 GHz
     - as at 1.2 GHz

Power fell by 1.37 mW at 1.2 GHz and 1.17 mW at 1.0 GHz, 10.3% and 9.7%
of the controlled power, against the 15% asked. The RTL measures gave 1.29
and 1.10 mW (run r22) and the threshold-voltage step about 0.1 mW: the
workload's power sits in clock pins and switching, which the flavour moves
little. runs/r23_power_breakdown_1200.txt and runs/r23_power_breakdown_1000.txt
split this run. The worst hold, +2.9 ps, is an ADC input into its capture
register in the shift mode at FF; the worst functional hold is +9.4 ps at
FF. The branch figure counts the same ten uncovered branches as 1.3; the
RTL of 1.4 has three branches fewer.

Worst paths (signoff/excerpts/r23_worst_paths.txt, read from the timing
reports of ``make signoff`` by ``scripts/worst_paths.py --path``): setup at
SS is the correlator's multiply from the point ring into ``m_high`` at
1.2 GHz (+59.8 ps) and a path to a scan output at 1.0 GHz (+202.1 ps); hold
at FF is a scan-chain link between two reference store words in the
functional mode (+9.4 ps) and an ADC input into its capture register in
the shift mode (+2.9 ps) at both grades. The hand-off views read +56.9 ps
of setup and +3.1 ps of hold at 1.2 GHz (signoff/excerpts/r23_handoff.txt).

DRC. Beside the default draw of 45 windows that every sign-off run checks,
seeds 2, 7, 9, 4, 1, 35 and 6 were run to the end on this layout
(``--only drc -j 3``, 805 to 917 s each), each with 0 markers outside the
stock rules, so 182 of the 221 windows were checked. Of the 39 left, 14
(under the register files, which have no layout and draw few wires) fell
in none of 47 draws read, and 25 only in draws not run in the time
(signoff/excerpts/r23_drc_windows.txt names each).

Release 1.3 was rebuilt from a clean checkout of 159a5c1 (``make THREADS=4
eco-spares eco-report``, 917 s): the base DEF (99df70c1...) and the ECO DEF
(76bdf995...) are those of run r20, and the ECO report passed. Releases 1.0
to 1.2 were not rebuilt in this run. CI (``.ci/run`` with an empty HOME on a
clean clone of 82747f2) passed: 6 passed, 0 failed, in 42.5 minutes on a
loaded machine.

Not run or not met: the power goals; the 39 DRC windows above; the
28-cycle bound of the apply resend with a reference access, an overlap of
the two domain resets shorter than four cycles inside ``hresetn``, and a
reference write cut by ``hresetn``, which no bench runs (as in 1.3).
