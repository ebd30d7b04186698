r11: the netlist of release 1.1 and its outline
================================================

The goal for release 1.1 was a die of at most 20,200 um2, the outline at 56%
of a netlist with 10% less standard-cell area than release 1.0, about
8,105 um2 with flops at scan size. Three attempts were made on the netlist,
each judged by scripts/area_report.py and scripts/outline.py on the
synthesized netlist.

.. list-table::
   :header-rows: 1

   * - netlist
     - commit
     - cells
     - um2 at scan size
     - die from scripts/outline.py
   * - release 1.0
     - 5db6e37
     - 53,543
     - 9,005.9
     - 165.402 x 132.300 (21,883 um2; 1.0 kept its frozen 21,628)
   * - trigger FIFO gates
     - 7588d0c
     - 50,484
     - 8,763.6
     - 163.728 x 130.950 (21,440 um2)
   * - control and front-end gates, longest mapping search
     - 5187f3e
     - 45,899
     - 8,439.2
     - 161.352 x 129.060 (20,824 um2)
   * - window path gates
     - 857d7be
     - 45,338
     - 8,375.1
     - 161.028 x 128.790 (20,739 um2)
   * - engine gates, no second-lag path at 8 lanes
     - 2955f1b
     - 44,503
     - 8,287.7
     - 160.326 x 128.250 (20,562 um2)
   * - arrays of several gated blocks packed (the frozen netlist)
     - 172cec5
     - 44,368
     - 8,280.8
     - 160.326 x 128.250 (20,562 um2)

Attempts:

1. Clock gates for every group of 8 bits or more with one load condition, in
   all units, the constant second-lag path built only where the lane count
   needs it, and the longest mapping search of the synthesis (the table
   above). 8,287.7 um2, 8.0% below release 1.0, die 20,562 um2.
2. The same RTL mapped three times from different seeds, the best kept
   (``-tries 3`` at the longest search): 10,063.1 um2 in all against
   10,064.2, 44,472 cells against 44,513. About 1 um2, no change of the
   outline.
3. The registers left free to go where they are constant or equal (the
   synthesis without its keep-every-register setting): the same netlist, cell
   for cell (44,513 cells, 10,064.2 um2), since the RTL no longer holds
   constant registers. Before the engine change this had saved 33 um2, all
   of it the constant second-lag registers that attempt 1 took out of the
   RTL.

What limits it: of the 8,287.7 um2, 4,650 um2 are the 12,751 flops at scan
size, and 2,048 of them are the two reference store slots (746.5 um2), which
the fold and the 40-cycle interval need as they are (runs/r10_area.rst). The
hold multiplexers are gone from all but 1,247 flops, most of them counters
whose next value reads their own output. The remaining items of the plan that
would reach 20,200 um2 change the function or the interval (a 12-bit store,
a single store slot) or have no proof (reading the old point from the store
late), and were left out. The die of release 1.1 is therefore 160.326 x
128.250 um = 20,562 um2, 4.9% below release 1.0's 21,628, and stands in
signoff/pending against the 20,200 goal.

The outline: scripts/outline.py on the frozen netlist gives 8,280.8 um2 of
cells and 2,762.1 um2 of register files, a core of 158.166 x 126.090 um
(2,929 sites, 467 rows, 19,943 um2) and the die of 160.326 x 128.250 um at
1.2501:1. The floorplan put 2,846 taps and read 55.82% utilization with taps
and scan flops.
