r13: release 1.1
================

A clean checkout of commit 333e8d4 ran ``make signoff`` at 8 threads. It
rebuilt synthesis, every layout stage and the hand-off views, and the
sign-off command found the committed views equal to the rebuilt ones
([[rebuilt]]), so the layout is the one of run r12h. Every own check passed:
the floorplan check, the clock report in both modes at SS and FF (0 misses,
clock slew included), the budget report, latency, the scan shift
simulation, the four-state reset check on the RTL and on the final netlist,
the LEF check and the hand-off timing.

The sign-off command passed 29 checks and failed one:

::

    FAIL  record       13 of 20 items passed, 0 s
            fail cell_area_um2: 9023.3, recorded as 9665.8 (within 193)
            fail die_area_um2: 20562, recorded as 21628 (within 433)
            fail synth_cells: 44368, recorded as 53543 (within 1.07e+03)
    SIGNOFF FAIL parkes_ctu (not signed off): 29 passed; failed: record

runs/signoff.csv still held the figures of release 1.0. We recorded the
figures of this layout with ``--record`` on the same clean build (the size,
placement, routing, power, exceptions and slack checks) and committed the
file (commit 9a92a41). The checkout was then moved to that commit, which
changes no input of any stage, and ran ``make signoff`` and the release run
side by side on its build (1,708 s). ``make signoff`` found every stage up to
date, gave SIGNOFF PASS with 30 passed (record included), and every own check
passed again. The release run gave:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS parkes_ctu: 30 passed; not applicable: frozen, antenna, levels, faults

The goals check read die_area_um2 at 20,562 (at most 20,562 and at most the
specification's 21,650) and 296 lane-cycles (at most 320). Excerpts are in
signoff/excerpts/r13_make_signoff.txt, r13_release.txt and
r13_worst_paths.txt. The GDS and DEF are those of the first build
(DEF sha256 6d4cf6e9...). Release 1.1 is commit 9a92a41.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r09)
     - release 1.1 (r13)
   * - cells after synthesis
     - 53,543
     - 44,378 (44,306 as sign-off counts them)
   * - standard-cell area in the layout
     - 9,665.8 um2
     - 9,023.3 um2
   * - die
     - 164.484 x 131.490 um, 21,628 um2
     - 160.326 x 128.250 um, 20,562 um2
   * - setup slack, worst mode and corner
     - +37.3 ps
     - +29.5 ps (func SS)
   * - hold slack, worst mode and corner
     - +6.2 ps
     - +7.0 ps (shift FF)
   * - clock slew, worst pin of the trees
     - 104.7 ps at SS (no limit then)
     - 78.7 ps at SS, 54.5 ps at FF (limit 100)
   * - insertion, clk_core and clk_adc at SS
     - 262 and 219 ps
     - 268 and 233 ps
   * - skew, clk_core, clk_adc and hclk at SS
     - 36, 15 and 7 ps
     - 40, 26 and 25 ps
   * - worst schedule error at SS
     - 4.3 ps
     - 10.1 ps (ring 6 ``rclk``)
   * - hold buffers
     - 1.39%
     - 2.89% (3,382 cells)
   * - SLVT cells
     - 7.15%
     - 9.70%
   * - static IR drop, worst rail
     - 0.17% (estimate)
     - 0.21% on VSS (estimate)
   * - power at TT
     - 30.3 mW (estimate)
     - 27.0 mW (estimate)
   * - mutants killed by the top-level bench, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - line and branch coverage
     - 98.8% and 97.8%
     - 98.8% and 97.6%
   * - event interval and latency (bench)
     - 37 cycles, 72.4 cycles
     - 37 cycles, 72.4 cycles

The four mutants that survive are the ones that survived in 1.0
(``u_engine.gain_slot``, the reset values of ``u_reference.rd_ahb`` and
``u_correlator.x_inject``, and the point buffer's release in
``u_points.measured``), with the reasons given in runs/r09_release.rst. No
mutant of the new gate enables survived, so nothing was added to the
pending list for them.

DRC ran on 45 of the die's 221 windows and found no marker in the rules
that it judges.

Equivalence with release 1.0
----------------------------

``make equiv-release-units`` on the frozen RTL found every changed module
equivalent to its 1.0 RTL but ``ctu_engine``, which ended INCONCLUSIVE
after 1,264 s. Before the arrays were packed (commit 2955f1b) the same
module was equivalent from two cycles of reset. The packing renames the
flops of three slot arrays (``slot_coarse[1][3]`` becomes
``slot_coarse[19]``), and the checker then pairs registers by name wrongly
and finds no relation. The bench runs give the same interval, latency and
records as release 1.0. This stays open in signoff/pending. The whole-chip
comparison (``make equiv-release``) ends INCONCLUSIVE on four sign bits of
the interpolator's products in some mappings, which the per-module form
avoids.

Release 1.0 rebuilt
-------------------

A clean checkout of commit 5db6e37 ran ``make signoff`` at 4 threads with
the installed tools (3,486 s). It gave SIGNOFF PASS with 30 passed, every
own check passed, and the final DEF is byte for byte that of run r09.

CI
--

``bash .ci/run`` on a clean clone with an empty HOME gave 6 passed, 0 failed
on 333e8d4 (16 min 17 s) and on 9a92a41 (14 min 14 s).

Open
----

- The die is 20,562 um2 against the goal of 20,200 um2 (runs/r11_outline.rst).
- The pins whose order the placer chooses (the three south pins beside
  ``clk_adc`` and the west and east groups) came out in another order than
  in release 1.0, and the scan chains were given to the scan ports by place,
  so chains 2, 5 and 6 changed clock. The ADC lanes, the hit link and the
  clocks kept their order and edges. A run that placed every one of these
  pins in the 1.0 order and spacing (run r12i) kept all four edges in that
  order, but the new placement left the ring read clocks of pair 0 and pair
  3 late by up to 18 ps at SS, beyond the 15 ps tolerance, and two ways of
  placing the repeater on the east pair's branch did not bring them back.
  The release keeps the placer's order, and the item stays in
  signoff/pending.
- Hold buffers doubled against 1.0, most of them from the ECO's 2 ps margin.
- ``ctu_engine`` against its 1.0 RTL is inconclusive, as above.
