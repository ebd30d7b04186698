r01: cell count against the lane count
=======================================

We synthesized the full RTL at commit 9f153f9 (hresetn and reset bypass
fixes in) at every lane count from 6 to 12 that we could afford in one
sitting, with the flow's synthesis script, the functional SDC and 2 threads
each. The counts come from the synthesis summary (``FLOW-040``).

.. list-table::
   :header-rows: 1

   * - MAC_LANES
     - cells
     - registers
     - area (um2, macros included)
     - estimate slack at 1.0 GHz
   * - 6
     - 54,158
     - 12,670
     - 10,852.5
     - +3 ps
   * - 7
     - 55,760
     - 12,771
     - 11,033.5
     - 0 ps
   * - 8
     - 54,263
     - 12,711
     - 10,841.6
     - +3 ps
   * - 9
     - 56,958
     - 12,922
     - 11,231.7
     - +10 ps
   * - 10
     - 57,425
     - 12,973
     - 11,287.2
     - +1 ps
   * - 12
     - 58,182
     - 13,125
     - 11,413.9
     - +1 ps

The lanes are a small part of the block. About 12,700 of the cells are
registers, most of them in the two reference stores (2 x 1,024 bits), the
window buffers and update register, the trigger FIFOs and the settings
banks, none of which scale with the lanes. Lane counts that do not divide 32
cost more than their neighbours, because of the split adder trees at the lag
boundary.

Six lanes come out 105 cells below eight, which is less than the spread we
saw between two synthesis runs of the same lane count after small RTL edits
(54,096 to 54,263 cells at 8 lanes). No lane count comes measurably nearer
the 48,000-cell estimate, so we keep the planned 8 lanes, which give the full
25 M events/s (a mean interval of 37 cycles in the workload run). At every
value the block is 13 to 21% above the estimate. We neither padded nor cut
the design to change that.
