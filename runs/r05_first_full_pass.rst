r05: first full pass to GDS, sign-off in both modes
===================================================

The committed flow ran from synthesis to GDS and the hand-off views at
commit 28385d7 (RTL of e8dfb57), and the sign-off command ran on the result
in both modes at SS, TT and FF:

::

    SIGNOFF PASS parkes_ctu: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

An excerpt of its report is in signoff/excerpts/r05_signoff.txt, and its
figures are recorded in runs/signoff.csv.

Two trials came before it on the same placement. The first routed with 760
router markers, all at the pin columns of rings 1 to 3 (metal spacing, shorts
and end-of-line keep-outs on M4 and M5), and sign-off also failed on an
unlisted unread input (``htrans[0]``), on the FIFO synchronizers read-side
hold (a gate that the crossing entry did not name) and on 448 ports without
a buffer. Moving the rings so that each pin column sits on a fixed offset
from the 48 nm track grid cleared rings 1 and 3 but made rings 0 and 2 dirty
(890 markers): the offsets that route clean repeat on 144 nm, where the M3
(36 nm) and M5 (48 nm) tracks meet again. With the columns at 0.126 um (MX)
and 0.056 um (R180) on that grid, detailed routing closed with 0 markers.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1 (0.048 grid, unmoved)
     - trial 2 (0.048 grid)
     - r05 (0.144 grid)
   * - router markers after detailed route
     - 760
     - 890
     - 0
   * - setup slack, worst mode and corner
     - +36 ps (func SS)
     - not run
     - +37.0 ps (func SS)
   * - hold slack, worst mode and corner
     - +4.8 ps
     - not run
     - +2.8 ps (shift FF)
   * - sign-off checks failed
     - structure, crossings, routing, lvs, electrical, record
     - not run
     - none

Figures of r05 from our own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk_core insertion, skew
     - 273.4 ps, 36.6 ps
     - 167.6 ps, 28.3 ps
   * - clk_adc insertion, skew
     - 222.8 ps, 13.7 ps
     - 139.0 ps, 16.0 ps
   * - hclk insertion, skew
     - 120.9 ps, 6.1 ps
     - 75.1 ps, 6.6 ps
   * - ADC capture registers, mean latency
     - 217.4 ps
     - 132.9 ps
   * - worst schedule error (limit 15 ps)
     - 3.5 ps
     -
   * - hold buffers, share of standard-cell area
     - 1.82% (2,199 cells)
     -
   * - SLVT share of cells
     - 9.05%
     -
   * - utilization after finishing
     - 59.3%
     -

The scan shift simulation passed on the final netlist (16 chains, 12,712
flops), and the four-state reset simulation passed on the RTL and the final
netlist. In the latter, ``scan_out`` is unknown in the functional mode until
the last flop of each chain is written, because those flops are data
registers without reset; the check counts it apart and does not judge it.

What is still an estimate or unchecked:

- Every path at a register-file pin rests on the macros' typical-only views,
  with sign-off's 10% derate.
- The static IR drop (0.16%) has the block's own 30 M7 supply pins as ideal
  sources, and the macros' power is their Liberty figure plus 1.5 mW each. A
  chip grid with real bumps will read more, and the 3% limit is shared with
  the chip level.
- The DRC deck ran on 48 of the die's 238 windows, as the command samples it.
- The ADC capture registers sit at 217 ps, not the plan's 170 ps; hold there
  is met by repair, part of the 1.82% above.
- The ring ``wclk`` offset target is -85 ps, not the plan's -100 ps (see the
  skew schedule in doc/clocking.rst).

r06: ``make signoff`` from a clean checkout
-------------------------------------------

A fresh clone of commit 7242ba9, with nothing built, ran ``make signoff`` at
8 threads in 29 minutes. It rebuilt synthesis through the views, and gave the
same figures as r05 to the last digit (setup +37.0 ps, hold +2.8 ps,
51,929 cells, 30.4 mW):

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS parkes_ctu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The own checks after it (floorplan, clock report at SS and FF, budget
report, latency, scan shift, four-state reset) all passed, and make exited
with 0. The CI script passed on a clean clone of the same commit in about
17 minutes (6 passed, 0 failed).
