Run r15: the 1.2 release layout signed off at both grades
=========================================================

The layout of run r14, attempt d, was checked by ``make signoff``, which now
runs the sign-off command with the configuration of each grade
(signoff/parkes_ctu_1200.toml at 833.3 ps, signoff/parkes_ctu.toml at
1000 ps) and then our own checks, those of the constraints and the bench
period at each grade. The excerpts are in signoff/excerpts/r15_make_signoff.txt
and r15_worst_paths.txt.

Both configurations passed 29 checks and failed only ``record``: the file of
recorded figures had no row for the new configuration, and the 1.0 GHz
figures had moved from release 1.1, mostly its setup slack::

    SIGNOFF FAIL parkes_ctu_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
    fail setup_slack_ns: 0.20268, recorded as 0.029479 (within 0.02)
    SIGNOFF FAIL parkes_ctu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every own check passed at both grades. The figures were then recorded for
both configurations (``--record --only bench,size,placement,routing,power,exceptions,slack``)
into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 GHz
     - 1.0 GHz
   * - setup at SS, worst (sign-off)
     - +41.0 ps
     - +202.7 ps
   * - hold, worst (sign-off, FF)
     - +8.5 ps
     - +8.5 ps
   * - setup in the shift mode at SS
     - +139.3 ps
     - +306.0 ps
   * - trigger-to-hit latency (bench)
     - 73.0 cycles, 60.8 ns
     - 72.4 cycles, 72.4 ns
   * - event interval (bench workload)
     - 37 cycles, 296 lane-cycles
     - 37 cycles, 296 lane-cycles
   * - power at TT over the workload
     - 31.37 mW
     - 27.14 mW
   * - static IR drop, worst rail
     - 0.280% (1.8 mW a register file)
     - 0.233% (1.5 mW a register file)
   * - coverage, lines and branches, top-level bench alone
     - 98.8% and 97.6%
     - 98.8% and 97.6%
   * - coverage with the reset and synchronizer-delay benches
     - 99.09% and 98.03%
     - 99.09% and 98.03%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - hand-off set, setup at SS, func
     - +35.25 ps
     - +196.95 ps
   * - hand-off set, hold at FF
     - +8.54 ps
     - +8.54 ps

The worst setup path at 1.2 GHz is the interpolator's tap product
(``tap_q[23]`` to ``lo_q[0][16]``, +41.0 ps), and the next one is
``hit_ready`` into the output data gate's enable (+41.8 ps). Hold is worst
on a scan shift path (+8.5 ps at FF). The mutant survivors are the four of
releases 1.0 and 1.1 (lines 205 of ctu_engine, 137 of ctu_reference, 121
of ctu_point_buffer and 165 of ctu_correlator); no new mutant survives.

Own checks on the same layout: 16 chains, each on the clock of its port in
1.1, 12,751 scan flops shifted; the four-state reset check on the RTL and the
final netlist; the LEF with 577 of 577 signal pins as in the 1.1 LEF and 0
misses; clock slew 72.0 ps at SS and 60.9 ps at FF against 83.3 ps (1.2 GHz)
and 100 ps (1.0 GHz); insertion 283.3 ps for ``clk_core`` and 219.9 ps for
``clk_adc`` at SS; skew 51.4, 22.9 and 15.1 ps; every scheduled pin within
6.7 ps of its target; hold buffers 2.60% of the standard-cell area and
14.56% SLVT cells.

The shift mode's clocks are the same at both grades. Its setup slack
differs because its crossings keep the bound of one core period of the
grade.
