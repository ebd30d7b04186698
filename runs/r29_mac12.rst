r29: the derivative parkes_ctu_mac12 through a first full pass
==============================================================

The derivative builds the RTL with 12 MAC lanes (``CTU_MAC_LANES=12``) at
1.0 GHz in its own outline, with ``make VARIANT=mac12``. Its flow came up
on the slot order of release 1.5 (48,459 cells, a layout routed to GDS at
163.026 x 130.410 um), then ran twice in full on the new order, at 8
threads each stage.

Pass 1, RTL a3e16d8
-------------------

The first synthesis of the new order had 50,015 cells (12,489 registers),
3.8% below the 52,000-cell estimate. ``make VARIANT=mac12 outline`` sized the
die at 164.376 x 131.490 um from it, and the floorplan measured 55.91% with
taps and scan flops. Placed timing at SS (scan flops, clock gates, OCV and
uncertainty, ideal clocks) was -46.9 ps at worst, in the interpolator, with
the trigger FIFO age check at -43.1 ps and a reference write at -39.8 ps, all
within 5% of the period and none in the lanes (lag accumulate +5.6 ps).
Routing left no congested edge and no router marker.

``make VARIANT=mac12 signoff`` gave SIGNOFF FAIL with 25 checks passed and
four failed:

- bench failure behind coverage and mutants: the reference bench's
  back-to-back run found folding events 33 cycles apart at the full rate
  (review finding M12-1);
- goals: the interval figure, 27.49 x 12 = 329.9 against 320;
- record: no row yet.

Every own check passed (utilization, insertion, skew, schedule, clock slew,
hold buffers, SLVT, latency, scan shift, reset). The review of the slot
order found M12-1 and M12-2, which changed the RTL at 8fa6ccc.

Pass 2, RTL 8fa6ccc, the freeze
-------------------------------

Synthesis gave 49,811 cells (12,490 registers), 4.2% below the estimate, and
the outline at 56% is the same 164.376 x 131.490 um (21,613.8 um2), so the
layout kept it. Placed timing at SS was -71.3 ps at worst, on 7 endpoints of
the point buffer (``run_slot`` to the amplitude compare, a fanout path of 5
buffers), with the interpolator at -54.3 ps; the clock-tree stage's repair
cleared both, and the final layout reads +20.4 ps on the flow's extraction.
The tree step left ring 6's write clock at -58.1 ps against its -80 ps
target (21.9 ps off); on the final layout it is at -69.5 ps, 10.5 ps off,
the worst error of the schedule.

``signoff run signoff/parkes_ctu_mac12.toml -j 8 --record`` (2,926 s):

.. list-table::
   :header-rows: 1

   * - item
     - pass 2
   * - verdict
     - SIGNOFF OPEN: 27 passed; open: goals (the interval, pending)
   * - setup, hold (both modes, SS, TT and FF)
     - +26.2 ps at SS, +11.2 ps at FF (shift and func)
   * - power at 1.0 GHz, TT, bench workload
     - 25.38 mW (8 lanes, release 1.5: 24.51 mW)
   * - IR drop, worst rail
     - 0.166%
   * - DRC, router
     - 0 violations in the default draw (48 of 238 windows), 0 markers
   * - cells, cell area, die
     - 49,801 synthesized, 9,715.5 um2 placed, 21,613.8 um2 die
   * - coverage, mutants
     - 99.20% lines, 98.34% branches; 28 of 30 and 17 of 20
   * - interval, latency
     - 27.49 cycles (329.9 lane-cycles, pending), 60.4 cycles

Own checks on the same layout, all passed: flowcheck 36 of 36, scan shift
and reset simulations, the LEF check, the clock report (insertion 266.4,
243.6 and 189.1 ps at SS; skew 39.9, 31.9 and 19.4 ps; clock slew 83.1 ps at
SS against 100), the budget report (hold buffers 2.68%, SLVT 3.73%),
latency 60.4 cycles, and the hand-off timing (setup +20.7 ps, hold +11.6 ps).

The pass called for no more RTL change, so the derivative's RTL is frozen
at 8fa6ccc. Its outline became the configuration's goal on
``die_area_um2`` (21,614 um2). The mutant survivors at 12 lanes were the lag-2
sum gate (4) and the read-data nibble gate (13), which the access bench
catches but which the derivative's configuration did not run; its
``firstwrite`` and ``glitch`` runs were added to it after this pass (c44b561).
``signoff run signoff/parkes_ctu_mac12.toml --only coverage,mutants`` on the
same RTL then gave 99.20% and 98.34%, and mutants 29 of 30 and 17 of 20: 13
caught by the glitch run, 4 surviving as at 8 lanes, and in control logic
90, 94 and 100 (the last the write-back's start condition of
``write_started`` inverted, as at 8 lanes).

Excerpts of the verdicts and the worst paths are in
signoff/excerpts/r29_mac12.txt, and the layout picture is
doc/layout_mac12.png.

Not run
-------

The derivative's views were built for our checks and not committed. The
release bars (``--release``) were not run: the interval goal is open. DRC
read only the default draw of windows. Release 1.5's layout was not rebuilt
this time; the 8-lane netlist and placement were compared with it instead
(run r28).
