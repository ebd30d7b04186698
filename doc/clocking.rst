Parkes-CTU clock trees and skew schedule
========================================

The block has three clock trees, one for each clock port, built by the
router's tree builder after placement (``flow/cts.tcl``). The ten register
files are clocked on purpose ahead of the registers of their clock, and that
schedule is set and trimmed by our own steps around the tree builder.

Tree structure
--------------

- The trees use LVT buffers only, BUFx4 to BUFx16f, with a BUFx24 at each
  root. Sinks are clustered 20 at most within 40 um.
- Clock wires are estimated with the RC of M5 rather than the kit's generic
  clock wire, which is about 2.7 times as resistive. Trunk nets, those that
  reach no register or register-file pin, are routed on M5 and M6. Leaf nets
  use the signal layers.
- The 87 clock gates of the RTL come as ICGx1 RVT cells. We upsize every one
  to ICGx3 LVT before the tree is built, because the small gate alone took
  about 55 ps at SS and set the insertion delay of every gated branch. The
  tree builder then balances the gated branches against the free ones.
- After the tree, the SDC is read again with the tree built, so that the port
  budgets count from the mean arrival at the registers. Setup and hold are
  repaired at SS and FF together.

Latencies in this note are late rising arrivals with the SDC's 5% derate.
Skew is the spread of these arrivals over the registers of one clock, which
is stricter than the skew between launch and capture of real paths. The
register files and the clock gates are not counted as registers.

.. list-table::
   :header-rows: 1

   * - clock
     - register sinks
     - register-file pins
     - buffers
     - clock gates
     - levels
     - insertion at SS
     - skew at SS
     - insertion at FF
     - skew at FF
   * - ``clk_core``
     - 8,612
     - 12
     - 647
     - 71
     - 5 to 6
     - 262 ps
     - 36 ps
     - 154 ps
     - 22 ps
   * - ``clk_adc``
     - 3,361
     - 8
     - 227
     - 16
     - 5
     - 219 ps
     - 15 ps
     - 134 ps
     - 16 ps
   * - ``hclk``
     - 818
     - 0
     - 48
     - 0
     - 3
     - 139 ps
     - 7 ps
     - 83 ps
     - 5 ps

All figures in this note are from run r08 (runs/r08_release_layout.rst), read by
our clock report on the final layout. A level is one buffer or clock gate
between the clock port and a register, the port's own buffer included.
Buffers count the tree's buffers and inverters, and the branch and delay
buffers of the schedule.

The ADC capture registers receive ``clk_adc`` at 213 ps on average at SS
(130 ps at FF), where the plan first aimed at 170 ps so that they would hold
the 200 ps minimum input delay without padding. Hold repair pads these
inputs with 25 buffers (2.3 um2, 0.3% of the hold buffer budget), and leaves
+59.9 ps of hold slack on them at SS and +97.1 ps at FF. An earlier version of this note
gave 882 buffers on these inputs, from a trial before run r05 whose count we
could not reproduce. The clock report now counts them on the final layout,
from each port through its port buffer, and found 27 in r06 and 25 in r08.
Meeting 170 ps would need a separate branch from the
port for the 384 capture registers, which would add load at the root for a
saving of about two square microns, so we bound these registers by the
350 ps insertion limit alone and give no separate target.

Register-file clocks
--------------------

Every register-file clock pin (``wclk`` and ``rclk`` of each macro) is driven
by its own clock gate in the wrapper. The gates are found by query from the
schedule's pin patterns and come off their clock nets before the tree is
built, so that the tree builder neither balances them with the registers nor
builds a separate macro tree for them. After the tree they are hung back as
follows.

- Each gate is upsized to ICGx8DC SLVT. A register-file clock pin is 25 fF,
  and even an ICGx2 gave it an edge of 135 ps at SS. The 20 SLVT gates are a
  negligible part of the SLVT budget.
- The gates of a ring pair for one pin (both ``wclk`` or both ``rclk``), or of
  one macro, form a group. A group hangs on the latest tree net within 60 um
  that still reaches it before its target, one group to a net. The root
  buffer's net is never used, because a load there delays the whole tree.
- A group that no tree net can serve early enough gets a branch buffer of its
  own, fed from the clock port and placed beside the root buffer. Branches
  are BUFx5 to BUFx12, whose small inputs keep the load on the port low. Each
  branch takes the size that brings its group nearest the targets while the
  edge at the gates stays under 60 ps at SS.
- Each pin is then trimmed by the size of its gate (ICGx8DC or ICGx6p67DC,
  SLVT or LVT) and, where it is still early, by a delay buffer in front of
  the gate. The trim runs again on the global routes (``flow/route.tcl``) and
  on the extracted wires before the ECO's routing (``flow/eco.tcl``), since
  both move the tree by several ps.

In the last run the ring ``wclk`` and ``rclk`` groups were all on branches,
and ``u_reference`` and ``u_hit_fifo`` on leaf nets of the ``clk_core`` tree.
The eight branches are BUFx12, and six pins had a delay buffer.

Skew schedule
-------------

Offsets are taken from the mean latency of the registers of the same clock,
negative when the register-file pin is clocked earlier. Each target holds at
SS within 15 ps, and no offset may exceed 120 ps. Buffer delays shrink at FF,
so the FF value is given as measured.

.. list-table::
   :header-rows: 1

   * - sink group
     - target at SS
     - achieved at SS
     - value at FF
     - reason
   * - ring ``wclk`` pins (8)
     - -85 ps
     - -81.1 to -87.5 ps
     - -40.6 to -55.6 ps
     - 50 ps hold of the macro on 136 write inputs from the front ends
   * - ring ``rclk`` pins (8)
     - -80 ps
     - -75.7 to -82.1 ps
     - -33.6 to -48.2 ps
     - 218 ps read access into the pair mux registers, and 50 ps hold on the
       read address
   * - ``u_reference`` ``wclk`` and ``rclk``
     - -60 ps
     - -60.9 to -61.8 ps
     - -34.3 to -35.1 ps
     - 50 ps hold on the write data, mask and both addresses
   * - ``u_hit_fifo`` ``wclk`` and ``rclk``
     - -60 ps
     - -58.1 ps
     - -32.8 ps
     - 50 ps hold on the write data and both addresses

The ring ``wclk`` target is 15 ps short of the plan's starting point of
-100 ps. The branches from the ``clk_adc`` port bring the clock to the write
gates 73 to 87 ps after the edge at the port, and a gate with its 25 fF pin
adds 37 to 52 ps, while the ``clk_adc`` registers sit near 208 ps. The
earliest ``wclk`` that this structure gives is therefore 80 to 95 ps ahead of
the registers. At -100 ps the end pairs missed the target by up to 26 ps,
while at -85 ps every ring lies within 15 ps. The hold on the write inputs at
FF is closed by the repair together with the other hold ends.

The achieved values above come from run r08 (runs/r08_release_layout.rst). The worst
error against a target is 4.3 ps at SS. They were measured by our clock
report on extracted wires, one corner at a time. The register files have typical-only
timing views, so every figure that rests on their pins is an estimate.

Checks
------

``scripts/clock_report.tcl`` reads a database (``CHECK_DB``, by default the
final one) at one corner (``CLOCK_CORNER``, ``ss`` or ``ff``), extracts it
and prints ``FIGURE`` lines. It fails on an insertion delay over 350 ps for
``clk_core`` or ``clk_adc``, a skew over 80 ps in any domain, a scheduled pin
more than 15 ps from its target at SS, an offset over 120 ps, or a layout
that extraction refuses. Where the SDC sets a clock-path max transition, it
also reads the slew at every pin of the clock network and fails on one over
the limit. The limits can be tightened through ``CLOCK_INSERTION_LIMIT``,
``CLOCK_SKEW_LIMIT`` and ``SCHEDULE_TOLERANCE``.

``scripts/budget_report.tcl`` gives the hold buffer area as a share of
standard-cell area (fillers and taps left out, limit 8%), the SLVT share of
cells (limit 32%) and the utilization. Hold buffers are the cells that hold
repair adds, which it names ``hold<n>``. ``HOLD_BUFFER_BUDGET`` and
``SLVT_BUDGET`` tighten its limits.
