r02: first placements, and the hresetn crossing
===============================================

The first full synthesis and placement (RTL of commit e300dea, 54,171 cells,
12,709 registers) met neither clock. Both worst paths started at the port
``hresetn`` and ended at the first flop of its copies in the other domains:

::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_reset_gen.u_hrst_in_core.sync_meta$_DFF_P_
         2500.0 2500.0 v input external delay
                            -1597.3   slack (VIOLATED)

The port carries the 2,500 ps AHB input delay, and the path then had to cross
within the 1,000 ps bound of a crossing, which no layout can meet. Synthesis
saw the same path out of reach and relaxed the whole core clock (its note
FLOW-042), so every other core path was built slow as well. The worst real
path was then the interpolator's product stage at -313 ps.

The fix (commit 4415248) registers hresetn once in hclk and feeds the copies
from that flop. The same commit keeps the reset synchronizer's test-mode
bypass as its own net, because synthesis had folded it into the gates behind
and the crossings check found ``rst_adc_n`` on about 9,000 pins.

.. list-table::
   :header-rows: 1

   * - figure, SS, placement parasitics, ideal clocks
     - e300dea
     - 9f153f9
   * - clk_core WNS
     - -1,597 ps (hresetn), -313 ps without it
     - -52.4 ps
   * - clk_core TNS
     - -28,258 ps
     - -2,235 ps
   * - clk_adc WNS
     - -1,672 ps (hresetn)
     - +50.7 ps
   * - hclk WNS
     - +98 ps
     - +66.2 ps
   * - utilization after placement
     - 57.5%
     - 57.3%
   * - trial global route overflow
     - 0
     - not run

The worst core paths at 9f153f9 are the correlator's lane-pair sums
(``m_first`` to ``t_first``, a partial-product register with a fanout of 39
that costs about 170 ps in buffers), the interpolator's product stage
(``lo_q``, -44 ps) and the correlator's peak neighbour registers
(``peak_minus``, -38 ps). Timing repair runs after the clock tree, so these
figures are before any repair. Hold was not analysed at this stage.
