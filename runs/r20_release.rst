Run r20: release 1.3
====================

Release 1.3 is commit 159a5c1. A clean checkout of it ran ``make signoff``,
which rebuilt the base layout from rtl/ (the DEF of run r17, sha256
99df70c1...), applied eco/g3_apply_reset.patch to a copy of rtl/,
synthesized it, derived the patch, put it on the spare cells of the base's
routed database (ECO DEF sha256 76bdf995..., the same as in run r19), wrote
the views, ran the sign-off command for both configurations with the
``[frozen]`` comparison against the rebuilt base, and then every own check
at both grades. The base it rebuilt is that of commit 6c5ef82, whose own
clean-checkout ``make signoff`` gave SIGNOFF PASS for both configurations
(run r17).

Both configurations gave SIGNOFF PASS with 31 checks passed, ``frozen``
among them, every own check passed at both grades (the ECO report with its
mask change list, the ECO's equivalence with the patched RTL, the scan
shift, the reset check, the LEF, the clock, budget and latency reports, the
hand-off timing and the Liberty budgets), and make ended with exit 0::

    SIGNOFF PASS parkes_ctu_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS parkes_ctu: 31 passed; not applicable: antenna, levels, faults
    ECO REPORT PASS: metal and via layers only, no cell added, removed or moved
    eco-equiv: the ECO netlist equivalent to the patched RTL (exit 0)
    make signoff exit 0

The ECO as sign-off measured it at 1.2 GHz::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29
    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed

On the same checkout, ``signoff run CONFIG --release`` gave SIGNOFF PASS
for both configurations, ``frozen`` included, with the goals at 296
lane-cycles (at most 320) and 20,562 um2. The two release runs went side by
side at 6 threads each into build/release13_1200 and build/release13_1000,
in place of the serial ones of our release script, which was stopped once
its ``make signoff`` had ended::

    SIGNOFF PASS parkes_ctu_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS parkes_ctu: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 GHz
     - 1.0 GHz
   * - setup at SS, worst (sign-off)
     - +42.8 ps
     - +204.5 ps
   * - hold at FF, worst (sign-off)
     - +7.5 ps
     - +7.5 ps
   * - setup in the shift mode at SS
     - +178.8 ps
     - +345.5 ps
   * - trigger-to-hit latency (bench)
     - 73.0 cycles, 60.8 ns
     - 72.4 cycles, 72.4 ns
   * - event interval (bench workload)
     - 37 cycles, 296 lane-cycles
     - 37 cycles, 296 lane-cycles
   * - power at TT over the workload
     - 31.34 mW
     - 27.12 mW
   * - static IR drop, worst rail
     - 0.233%
     - 0.194%
   * - coverage, lines and branches, all benches
     - 99.09% and 98.03%
     - 99.09% and 98.03%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - DRC markers outside the stock rules (default draw)
     - 0
     - 0

Release 1.2 still builds from its commit: a clean checkout of e7bd4b8 ran
``make signoff`` in 4,536 s with today's tools and lock, rebuilt its
release DEF (sha256 9a54d6fc..., as in run r16) and gave SIGNOFF PASS (30
passed) for both configurations, with every own check and make's exit 0
(signoff/excerpts/r20_rebuild_1.2.txt).

``make eco-report-check`` on the ECO of this layout moved one SDFH by one
site in a scratch copy of the GDS, and the report failed on it as it must,
listing the front-end layers::

    layer 88/0 (SDT drawing) changed, which is no metal or via layer
    layer 100/0 (BOUNDARY drawing) changed, which is no metal or via layer
    eco report check: the moved cell fails the report, as it must

DRC windows. Each sign-off run here checked its default draw of 45 of the
221 windows, with 0 markers outside the rules that stock blocks break too.
scripts/drc_windows.py now places each window file on the grid window that
holds most of its short shapes within the 0.6 um that the check keeps, and
it fails on a double draw, a file that fits no window or two, and an empty
folder (signoff/excerpts/r20_drc_windows_script.txt); seed 35's draw of
release 1.2, cut again, now places its 45 files on 45 windows, 8,4 among
them, with no double draw. For the seven windows that no seed of 1 to 98
drew, seeds 99 to 510 were read on the 1.2 layout by starting runs and
stopping them once the windows were cut: 0,2 by seed 505, 0,3 by 100 and
375, 0,4 by six seeds (260 first), 0,8 by six (190 first), 12,2 by four
(108 first), 12,4 by eight (101 first) and 16,4 by three (249 first). The
draw is weighted by the wiring of each window (about 0.9% a run for the
emptiest windows), and it did not follow a change of the GDS alone, so it
probably follows the database that the run reads. Those seeds were not run
to the end on the layout of 1.3, so these seven windows and the other
windows outside the default draws were not checked for release 1.3.

The per-module comparison with 1.2: of the RTL files of 1.3 (rtl/ with the
patch), only ctu_regfile.sv differs from e7bd4b8; the other 30 files,
the package included, are equal byte for byte
(``scripts/release_rtl.py e7bd4b8 changed`` gives ``ctu_regfile`` alone).
