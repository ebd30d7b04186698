r03: data resets removed, test pins held in synthesis
=====================================================

Two changes went into this run. The reset terms came off 8,371 data flops
that are always written before they are read (commits cef1607 and e8dfb57),
and synthesis now holds ``scan_en`` and ``test_mode`` at 0.

The second change was needed for the first. With the test pins free, every
synchronous reset pin hangs on the ``test_mode`` bypass of the reset
synchronizers, a port path bounded at one core period. Once the data resets
were gone the remaining area fell below about 10,620 um2, and in every such
trial synthesis judged that port path out of reach, relaxed the whole core
clock (its note FLOW-042) and built the fit adders as ripple chains, 860 ps
short. Synthesis builds the functional logic only, so holding the pins there
is correct. Scan is added in the layout, which still sees the pins free and
repairs the shift paths.

.. list-table::
   :header-rows: 1

   * - figure
     - r02b (9f153f9)
     - r03 (e8dfb57)
   * - cells after synthesis
     - 54,263
     - 51,939
   * - registers
     - 12,711
     - 12,712
   * - synthesis area (um2, macros included)
     - 10,841.6
     - 10,660.2
   * - clk_core WNS at placement
     - -52.4 ps
     - -49.8 ps
   * - clk_core TNS at placement
     - -2,235 ps
     - -510 ps
   * - clk_adc, hclk WNS at placement
     - +50.7, +66.2 ps
     - +45.9, +41.2 ps
   * - utilization after placement
     - 57.3%
     - 57.3%

The worst core path is now the interpolator's product stage (``xs`` to
``hi_q``, -48.7 ps), then a few more of the same stage. That is within the
50 ps that we allow at placement, before timing repair after the clock tree.
The whole flow through placement took 31 s at 8 threads. Equivalence of the
placed, stitched netlist with the RTL passed (CI clone of 5909abe).
