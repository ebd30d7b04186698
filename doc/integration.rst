Parkes-CTU integration
======================

The chip carries four instances of ``parkes_ctu``, each abutted on its south
edge to the deserializers of its eight ADC channels. This note gives what
chip integration needs to place, power and time the block in release 1.5.
One layout serves two speed grades of ``clk_core``, 1.2 GHz and 1.0 GHz, and
the chip takes the constraints of the grade that it runs. Every figure in it
comes from the layout of release 1.5 in its release run r26, unless a
sentence, row or section names another run or release. The views committed
in ``views/`` at the present commit come from the later layout of run record
r30 (Changes after release 1.5).

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 GHz
     - 1.0 GHz
   * - ``clk_core`` period
     - 833.3 ps
     - 1,000 ps
   * - functional and shift SDC
     - ``views/parkes_ctu_1200_func.sdc``, ``views/parkes_ctu_1200_shift.sdc``
     - ``views/parkes_ctu_func.sdc``, ``views/parkes_ctu_shift.sdc``
   * - trigger-to-hit latency, no contention (bench)
     - 73.0 cycles, 60.8 ns
     - 72.4 cycles, 72.4 ns
   * - event interval at saturation (bench)
     - 37 cycles, 30.8 ns, 32.4 M events/s
     - 37 cycles, 37.0 ns, 27.0 M events/s
   * - power at TT over the bench workload
     - 28.23 mW (23.21 mW in the register files; 29.97 mW in 1.4)
     - 24.51 mW (20.15 mW; 25.95 mW in 1.4)
   * - static IR drop, block alone, worst rail
     - 0.212% (1.8 mW a register file)
     - 0.177% (1.5 mW a register file)
   * - worst setup and hold at sign-off
     - +41.1 ps at SS, +6.5 ps at FF
     - +202.8 ps at SS, +6.5 ps at FF

The two SDC sets differ only in what follows the core period: the
``clk_core`` period and its 3% setup uncertainty (25 ps and 30 ps), the bound
of one core period on crossings and asynchronous inputs, the clock-path slew
limit of a tenth of the period (83.3 ps and 100 ps), and the ``scan_en``
input delay of 40% of the period. The LEF, the Liberty models, the netlist
and the GDS are the same for both grades. The Liberty models were written
with the 1.2 GHz constraints; their arcs do not depend on the period.

Changes after release 1.5
-------------------------

The present commit is not a release. Its 8-lane RTL differs from 1.5 in the
hclk reset alone: ``hresetn`` may be asserted asynchronously (section Resets
gives its limits), its assertion enters one flop that every hclk register
follows, and an APPLY write commits one edge after its data phase, so a
plain apply reads busy one hclk cycle longer (6 cycles in the apply bench,
against 5). Ports, register map,
record formats, clocks, modes, the outline and the LEF (that of releases 1.1
to 1.5 byte for byte) are those of 1.5, so a chip that placed 1.5 takes it
as a drop-in. The Liberty models and the SDC files in ``views/`` are those
of the new layout of run record r30: the SDC files differ from 1.5's only
in the register that each ``-reference_pin`` names. Its sign-off runs read
setup +39.6 ps and hold +4.9 ps at 1.2 GHz, setup +193.8 ps and hold +4.9 ps at 1.0 GHz, and
28.35 mW and 24.60 mW on the bench's workload.

Changes in release 1.5
----------------------

Release 1.5 is the second power pass of the plan (section Power,
subsection Second pass: the data flow). A chip that placed 1.4 takes it as a drop-in. The outline, pins,
ports, register map, record formats, clocks and modes are those of 1.4, the
LEF is that of releases 1.4 to 1.1 byte for byte, and each scan port stays
on its 1.1 clock. The Liberty models are new, since the trees and the paths
are new. The SDC files keep their names and differ from 1.4's only in the
register that each ``-reference_pin`` names.

What software and the chip see differently (Parkes-CTU interface, sections
Reference port and Resets):

- The reference stores the 12-bit tops of a channel's points in its first 6
  words and the low parts in the other 10, so an event's prefetch reads 6
  words instead of 16. An AHB access to a point now takes its 2 or 3 words
  in consecutive core cycles, and a read can wait up to 16 core cycles more
  while a write-back of its channel finishes. A reference access still
  completes within 24 hclk cycles (Parkes-CTU interface, section Registers).
- A core reset that cuts a fold's write-back or an AHB point write can leave
  a point partly written. Each part of the point that lies in one word then
  holds its old or its new bits, so the point can read as neither value.
  FOLDS is reset as well and cannot show which fold was cut, so after a
  core reset during traffic the references of channels with learning on
  should be written again (Design review, section Review of release 1.5,
  finding P15-9). A reference write abandoned by ``hresetn`` is never
  written in part.
- The correlator issues its MAC slots by reference group, nine lags in a
  row with the reference operand held. The hit records, the latency and the
  37-cycle event interval are those of 1.4.
- The applied settings return to their defaults only after four
  consecutive ``hclk`` cycles in which ``hresetn`` is asserted and both other
  domains show in reset (Design review, section Review of release 1.5,
  finding B1). In 1.4 a single such cycle was enough, so domain resets that
  overlap ``hresetn`` by one to three cycles returned the applied settings
  to their defaults in 1.4 and keep them in 1.5.
- Power at TT over the bench's workload: 28.23 mW at 1.2 GHz against
  29.97 mW in 1.4, and 24.51 mW at 1.0 GHz against 25.95 mW. The block
  controls 10.23 and 9.51 mW (11.97 and 10.95 in 1.4), inside the goals of
  29.33 and 25.30 mW. At 1.2 GHz the reference RAM fell from 0.89 to
  0.46 mW, the MAC lanes with peak tracking from 2.13 to 1.11 mW, the repair
  and hold buffers from 0.43 to 0.28 mW and the reference logic, fit,
  control and the rest from 0.66 to 0.55 mW, while the clock gates rose from
  0.11 to 0.14 mW. At 1.0 GHz the same parts went from 0.76 to 0.41, 1.77 to
  0.92, 0.37 to 0.24, 0.56 to 0.47 and 0.10 to 0.12 mW. The table in
  Supplies gives every part.
- The trees carry 313 clock gates against 264, and the mean ``clk_core``
  arrival at SS fell from 249.9 to 246.2 ps. In the models at SS the hit
  record leaves 332.7 to 449.6 ps after the clock pin against 347.3 to
  443.6 ps in 1.4, and ``hit_ready`` needs 97.6 ps of setup against 22.0 ps.
  The worst static drop rose to 0.212% on VSS at 1.2 GHz (0.194% in 1.4),
  at the root buffer of ``clk_core``.
- The ``clk_core`` scan chains hold 718 to 719 flops against 779 to 780.
  The longest chain is still a ``clk_adc`` chain of 841 flops, so the shift
  length does not change.
- Spare cells: the 63 groups and 819 spares are placed again by the same
  rules, and all are free (runs/r26_spare_report.txt). The metal-only ECO
  stage, with no patch, used no spare and changed no mask.

Changes in release 1.4
----------------------

Release 1.4 is a new layout of the RTL of release 1.3 with power measures
(plan, Power). It keeps the outline, pins, ports, register map, record
formats, the ten register files, the three clocks and two modes, and the
function of release 1.3, with one addition at the ports: while
``hit_valid`` is low, ``hit_data`` keeps the last record that left (0 after
a core reset). The LEF is that of releases 1.3, 1.2 and 1.1 byte for byte,
and each scan port stays on its 1.1 clock. The Liberty models and the SDC
sets are new, since the trees and the paths are new.

- Power at TT over the bench's workload: 29.97 mW at 1.2 GHz against
  31.34 mW in 1.3, and 25.95 mW at 1.0 GHz against 27.12 mW. Of each,
  18.0 and 15.0 mW are the fixed register-file figure of the specification's
  limits, so the block controls 11.97 and 10.95 mW (13.34 and 12.12 in
  1.3). The power goals of 1.4, 15% less, were not reached (Power).
- Clock gates were added in the window fetch, the hit output, the
  correlator, the trigger FIFOs and the front ends, and the register files'
  gates no longer open in reset. These are ordinary gated branches of the
  trees, held to the same insertion, skew and schedule targets.
- Cells on paths with slack at both grades were moved to a higher threshold
  voltage after routing: SLVT cells are 7.05% of the cells against
  17.27% in 1.3.
- A scan shift leaves the memories' contents undefined, as in earlier
  releases; the interface note now says so.
- HITS counts the records that enter the hit output, bypassed ones
  included, as in earlier releases; the interface note's wording was
  corrected.
- Spare cells: the 63 groups and 819 spares of 1.3's plan are placed again
  in the new layout by the same rules (plan, Spare cells; doc/spares.png),
  and all are free. The metal-only ECO stage stays in the flow and, with no
  patch, used no spare and changed no mask.

Changes in release 1.3
----------------------

Release 1.3 keeps the outline, pins, ports, register map, record formats
and function of release 1.2, except the outcome of ``hresetn`` during an
apply. Its LEF is that of releases 1.2 and 1.1 byte for byte. Its layout carries spare cells, and the fix is wired from them as
a metal-only change on the base layout.

- ``hresetn`` alone now keeps the applied settings. A domain whose part of
  an apply is still busy when ``hresetn`` is asserted, and a domain that is
  in reset during it, is sent the applied settings again once the reset
  ends, so both domains end on that apply's values, and APPLY reads 1 until
  they have (at most 8 hclk cycles after ``hresetn`` rises, or about 28 while
  a reference access holds the core's load). Software no longer needs to
  apply again after ``hresetn``. The applied settings return to their defaults only
  when all three resets are asserted together. Parkes-CTU interface gives
  the outcome at each point (sections Apply and hresetn, Apply while a domain
  is in reset).
- Spare cells left for later ECOs: 808 of the 819 spares of the base, in
  its 63 groups (plan, Spare cells; the places are in doc/spares.png): 122
  nand2, 124 nor2, 124 inv, 61 aoi21, 62 oai21, and all 63 buf2, buf4,
  xor2, dff and tiehi. runs/r19_eco_report.txt counts them by region.
- Masks: against the base, the ECO changed the GDS layers M2 to M6 and V1
  to V5 (ten masks) and nothing else. M1, M7 and every layer below M1 are
  those of the base.
- The base was placed and routed again with the spare cells, so the trees,
  insertion delays, model figures, hand-off timing, power and IR figures of
  this note are new. The mean ``clk_core`` arrival at SS fell from 255.0 to
  254.4 ps and the latest from 283.3 to 281.2 ps, and the latest ``hclk``
  register rose from 206.7 to 211.8 ps. In the models at SS the AHB-Lite
  inputs need 119.8 ps of hold against 106.8 ps, ``hresetn`` 640.0 ps of
  setup against 610.0 ps, and the hit record leaves 299.3 to 363.1 ps after
  the clock pin against 313.4 to 383.4 ps.

Changes in release 1.2
----------------------

Release 1.2 has the RTL, register map, ports, record formats, reset
behaviour and function of release 1.1. A chip that placed 1.1 takes it
unchanged:

- The LEF is that of 1.1 byte for byte: the outline, all 577 signal pins
  with their edge, layer and place, the supply straps and the obstructions.
  ``make lef-check`` compares the built LEF with the 1.1 LEF as well as with
  the final DEF.
- Each scan port keeps the clock of its chain in 1.1. Chain lengths are in
  Test mode and scan.
- The 1.0 GHz SDC files keep their 1.1 names, and their content differs
  from 1.1 only in the register that each ``-reference_pin`` names, which
  the new layout's tree chose. The 1.2 GHz files are new.
- The layout was new, so the trees, insertion delays, model figures,
  hand-off timing, power and IR figures of release 1.2 were those of run
  r15. The mean ``clk_core`` arrival at SS rose from 244.7 to 255.0 ps and
  the latest from 267.7 to 283.3 ps, both under the 350 ps limit.
- The AHB-Lite inputs needed 106.8 ps of hold at SS in the models, against
  71.5 ps in 1.1, still far inside the 2,500 ps budget.

Changes in release 1.1
----------------------

Release 1.1 kept the register map, ports, record formats, reset behaviour
and function of release 1.0, which the equivalence checker proved against
the 1.0 RTL. For integration the changes against 1.0 were these:

- The outline is 160.326 x 128.250 um (20,562 um2), against 164.484 x
  131.490 um (21,628 um2). Pins keep their edges and layers, and the ADC
  lanes and the hit link keep their order. Their positions follow the
  smaller outline (Pin map). The pins whose order placement chooses moved
  among themselves. On the south edge ``adc_sync`` and ``rst_adc_n`` now
  both lie west of ``clk_adc``, where the 1.0 LEF had ``rst_adc_n`` west and
  ``adc_sync`` east of it, and the west and east edges have a new order.
- Each supply net has 29 M7 straps instead of 30, and the straps end at
  y = 127.179 um.
- Both SDC files set a clock slew limit of 100 ps on all three clocks
  (``set_max_transition -clock_path 100``). A chip-level timer that reads
  them holds every pin of the block's clock trees to it.
- The RTL puts register groups behind clock gates where 1.0 held them with
  multiplexers. The trees carry 245 gates against 87, and the ``hclk`` tree
  has 33 where it had none. The gated branches are longer, so the mean
  arrival at the registers at SS rose from 135.8 to 170.7 ps for ``hclk``,
  from 212.3 to 221.4 ps for ``clk_adc`` and from 240.8 to 244.7 ps for
  ``clk_core``. The latest registers of ``clk_core`` and ``clk_adc`` stay
  under their 350 ps limit (Clock insertion delay).
- The models count from the clock pins, so they include the longer trees.
  At SS the AHB-Lite inputs needed 71.5 ps of hold against 30.0 ps, and
  ``hresetn`` 53.2 ps against 19.1 ps.
- The scan stitching gives the chains to the scan ports by where their
  flops lay. In r13 chain 2 ran on ``clk_core``, chain 5 on ``hclk`` and
  chain 6 on ``clk_adc``, where release 1.0 had chain 2 on ``clk_adc``,
  chain 5 on ``clk_core`` and chain 6 on ``hclk``. Each chain ended on a
  flop that also stands behind no clock gate and holds itself.
- In release 1.1 (run r13) the block drew 26.99 mW at TT against
  30.276 mW, and the worst static drop was 0.21386% on VSS against 0.17%.

Hand-off views
--------------

The views that integration reads are committed in ``views/``. ``make views``
writes them from the final layout into ``build/views/``, and ``make handoff``
copies them into ``views/``. Sign-off holds each committed view equal to the
one just built. The GDS, the netlist and the SPEF of each corner stay build
results, because they are large and follow the layout exactly.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - size (release 1.5)
   * - ``views/parkes_ctu.lef``
     - abstract: outline, pins, supply pins, obstructions
     - 90,762 bytes
   * - ``views/parkes_ctu_ss.lib``
     - timing model at SS (0.63 V, 100 C), times in ps, loads in fF
     - 1,479,597 bytes
   * - ``views/parkes_ctu_ff.lib``
     - timing model at FF
     - 1,483,210 bytes
   * - ``views/parkes_ctu_1200_func.sdc``
     - constraints of the functional mode at 1.2 GHz
     - 10,585 bytes
   * - ``views/parkes_ctu_1200_shift.sdc``
     - constraints of the scan shift mode with the 1.2 GHz crossing bounds
     - 9,092 bytes
   * - ``views/parkes_ctu_func.sdc``
     - constraints of the functional mode at 1.0 GHz
     - 10,570 bytes
   * - ``views/parkes_ctu_shift.sdc``
     - constraints of the scan shift mode with the 1.0 GHz crossing bounds
     - 9,084 bytes
   * - ``build/views/parkes_ctu.gds``, ``.v``, ``_ss.spef``, ``_ff.spef``
     - layout, netlist and extracted wires of each corner
     - not committed

Each SDC stands alone. It holds every clock, uncertainty, derate, clock slew
limit, port budget, case value and exception of its mode, and it reads no
other file and no environment variable. Times are in ps and loads in fF, the
units of the kit's Liberty files. The timer writes a mode's constraints
object by object, which gave about 4 MB and 55,000 pin names a mode, because
each crossing exception carries the thousands of register clock pins that
its query found. The hand-off file states the same exceptions by the register
query (``all_registers -clock ... -clock_pins``) and by name patterns of the
synchronizer stages, and ``make views`` fails unless the file, read alone and
written out again, gives every constraint of the original line for line.

The only single pins that the SDC names are one register clock pin for each
clock. The budgets of the hit link, AHB-Lite and scan ports count from the
mean clock arrival at the registers, and ``-reference_pin`` names the
register whose arrival lies nearest that mean at SS and at FF. The ADC
budgets count from the ``clk_adc`` pin and need no reference.

The netlist keeps the filler and tap cells of the layout. They have no
timing view, and a timer takes them as black boxes.

Pin map
-------

The outline is 160.326 x 128.250 um. Every signal pin is 0.024 um wide and
reaches 0.084 um into the block from its edge. Pins on the south and north
edges are on M5, pins on the west and east edges on M4. ``views/parkes_ctu.lef``
gives the exact place of each pin.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order and place (um from the south-west corner)
   * - south
     - M5
     - 387: ``adc_data[383:0]``, ``adc_sync``, ``clk_adc``, ``rst_adc_n``
     - channels 0 to 3 (``adc_data[191:0]``) from x = 1.788 to 79.452, then
       ``adc_sync`` (79.740), ``rst_adc_n`` (79.836), ``clk_adc`` (80.172),
       then channels 4 to 7 from x = 80.844 to 158.556. Bits rise from west
       to east, 0.384 or 0.432 um apart, and each channel's 48 pins form one
       group 1.392 um from the next. ``clk_adc`` is fixed at the middle of
       the edge, and placement chose the places of ``adc_sync`` and
       ``rst_adc_n`` in the gap.
   * - north
     - M5
     - 66: ``hit_ready``, ``hit_valid``, ``hit_data[63:0]``
     - ``hit_ready`` at x = 67.500, ``hit_valid`` at 67.884, then
       ``hit_data[63]`` down to ``hit_data[0]`` at 0.384 um to x = 92.460
   * - west
     - M4
     - 36: ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - y = 47.964 to 70.620, in the order that placement chose
   * - east
     - M4
     - 88: ``hclk`` and the AHB-Lite ports
     - y = 55.932 to 77.532, in the order that placement chose, except the
       unread ``htrans[0]`` at y = 0.732

Channel c's 48 pins sit below its front end, bit 48c at the west end of
the group.

Clock entry points
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - edge
     - layer
     - pin place (um)
     - period
   * - ``clk_core``
     - west, middle
     - M4
     - y = 64.140
     - 0.8333 ns or 1.0 ns
   * - ``clk_adc``
     - south, middle
     - M5
     - x = 80.172
     - 4.0 ns
   * - ``hclk``
     - east
     - M4
     - y = 58.140
     - 5.0 ns

In the shift mode all three clocks run at 10 ns.

Clock insertion delay
---------------------

The chip balances each clock of the four units against the sibling units at
the register level, so it needs the latency from the block's clock pin to
the registers. The table gives the late rising arrival, with the SDC's 5%
derate, as our clock report reads it on the final layout of release 1.5
(run r26). The requirement bounds insertion at 350 ps for
``clk_core`` and ``clk_adc``.

.. list-table::
   :header-rows: 1

   * - clock
     - mean at the registers, SS
     - latest register, SS
     - mean at the registers, FF
     - latest register, FF
   * - ``clk_core``
     - 246.2 ps
     - 266.8 ps
     - 146.0 ps
     - 159.7 ps
   * - ``clk_adc``
     - 212.2 ps
     - 225.2 ps
     - 126.1 ps
     - 136.0 ps
   * - ``hclk``
     - 177.5 ps
     - 188.9 ps
     - 105.4 ps
     - 111.2 ps

The trees carry 313 clock gates, and some registers of the interpolator
stand behind two of them. The figures above count every register, gated or
not.

The register files are clocked on purpose ahead of the registers of their
clock. The written schedule, with its targets, reasons and achieved values at
SS and FF, is in Parkes-CTU clock trees and skew schedule, section Skew
schedule. In r26 the ring ``wclk`` pins sit 80.8 to 86.6 ps ahead of the
``clk_adc`` mean at SS, the ring ``rclk`` pins 77.3 to 82.2 ps ahead of the
``clk_core`` mean, and the pins of ``u_reference`` and ``u_hit_fifo`` 61.8 to
64.2 ps ahead, each within 4.2 ps of its target. The ADC capture registers
see ``clk_adc`` at 209.3 ps at SS and 125.6 ps at FF, and the ADC budget
counts from the ``clk_adc`` pin, which is why the deserializers must abut the
south edge with the clock beside the data.

Every pin of the block's clock trees stays within the clock slew limit of
the SDC, a tenth of the core period (83.3 ps in the 1.2 GHz files, 100 ps in
the 1.0 GHz ones). Our clock report reads 80.5 ps at worst at SS and 73.4 ps
at FF, the same in both modes, at the clock pin of the reference's read
gate.

Supplies
--------

The block has one supply pair, VDD and VSS, with pins on M7 only. Each net
has 29 vertical M7 straps, 0.544 um wide, running from y = 1.071 to
127.179 um. VSS straps start at x = 2.808 and VDD straps at x = 5.508, each
net at a pitch of 5.4 um, so the two nets alternate every 2.7 um. The chip
grid can join them from M8 through V7 vias.

The grid inside the block is as follows.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - row pitch
   * - M5
     - straps over the logic
     - 0.120
     - 2.7
   * - M5
     - straps over the register files, joined to their M4 rails
     - 0.120
     - 2.16
   * - M6
     - straps
     - 0.288
     - 2.7
   * - M7
     - straps, the supply pins
     - 0.544
     - 5.4

The LEF obstructs M1 to M7 over the whole outline, so the chip routes over
the block on M8 and M9 only.

The requirement allows 3% of static IR drop a rail, shared between the block
and the chip grid. Sign-off reads the block's own static drop with ideal
supplies at its 29 M7 pins of each net, with 1.8 mW on each register file
at 1.2 GHz and 1.5 mW at 1.0 GHz. In run r26 it found 0.16% on VDD
(1.12 mV) and 0.21229% on VSS (1.49 mV) at 1.2 GHz, and 0.13357% on VDD
(0.935 mV) and 0.17714% on VSS (1.24 mV) at 1.0 GHz (0.19429% on VSS at
1.2 GHz in release 1.4). Both rails see their worst drop at a buffer of
the ``clk_core`` tree, on VSS at the root buffer. That leaves about 2.8% of
the 3% to the chip grid and the bumps.

Sign-off's power analysis gives the block 28.23 mW in the functional mode at
TT over the bench's workload at 1.2 GHz, 23.21 mW of it in the register
files, and 24.51 mW (20.15 mW) at 1.0 GHz. Of the register files' figure,
18.0 and 15.0 mW are the fixed figure that the specification's limits add
for each macro (1.8 and 1.5 mW); the rest is their clock pins, data pins
and leakage at the Liberty figures. The register files' power rests on
their typical-only views, so the power and the IR drop are estimates.
``make power-breakdown`` splits a run by unit (runs/r23_power_breakdown_*
for 1.4 and runs/r26_power_breakdown_* for 1.5):

.. list-table:: Controlled power by part (mW), sign-off's power check at TT over the bench's workload
   :header-rows: 1

   * - part
     - 1.4 at 1.2 GHz
     - 1.5 at 1.2 GHz
     - 1.4 at 1.0 GHz
     - 1.5 at 1.0 GHz
   * - rings (register files, write registers, gates)
     - 4.68
     - 4.68
     - 4.66
     - 4.66
   * - reference RAM
     - 0.89
     - 0.46
     - 0.76
     - 0.41
   * - MAC lanes and peak tracking
     - 2.13
     - 1.11
     - 1.77
     - 0.92
   * - clock trees
     - 1.61
     - 1.59
     - 1.40
     - 1.38
   * - clock gates
     - 0.11
     - 0.14
     - 0.10
     - 0.12
   * - window path (arbiter, fetch, interpolator)
     - 0.69
     - 0.66
     - 0.58
     - 0.56
   * - front ends
     - 0.51
     - 0.51
     - 0.51
     - 0.51
   * - repair and hold buffers
     - 0.43
     - 0.28
     - 0.37
     - 0.24
   * - hit output and hit FIFO
     - 0.17
     - 0.17
     - 0.17
     - 0.16
   * - trigger FIFOs
     - 0.08
     - 0.08
     - 0.07
     - 0.07
   * - reference logic, fit, control and the rest
     - 0.66
     - 0.55
     - 0.56
     - 0.47
   * - controlled power
     - 11.97
     - 10.23
     - 10.95
     - 9.51

The ring writes (3.45 mW on ``clk_adc`` at both grades, from run r22) and
the macros' leakage (1.29 mW) are set by the function, and the rings take
the same power as in 1.4. The reference's reads take 0.27 mW at 1.2 GHz
(0.70 mW in 1.4), nearly all of them the 6 tops words of each prefetch. The
block's power scales with the workload: an idle block with all channels
enabled still writes its rings, and the engine's share falls with the event
rate. The workload has no fold, and a folding event still reads all 16 words
of its channel, so with learning on the reference's reads rise towards
those of 1.4.

``make lef-check`` reads the built LEF and compares it with the final DEF.
It fails unless the outline is 160.326 x 128.250 um, every signal pin has
the layer, shape and edge of the floorplan, both supply pins have the DEF's
M7 straps, and M1 to M7 are obstructed. It then compares the outline and
every signal pin with the LEF of release 1.1 (commit 9a92a41). In r26 it
found 0 misses and 577 of 577 pins as in 1.1, with 88
pins on the east edge, 66 on the north, 387 on the south and 36 on the west,
and 29 M7 shapes for each supply pin. On r06 it failed on a copy of the LEF
with one pin moved by a track and the M3 obstruction removed.

Timing of the hand-off set
--------------------------

``make handoff-timing`` runs one timing session a corner with OpenSTA. Each
reads only the kit's Liberty files of its corner, the hand-off netlist and
SPEF, and the SDC of both modes of one grade (``GRADE=1200`` or ``1000``),
and prints the worst setup and hold slack of each mode. The table compares
it with the sign-off timing of the same layout at each grade. The table and
the model figures below are those of release 1.5 (run r26). The outputs of
both targets on the release 1.4 views are in
signoff/excerpts/r23_handoff.txt.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - sign-off, 1.2 GHz (ps)
     - hand-off set, 1.2 GHz (ps)
     - sign-off, 1.0 GHz (ps)
     - hand-off set, 1.0 GHz (ps)
   * - func
     - SS
     - setup
     - 41.1
     - 37.21
     - 202.8
     - 198.91
   * - func
     - SS
     - hold
     - 29.3
     - 29.42
     - 29.3
     - 29.42
   * - func
     - FF
     - setup
     - 205.9
     - 203.58
     - 367.6
     - 365.28
   * - func
     - FF
     - hold
     - 10.7
     - 11.20
     - 10.7
     - 11.20
   * - shift
     - SS
     - setup
     - 86.5
     - 78.06
     - 253.2
     - 244.76
   * - shift
     - SS
     - hold
     - 29.3
     - 29.42
     - 29.3
     - 29.42
   * - shift
     - FF
     - setup
     - 456.1
     - 452.71
     - 622.8
     - 619.41
   * - shift
     - FF
     - hold
     - 6.5
     - 6.57
     - 6.5
     - 6.57

Both sessions pass in every mode and corner at both grades. The hand-off set
reads up to 8.5 ps less setup slack than sign-off (shift mode at SS, both
grades), which fits heavier wires. Its hold slack is 0.1 ps more than
sign-off's at SS and 0.1 to 0.5 ps more at FF. Sign-off extracts the layout
afresh, while the hand-off SPEF is the router's own extraction, which in r06
gave the nets 60.0 pF in all at SS against 54.2 pF in sign-off's. The
reference registers differ as well. Sign-off picks the register nearest the
mean arrival at each corner in a session of its own, and the hand-off SDC
names one register for both corners.

A timer that holds ``scan_en`` at 1 passes no rising clock edge through a
clock gate whose SE input is constant, and leaves every register behind a
gate untimed in the shift mode. The first hand-off session read no path from
``scan_in[11]`` at all in that mode. Our session therefore moves the case
value from the ``scan_en`` port to the SE pins of the scan flops, which
keeps the gates open and clocked. A chip-level timer needs the same care.

Interface figures of the timing models
--------------------------------------

``make liberty-budgets`` reads both Liberty models and prints, for each
interface, the largest setup and hold time or the range of clock-to-output
delay over its ports. The tables are read at 20 ps slew on the clock and data
pins and at the 5 fF load of the SDC. The budget column is the
specification's input or output delay, minimum to maximum, in ps.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - direction
     - budget (ps)
     - SS (ps)
     - FF (ps)
   * - ADC lanes
     - adc_data[*], adc_sync
     - setup / hold
     - 200 to 1600 on clk_adc, from the pin
     - 214.9 / 109.2
     - 86.4 / 81.9
   * - hit link, ready
     - hit_ready
     - setup / hold
     - 0 to 450 on clk_core, from the mean arrival
     - 97.6 / 72.1
     - 18.3 / 69.5
   * - hit link, record
     - hit_data[*], hit_valid
     - clock to output
     - 0 to 450 on clk_core, from the mean arrival
     - 332.7 to 449.6
     - 190.6 to 239.2
   * - AHB-Lite inputs
     - haddr[*], hsize[*], htrans[*], hwdata[*], hsel, hwrite, hready
     - setup / hold
     - 0 to 2500 on hclk, from the mean arrival
     - 688.9 / 84.5
     - 312.8 / 57.6
   * - AHB-Lite outputs
     - hrdata[*], hreadyout, hresp
     - clock to output
     - 0 to 2500 on hclk, from the mean arrival
     - 311.2 to 1206.2
     - 167.1 to 590.5
   * - AHB-Lite reset
     - hresetn
     - setup / hold
     - 0 to 2500 on hclk, from the mean arrival
     - 647.4 / 59.8
     - 298.8 / 46.4
   * - scan enable
     - scan_en
     - setup / hold
     - 0 to 333 on clk_core, from the mean arrival
     - none / none
     - none / none
   * - scan inputs
     - scan_in[*]
     - setup / hold
     - 0 to 1600 on clk_adc, from the mean arrival; 0 to 2000 on hclk, from the mean arrival; 0 to 333 on clk_core, from the mean arrival
     - 39.4 / 119.5
     - -13.0 / 77.5
   * - scan outputs
     - scan_out[*]
     - clock to output
     - 0 to 1600 on clk_adc, from the mean arrival; 0 to 2000 on hclk, from the mean arrival; 0 to 333 on clk_core, from the mean arrival
     - 369.3 to 503.1
     - 200.1 to 270.0
   * - core and ADC resets
     - rst_core_n, rst_adc_n
     - setup / hold
     - max delay 833 from the port, no hold
     - -70.2 / none
     - -55.2 / none
   * - test mode
     - test_mode
     - setup / hold
     - max delay 833 from the port, no hold
     - none / none
     - none / none

The table is the output at 1.2 GHz in run r26. At 1.0 GHz the models and
their figures are the same, and only the budgets that follow the period
change: 0 to 400 on ``clk_core`` for ``scan_en`` and the scan ports of
``clk_core`` chains, and a max delay of 1000 for the reset and test ports.

The model figures count from the block's clock pin, so they include the
block's clock insertion delay. The ADC budgets count from the pin as well.
The 1600 ps input delay leaves 2280 ps of the 4 ns period after the 120 ps
setup uncertainty, and the 200 ps minimum leaves 192 ps after the 8 ps hold
uncertainty, against 214.9 ps setup and 109.2 ps hold at SS. The other
budgets count from the mean arrival at the registers, which must be added
to the budget before it is set against a model figure. Sign-off reads the
clock at the reference registers at 227.0 ps for ``clk_core`` and 165.5 ps
for ``hclk`` at SS, and our clock report's late mean arrivals are in the
table of Clock insertion delay above.

The models are written with the functional SDC, so ``scan_en`` and
``test_mode`` are held at 0 and have no arcs. The timer leaves exceptions
with ``-to`` out of a model, so the crossing bounds are not in it and a model
can be tighter than the block. The reset ports have only their bounded
path to the first synchronizer stage. A negative setup figure, as on the
reset ports and on the scan inputs at FF, means that the input may change
after the edge at the pin.

Resets
------

Each domain has its own active-low reset, and Parkes-CTU interface gives
the rules in full (section Resets). The summary for integration:

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - alone, at the ports
   * - ``rst_core_n``
     - ``clk_core``, synchronized in the block in both directions
     - 100 ns with all three clocks running, 100 ``clk_core`` cycles at
       1.0 GHz and 120 at 1.2 GHz (250 ns in the shift mode)
     - ``hit_valid`` falls at the fourth core edge after the port falls, and
       records not yet taken are lost; a write-back or AHB point write that
       the reset cuts can leave points partly written; AHB accesses to core
       registers get ERROR until STATUS shows the core out of reset, up to 4
       hclk cycles after the port rises
   * - ``rst_adc_n``
     - ``clk_adc``, synchronized in the block in both directions
     - the same
     - ADC words are not written and queued trigger records are lost; AHB
       accesses to the overflow counters get ERROR until STATUS shows the
       ADC domain out of reset, up to 7 hclk cycles after the port rises
   * - ``hresetn``
     - ``hclk``, asserted at any time, released synchronously to ``hclk``,
       then held high at least until the next rising edge of ``hclk``
     - the same
     - AHB transfers are not taken, the staged settings return to their
       defaults, the applied settings stay, an apply cut by the reset
       completes in both domains after it, and the engine goes on

The resets may be applied in any order and alone. The applied settings
return to their defaults only after four consecutive ``hclk`` cycles in which
``hresetn`` is asserted and both other domains show in reset, so all three
resets asserted together for the minimum length give the defaults. The
first AHB transfer may start in the first ``hclk`` cycle after ``hresetn``
rises. STATUS shows the core domain (bit 0) and the ADC domain (bit 1) in
reset as the ``hclk`` domain sees them, and the first access to that
domain's registers is accepted once its bit reads 0; before that it gets
ERROR. The reset bench makes that
first access after each reset (``reset:alone``). A core or ADC
reset reaches its logic at the third edge of its clock, and the other domains
see it two edges after that. ``hresetn`` reaches the hclk logic at the second
``hclk`` edge after it falls and at the first after it rises. After ``rst_adc_n`` rises, each enabled channel
acquires its baseline for 64 words before it detects a pulse.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are 0 in the functional mode. In the shift mode
both are 1 and all three clocks run at 100 MHz (10 ns). With ``test_mode`` at
1 the reset synchronizers pass their reset port through, so the tester
controls the resets during capture.

The block has 16 scan chains of scan flops. Each chain stays within one
clock, so no lockup latch is needed between domains. Each ends on a flop
that reset clears, that stands behind no clock gate, and that holds itself
(its output feeds its D). ``scan_out`` is therefore known after reset in the
functional mode and keeps its value while the block is idle. Each scan
port keeps the clock of its chain in release 1.1. The ``clk_adc`` and
``hclk`` chains keep their lengths as well, and the ``clk_core`` chains are
shorter than the 779 to 780 flops of 1.4, since release 1.5 has fewer core
flops:

.. list-table::
   :header-rows: 1

   * - chains (``scan_in[i]``, ``scan_out[i]``)
     - clock
     - flops a chain
   * - 0 to 4, 10 to 15
     - ``clk_core``
     - 718 to 719
   * - 6 to 9
     - ``clk_adc``
     - 840 to 841
   * - 5
     - ``hclk``
     - 818

The scan ports are timed at 40% of their chain clock's period in both
modes. The ``scan_en`` network is timed in neither mode: the functional
mode holds it at 0 and the shift mode at 1. The tester must therefore let
``scan_en`` settle, at least one shift period, before the capture edge and
after it. ``make scan-sim`` shifts a pattern through every chain of the
final netlist at 10 ns.

Known limits
------------

- The ten register files are stand-in macros with a typical-only timing
  view and no layout. Every path at a register-file pin, their power and the
  IR drop rest on these views and are estimates, with a 10% derate on their
  arcs in our SDC.
- The correlation is not normalized. A pulse with a long decay can peak at a
  late lag, and the test cases use a 15 ns decay. A mean-removed reference
  is an open point of the plan.
- A sync drops the records of the earlier time base that are still queued,
  and hits of the earlier epoch can leave after the sync (Parkes-CTU
  interface gives the rule in section Shared resources and their outcomes).
  Syncs must be at least 64 words apart.
- The hit record carries no sync epoch, so the sorter tells the time bases
  apart by order alone.
- At 1.2 GHz the hit record leaves only 358.3 ps from the ``clk_core`` pin
  after its 450 ps output delay, so the clock at the hit output registers
  must stay near its present arrival. A chip-level change of the block's
  clock entry or a rebuilt tree needs the port budgets checked again.
- In the first hclk cycles after STATUS[0] clears, an AHB write to the
  reference of an enabled channel that directly follows an APPLY write can
  get OKAY, because the write check reads the core's enables, which are 0
  until they reload after the core reset. The channel is not granted before
  the write ends, so nothing is corrupted (interface note, AHB reference
  write to a busy or enabled channel; Design review, section Review of the
  lane range and the 12-lane derivative, P15-10).
