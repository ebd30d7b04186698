Run r17: the base layout with spare cells
=========================================

The base of release 1.3 is the RTL of release 1.2 with 63 spare groups in
the 1.2 outline and pins (plan, Spare cells). flow/spares.tcl adds them in
the placement stage, after the repair of the global placement, and
legalization then moved cells by 0.2 um on average and at most 10.3 um. Every stage ran again from synthesis, which gave the netlist of
release 1.2 (45,137 cells), since only the settings file had changed. The
final DEF has sha256 99df70c1c1efea9c45ff72417468fbe0d6d306ef14151f7351fadc5d350448ca.

``make spare-report`` counts the spares of the final DEF, all free::

    FIGURE spare_groups 63
    FIGURE spare_cells 819
    FIGURE spare_cells_free 819
    kind    master                       control        grid         hit        sync         all
    aoi21   AOI21x1_ASAP7_75t_L         10 / 10     43 / 43      4 / 4       6 / 6      63 / 63
    buf2    BUFx2_ASAP7_75t_L           10 / 10     43 / 43      4 / 4       6 / 6      63 / 63
    buf4    BUFx4_ASAP7_75t_L           10 / 10     43 / 43      4 / 4       6 / 6      63 / 63
    dff     DFFHQNx1_ASAP7_75t_R        10 / 10     43 / 43      4 / 4       6 / 6      63 / 63
    inv     INVx1_ASAP7_75t_L           20 / 20     86 / 86      8 / 8      12 / 12    126 / 126
    nand2   NAND2x1_ASAP7_75t_L         20 / 20     86 / 86      8 / 8      12 / 12    126 / 126
    nor2    NOR2x1_ASAP7_75t_L          20 / 20     86 / 86      8 / 8      12 / 12    126 / 126
    oai21   OAI21x1_ASAP7_75t_L         10 / 10     43 / 43      4 / 4       6 / 6      63 / 63
    tiehi   TIEHIx1_ASAP7_75t_L         10 / 10     43 / 43      4 / 4       6 / 6      63 / 63
    xor2    XOR2x1_ASAP7_75t_L          10 / 10     43 / 43      4 / 4       6 / 6      63 / 63
    groups by region: control 10, grid 43, hit 4, sync 6

The groups' places are drawn in doc/spares.png (``make spare-picture``).
The scan check traces 16 chains of 12,751 flops and lists the 63 spare
flops apart, with their clocks tied.

``make signoff`` at commit b3cd29c gave 28 passed for the 1.2 GHz
configuration and 29 for the 1.0 GHz one. The 1.2 GHz run failed
``rebuilt``, because the committed views were still those of release 1.2
(they were copied by ``make handoff`` and committed as 34a9ce2 while the
run went on, so the 1.0 GHz run found them equal), and both failed
``record`` on the cell area alone::

    SIGNOFF FAIL parkes_ctu_1200 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults
    fail cell_area_um2: 9340.3, recorded as 9126.4 (within 183)
    SIGNOFF FAIL parkes_ctu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The cell area rose by 214 um2, 2.3%: 88 um2 of spares, and the rest from
the repair of a placement that the spares moved (SLVT from 14.56% to
17.27% of cells, hold buffers from 2.60% to 3.01% of the area). Every own
check passed at both grades. The figures were then recorded for both
configurations (``--record --only bench,size,placement,routing,power,exceptions,slack,goals,constrained``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r15)
     - base, 1.2 GHz
     - base, 1.0 GHz
   * - setup at SS (sign-off)
     - +41.0 ps, +202.7 ps
     - +42.8 ps
     - +204.5 ps
   * - hold at FF (sign-off)
     - +8.5 ps
     - +7.5 ps
     - +7.5 ps
   * - standard-cell area
     - 9,126.4 um2
     - 9,340.3 um2
     - the same layout
   * - insertion, clk_core and clk_adc at SS
     - 283 and 220 ps
     - 281.2 and 216.5 ps
     - the same trees
   * - skew at SS, clk_core, clk_adc, hclk
     - 51, 23, 15 ps
     - 47.5, 25.9, 21.5 ps
     - the same trees
   * - worst schedule error at SS
     - 6.7 ps
     - 9.9 ps (``u_hit_fifo`` read clock)
     - the same trees
   * - clock slew at SS
     - 72.0 ps
     - 76.9 ps against 83.3 ps
     - against 100 ps
   * - hold buffers, SLVT
     - 2.60%, 14.56%
     - 3.01%, 17.27%
     - the same layout
   * - power at TT, workload
     - 31.37 and 27.14 mW
     - 31.34 mW
     - 27.12 mW
   * - IR drop, worst rail
     - 0.280% and 0.233%
     - 0.233%
     - 0.194%
   * - mutants
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - the same

With the views and the recorded figures committed, the base is commit
6c5ef82. ``make signoff`` on a clean checkout of it rebuilt every stage in
4,412 s, to the same DEF (sha256 99df70c1...), and gave SIGNOFF PASS (30
passed) for both configurations, with every own check passing at both
grades and make's exit 0::

    SIGNOFF PASS parkes_ctu_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS parkes_ctu: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff exit 0

Not checked here: the DRC windows beyond the default draw of the sign-off
run, and the extraction gap, which is measured on the ECO layout of release
1.3 (run r19).
