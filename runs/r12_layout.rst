r12: closing the gated netlist in the smaller outline
=====================================================

The flow ran at 8 threads in one build folder, each run restarting from the
stage whose inputs changed. The sign-off command's slack, electrical and
clocks checks and our clock report judged each layout. Runs a to c used the
netlist of commit 857d7be (window gates, no engine gates), runs d to h the
frozen netlist and its outline, 160.326 x 128.250 um.

Before the first placement the scan stitching stopped: 353 flops of the
applied settings had no clock in the timing graph. Their new gate was named
``u_hold_gate``, and the crossing constraints on ``*_hold*/CLK`` took its clock
pin as a path start, which ends the clock there. The gate was renamed
(``u_applied_gate``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - a
     - provisional outline 161.352 x 129.060 um
     - 0 router markers; sign-off setup +31.9 ps, hold +2.7 ps, slack and
       electrical pass; clock slew 74.9 ps at worst (limit 100); schedule
       within 9.5 ps
   * - b
     - frozen outline
     - ring ``rclk`` of pairs 0 and 1 arrived 30 ps early at every stage
       (worst schedule error 30.8 ps against 15): their branch buffers from
       the clock root reach the west pairs over a shorter wire
   * - c
     - slow delay cells (HB) allowed in front of the ring gates
     - schedule within 6.4 ps, but edges of 139.6 ps at the ring 0 and 1
       gates behind the delay cells, and 109 ps at the east pair's delay
       buffers on a long branch; one hold miss of 0.21 ps at FF
       (``scan_in[8]`` to ``u_fe_3.cap_word[6]``), which the ECO, repairing
       misses only, had not seen
   * - d
     - no slow delay cells; weak branch cells (from BUFx2) for groups near
       the root, a repeater at a group whose branch leaves its gates over
       90 ps of edge, up to two delay buffers a gate; ECO hold margin 2 ps
     - sign-off slack and electrical pass; clock report 0 misses in both
       modes at SS and FF: insertion 270.0 and 237.6 ps, skew 31.2, 21.5 and
       18.0 ps, schedule within 3.9 ps, clock slew 92.9 ps at worst; hold
       buffers 2.85%, SLVT 8.18%
   * - e
     - none (sign-off rtl check and own checks on run d)
     - the rtl check stopped: arrays written from several gated blocks
       (trigger FIFO words, interpolator samples, slot amplitudes and slot
       fields of the engine) were read as memories with one write port a
       gate; the four-state reset check found scan_out unknown on seven
       chains, whose last flops sat behind gates shut in reset
   * - f
     - the arrays packed (commit below), the scan stitching settles a flop
       in reset only where every gate on its clock is open
     - rtl check passes; the reset check still found one chain unknown
       after reset, ending on ``u_ahb_slave.access_hold[28]`` behind its
       gate
   * - g
     - no chain ends on a flop behind a clock gate
     - one chain still unknown after reset, ending on
       ``u_points.view_anchor[2]``, which reset clears but which loads every
       cycle and takes unknown data once the reset ends
   * - h
     - a chain ends only on a flop that holds itself (its output feeds its
       D), so that it keeps its reset value while the block is idle
     - the four-state reset check passes on the final netlist; this is the
       release layout (run r13)
   * - i
     - every pin of the west, east and south groups placed in the order and
       spacing of the 1.0 LEF about the middle of its edge, squeezed into
       the west span between the ring row and the reference
     - all four edges in the 1.0 order, but the ring ``rclk`` of rings 6 and
       7 came out 18.3 and 17.4 ps late at SS (limit 15); a repeater half
       way along the east branch, and one at the least late of four places,
       left ring 0 or rings 6 and 7 late by 9 to 15.5 ps, since the trim can
       only add delay. Not taken

The ECO's hold margin of 2 ps, against the 0.2 ps by which sign-off's
extraction read one port path worse than the router's, added 876 hold
buffers in run d. Hold buffers are 2.85% of the standard-cell area there,
against 1.39% in release 1.0, still well inside the 8% budget.

At placement the congestion map showed no overflow after global routing
(0 congested places before and after repair) and the picture showed the
front-end band along the south edge, the four ring pairs above it, the
reference at the west edge and the hit FIFO at the north edge, as planned.
