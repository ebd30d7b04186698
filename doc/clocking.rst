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
- The RTL puts its register groups behind clock gates, so the netlist has
  313 gates (87 in release 1.0, which held most groups with multiplexers).
  Twenty of them drive the register files. In the interpolator some gates
  stand behind another gate, so some of its registers see two gates on the
  way from the port.
- The gates come as ICGx1 RVT cells. We upsize every one to ICGx3 LVT before
  the tree is built, because in release 1.0 the small gate alone took about
  55 ps at SS and set the insertion delay of every gated branch. The tree
  builder then balances the gated branches against the free ones. The
  register-file gates are sized again after the tree (see Register-file
  clocks below).
- After the tree, the SDC is read again with the tree built, so that the port
  budgets count from the mean arrival at the registers. Setup and hold are
  repaired at SS and FF together. The ECO repairs hold once more on the
  extracted wires with a margin of 5 ps, above the 4.26 ps by which
  sign-off's extraction read hold near zero slack worse than the flow's at
  FF on the layout of release 1.3 (run r19), and the threshold-voltage
  recovery keeps the same margin. The spare-cell ECO gives a spare buffer
  to any moved pin under 5 ps of hold. Sign-off reads the worst hold of
  release 1.5 at +6.5 ps at FF (run r26).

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
     - 7,899
     - 12
     - 554
     - 182
     - 4 to 6
     - 266.8 ps
     - 36.9 ps
     - 159.7 ps
     - 26.9 ps
   * - ``clk_adc``
     - 3,361
     - 8
     - 295
     - 98
     - 4 to 6
     - 225.2 ps
     - 27.2 ps
     - 136.0 ps
     - 22.8 ps
   * - ``hclk``
     - 818
     - 0
     - 90
     - 33
     - 4 to 6
     - 188.9 ps
     - 17.5 ps
     - 111.2 ps
     - 14.4 ps

Unless a sentence says otherwise, the figures in this note are those of
release 1.5, read by our clock report on its final layout (run r26). The
clock gates that releases 1.4 and 1.5 added for power (in 1.5 those of the
reference and the correlator) are gated branches like the others, held to
the same targets. The trees and their latencies are the same at both
grades, since one layout serves both. Insertion is that of the latest
register. A level is one buffer or clock gate between the clock port and a
register, the port's own buffer included. The clock gates include the 20 of
the register files. Buffers count the tree's buffers and inverters, and the
branch, repeater and delay buffers of the schedule.

The ADC capture registers receive ``clk_adc`` at 209.3 ps on average at SS
(125.6 ps at FF), where the plan first aimed at 170 ps so that they would
hold the 200 ps minimum input delay without padding. Hold repair pads these
inputs with 34 buffers (2.8 um2, 0.4% of the hold buffer budget), and leaves
+61.9 ps of hold slack on them at SS and +100.0 ps at FF. Meeting 170 ps
would need a separate branch from the port for the 384 capture registers,
which would add load at the root for a saving of about three square microns,
so we bound these registers by the 350 ps insertion limit alone and give no
separate target.

An earlier version of this note gave 882 buffers on these inputs, from a
trial before run r05 whose count we could not reproduce. The clock report
now counts them on the final layout, from each port through its port
buffer, and found 27 in r06, 25 in r08, 25 in r13, 15 in r15, 39 in
r17, 25 in r23 and 34 in r26.

Clock slew
----------

Both SDC files hold every pin of the clock trees to a tenth of the core
period (``set_max_transition -clock_path`` on all three clocks): 83.3 ps at
1.2 GHz and 100 ps at 1.0 GHz. The edge at a flop then takes the same share
of the cycle at either grade, which bounds what slew adds to clock-to-output
and setup on every path. Flop clock pins sit in the lower part of the cells'
characterized range (5 to 320 ps), and the register-file clock pins well
inside their 227 ps tables. The trees of both modes are the same, so the
slews are too. Release 1.1 held 100 ps and reached 78.7 ps. For the tighter
limit the schedule's branch slew limit came down from 90 to 75 ps, which put
repeaters on two ``rclk`` branches (see below).

Our clock report reads the limit from the constraints as the timer holds
them, and the slew at every pin of the clock network (14,602 pins), from the
ports through the buffers and gates to the register and register-file clock
pins. It found none over the limit. The worst pin, the clock pin of the
reference's read gate, leaves 2.8 ps to the limit at 1.2 GHz.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst clock slew
     - at pin
   * - func
     - SS
     - 80.5 ps
     - ``u_reference.u_read_gate.u_icg/CLK``
   * - func
     - FF
     - 73.4 ps
     - ``u_reference.u_read_gate.u_icg/CLK``
   * - shift
     - SS
     - 80.5 ps
     - ``u_reference.u_read_gate.u_icg/CLK``
   * - shift
     - FF
     - 73.4 ps
     - ``u_reference.u_read_gate.u_icg/CLK``

Sign-off reads slews of its own. Its clocks check holds the register clock
pins to 60 ps at TT and found 41.13 ps at worst in run r26 (41.72 ps in
release 1.4). Its electrical check holds every pin to the 320 ps of the
Liberty files, and passed at both grades.

Register-file clocks
--------------------

Every register-file clock pin (``wclk`` and ``rclk`` of each macro) is driven
by its own clock gate in the wrapper. The gates are found by query from the
schedule's pin patterns and come off their clock nets before the tree is
built, so that the tree builder neither balances them with the registers nor
builds a separate macro tree for them. After the tree they are hung back as
follows.

- Each gate is upsized to ICGx8DC SLVT. A register-file clock pin is 25 fF,
  and even an ICGx2 gave it an edge of 135 ps at SS. The trim below may
  take a smaller or an LVT gate, and 9 of the 20 stay SLVT in the final
  layout, a negligible part of the SLVT budget.
- The gates of a ring pair for one pin (both ``wclk`` or both ``rclk``), or of
  one macro, form a group. A group hangs on the latest tree net within 60 um
  that still reaches it before its target, one group to a net. The root
  buffer's net is never used, because a load there delays the whole tree.
- A group that no tree net can serve early enough gets a branch buffer of its
  own, fed from the clock port and placed beside the root buffer. Branches
  are BUFx2 to BUFx12, whose small inputs keep the load on the port low. The
  weak sizes serve a group near the root, which a strong branch reaches too
  early, as at the west ring pairs of the smaller outline. Each branch takes
  the size that brings its group nearest the targets while the edge at the
  gates stays under 60 ps at SS. BUFx12 remains a choice where no size
  keeps that edge.
- A branch that still leaves its gates over 75 ps of edge at SS gets a
  repeater (BUFx8) at the centre of its group, which keeps the gates under
  the SDC's 83.3 ps at 1.2 GHz.
- Each pin is then trimmed by the size of its gate (ICGx8DC or ICGx6p67DC,
  SLVT or LVT) and, where it is still early, by up to two delay buffers in
  front of the gate (BUFx2 to BUFx6f, RVT or LVT), each sized to the best
  fit. The second buffer serves a pin that is still early behind the slowest
  first one. The trim runs again on the global routes (``flow/route.tcl``)
  and on the extracted wires before the ECO's routing (``flow/eco.tcl``),
  since both move the tree by several ps.
- After the trim, where a domain's registers spread over 40 ps at SS
  (``tap_skew_target``), the group whose tap lies nearest above the latest
  register moves to a branch of its own, and the trim runs again. A group's
  gates on a trunk net slow every register below it, 50 to 60 ps for about
  640 registers of the reference in the first tree of run r30. A group that
  the trim leaves late moves as well, since the trim only delays a pin.

In release 1.5 eight groups are on branches: the four ring ``wclk`` pairs
and the four ``rclk`` pairs, where 1.4 and 1.3 hung the ``rclk`` pair 0 on a
leaf net. ``u_reference`` and ``u_hit_fifo`` hang on leaf nets of the
``clk_core`` tree. In the layout of run r30 the tree step first hung the ``rclk``
pairs 0 and 2 and ``u_reference`` on trunk nets, which spread the
``clk_core`` registers from 228.7 to 316.5 ps. Those three groups moved to
branches, and the registers ended from 244.0 to 274.6 ps at the tree step.
Nine groups are then on branches, and ``u_hit_fifo`` hangs on a leaf net.
The final layout reads 29.6 ps of ``clk_core`` skew at SS and a worst
schedule error of 6.8 ps.

.. list-table::
   :header-rows: 1

   * - step
     - result in release 1.5 (tree step, run r26)
   * - branches
     - eight: BUFx12, BUFx8, BUFx4 and BUFx8 for the ``wclk`` pairs 0 to 3,
       BUFx12 for the ``rclk`` pairs 0 to 3
   * - repeaters
     - three, on the ``rclk`` branches of ring pairs 0, 2 and 3, whose gates
       saw edges of 92.5, 87.6 and 115.4 ps before the repeater, over the
       branch limit of 75 ps
   * - delay buffers
     - 10 after the tree step, in front of register-file gates

Skew schedule
-------------

Offsets are taken from the mean latency of the registers of the same clock,
negative when the register-file pin is clocked earlier. Each target holds at
SS within 15 ps, and no offset may exceed 120 ps. Buffer delays shrink at FF,
so the FF value is given as measured.

We derived the schedule again at 833.3 ps. An offset moves time between the
inputs of a register file and its outputs. Clocking the pin earlier takes
setup from the paths into the macro and gives it to the read data, and it
gives hold to the macro's inputs, which need 50 ps at every corner. The
table gives, on the release 1.2 layout (run r15) at 833.3 ps, the slack
that bounds each offset on either side: setup into the macro at SS, which an
earlier pin would spend, and hold into it at FF, which a later pin would
spend (about 0.55 ps at FF for each ps at SS). These windows were not
measured again on the layouts of releases 1.3, 1.4 and 1.5.

.. list-table::
   :header-rows: 1

   * - sink group
     - setup into the pins at SS
     - hold into the pins at FF
     - read data setup at SS
   * - ring ``wclk`` pins
     - +3,488 ps (write side on the 4 ns ``clk_adc``)
     - +29.2 ps
     - no read data
   * - ring ``rclk`` pins
     - +354.4 ps
     - +51.8 ps
     - +473.6 ps
   * - ``u_reference`` pins
     - +78.6 ps (read address), +157.0 ps (write)
     - +20.1 ps
     - +440.3 ps
   * - ``u_hit_fifo`` pins
     - +231.8 ps (read), +290.8 ps (write)
     - +22.5 ps
     - +453.6 ps

At 833.3 ps the read data no longer needs an early ``rclk``: on the release
1.2 layout the ring reads leave +474 ps into the pair mux registers. Every
offset now serves the hold of the register-file inputs. Each target lies
well inside its window (the reference, the tightest, could move about 75 ps
earlier or about 35 ps later), so the targets of 1.1 stand and the trees
stay as they were built. Moving them would only spend hold that hold
buffers would have to pay back.

.. list-table::
   :header-rows: 1

   * - sink group
     - target at SS
     - achieved at SS
     - value at FF
     - reason
   * - ring ``wclk`` pins (8)
     - -85 ps
     - -80.8 to -86.6 ps
     - -49.8 to -55.5 ps
     - 50 ps hold of the macro on 136 write inputs from the front ends
   * - ring ``rclk`` pins (8)
     - -80 ps
     - -77.3 to -82.2 ps
     - -43.2 to -53.0 ps
     - 50 ps hold on the read address and enable; the 218 ps read access
       had +474 ps into the pair mux registers at 833.3 ps in release 1.2
   * - ``u_reference`` ``wclk`` and ``rclk``
     - -60 ps
     - -61.8 to -62.0 ps
     - -30.2 to -30.4 ps
     - 50 ps hold on the write data, mask and both addresses
   * - ``u_hit_fifo`` ``wclk`` and ``rclk``
     - -60 ps
     - -64.1 to -64.2 ps
     - -31.8 to -31.9 ps
     - 50 ps hold on the write data and both addresses

The ring ``wclk`` target is 15 ps short of the plan's starting point of
-100 ps. We set it in release 1.0, where the branches from the ``clk_adc``
port brought the clock to the write gates 73 to 87 ps after the edge at the
port, a gate with its 25 fF pin added 37 to 52 ps, and the ``clk_adc``
registers sat near 208 ps. The earliest ``wclk`` that this structure gave
was therefore 80 to 95 ps ahead of the registers. At -100 ps the end pairs
missed the target by up to 26 ps, while at -85 ps every ring lay within
15 ps.

The worst error against a target is 4.2 ps at SS on the final layout (the
``wclk`` of ring 0 at -80.8 ps and of ``u_hit_fifo`` at -64.2 ps), measured
by our clock report on extracted wires, one corner at a time. The register
files have typical-only timing views, so every figure that rests on their
pins is an estimate.

Derivative with 12 MAC lanes
----------------------------

The derivative ``parkes_ctu_mac12`` is laid out at 1.0 GHz by the same
tree and schedule steps, with a schedule of its own in
``flow/settings_backend_mac12.tcl``. We set its offsets from its placed
timing at 1,000 ps, with ideal clocks, setup at SS and hold at FF. Every
group keeps far more setup into its pins than its offset spends. The
achieved values are those of the layout of the frozen RTL (run r29), read
by our clock report on its final database.

.. list-table::
   :header-rows: 1

   * - sink group
     - target at SS
     - achieved at SS
     - value at FF
     - reason
   * - ring ``wclk`` pins (8)
     - -80 ps
     - -69.5 to -80.8 ps
     - -35.5 to -53.3 ps
     - hold into the write inputs -0.6 ps at FF before the tree, against
       the macro's 50 ps; setup into them +3,601 ps on ``clk_adc``
   * - ring ``rclk`` pins (8)
     - -80 ps
     - -73.1 to -78.3 ps
     - -38.2 to -49.6 ps
     - hold on the read address and enable, +40.7 ps at FF before the
       tree, kept for the skew of the tree; setup into the pins +624.8 ps,
       read data +606.0 ps
   * - ``u_reference`` ``wclk`` and ``rclk``
     - -60 ps
     - -59.2 to -61.7 ps
     - -35.6 ps
     - hold +29.8 ps (write address) and +34.4 ps (read address) before
       the tree, kept for the skew of the tree; setup into the pins
       +150.5 ps (write data), read data +317.3 ps
   * - ``u_hit_fifo`` ``wclk`` and ``rclk``
     - -60 ps
     - -59.2 to -59.4 ps
     - -21.9 to -22.2 ps
     - hold -4.2 ps at FF before the tree on the read address and write
       data; setup into the pins +581.3 ps, read data +554.3 ps

The reasons' figures come from the placed timing of the first layout of
the derivative. The ring ``wclk`` target is 5 ps later than that of the
8-lane unit: at -85 ps the tree step of that layout left ring 0, at the
west end of the ring row, at -69.7 ps, and the trim can only delay a pin.
On the layout of run r29 the worst error is 10.5 ps, at ring 6's ``wclk``,
which the tree step had left at -58.1 ps and the later repair brought to
-69.5 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS
     - skew at SS
     - insertion at FF
     - skew at FF
   * - ``clk_core``
     - 266.4 ps
     - 39.9 ps
     - 161.4 ps
     - 35.2 ps
   * - ``clk_adc``
     - 243.6 ps
     - 31.9 ps
     - 148.5 ps
     - 26.4 ps
   * - ``hclk``
     - 189.1 ps
     - 19.4 ps
     - 112.7 ps
     - 15.2 ps

The worst clock slew of the three trees is 83.1 ps at SS and 79.5 ps at FF,
against the 100 ps that the SDC sets at 1.0 GHz, at the hit FIFO's read
gate.

Checks
------

``scripts/clock_report.tcl`` reads a database (``CHECK_DB``, by default the
final one) in one mode (``CLOCK_MODE``, ``func`` or ``shift``) at one corner
(``CLOCK_CORNER``, ``ss`` or ``ff``), extracts it and prints ``FIGURE``
lines. ``make clock-report`` runs it in both modes at both corners, with the
core period of ``GRADE`` (1200 or 1000). The tree and schedule figures are
those of the functional mode. It fails on an
insertion delay over 350 ps for ``clk_core`` or ``clk_adc``, a skew over
80 ps in any domain, a scheduled pin more than 15 ps from its target at SS,
an offset over 120 ps, or a layout that extraction refuses. It also reads
the clock-path max transition from the constraints as the timer holds them,
and the slew at every pin of the clock network, and fails on a pin over the
limit or on an SDC that sets no limit.
The limits can be tightened through ``CLOCK_INSERTION_LIMIT``,
``CLOCK_SKEW_LIMIT`` and ``SCHEDULE_TOLERANCE``.

``scripts/budget_report.tcl`` gives the hold buffer area as a share of
standard-cell area (fillers and taps left out, limit 8%), the SLVT share of
cells (limit 32%) and the utilization. Hold buffers are the cells that hold
repair adds, which it names ``hold<n>``. ``HOLD_BUFFER_BUDGET`` and
``SLVT_BUDGET`` tighten its limits. On the release 1.5 layout (run r26) it
counts 2,630 hold buffers, 2.19% of the standard-cell area, and 6.88% SLVT
cells, at 61.00% utilization (2,700, 2.26% and 7.05% in release 1.4).
