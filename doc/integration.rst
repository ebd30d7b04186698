Parkes-CTU integration
======================

The chip carries four instances of ``parkes_ctu``, each abutted on its south
edge to the deserializers of its eight ADC channels. This note gives what
chip integration needs to place, power and time the block. Every figure in
it comes from the layout of run r08 unless a row says otherwise.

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
     - size (r08)
   * - ``views/parkes_ctu.lef``
     - abstract: outline, pins, supply pins, obstructions
     - 90,684 bytes
   * - ``views/parkes_ctu_ss.lib``
     - timing model at SS (0.63 V, 100 C), times in ps, loads in fF
     - 1,508,803 bytes
   * - ``views/parkes_ctu_ff.lib``
     - timing model at FF
     - 1,500,580 bytes
   * - ``views/parkes_ctu_func.sdc``
     - constraints of the functional mode
     - 10,602 bytes
   * - ``views/parkes_ctu_shift.sdc``
     - constraints of the scan shift mode
     - 9,056 bytes
   * - ``build/views/parkes_ctu.gds``, ``.v``, ``_ss.spef``, ``_ff.spef``
     - layout, netlist and extracted wires of each corner
     - not committed

Each SDC stands alone. It holds every clock, uncertainty, derate, port
budget, case value and exception of its mode, and it reads no other file and
no environment variable. Times are in ps and loads in fF, the units of the
kit's Liberty files. The timer writes a mode's constraints object by
object, which gave about 4 MB and 55,000 pin names a mode, because each
crossing exception carries the thousands of register clock pins that its
query found. The hand-off file states the same exceptions by the register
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

The outline is 164.484 x 131.490 um. Every signal pin is 0.024 um wide and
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
     - channels 0 to 3 (``adc_data[191:0]``) from x = 1.788 to 81.564, then
       ``adc_sync`` (81.756), ``clk_adc`` (82.236), ``rst_adc_n`` (82.716),
       then channels 4 to 7 from x = 82.956 to 162.684. Bits rise from west
       to east, 0.384 or 0.432 um apart, and each channel's 48 pins form one
       group about 1.4 um from the next.
   * - north
     - M5
     - 66: ``hit_ready``, ``hit_valid``, ``hit_data[63:0]``
     - ``hit_ready`` at x = 69.564, ``hit_valid`` at 69.948, then
       ``hit_data[63]`` down to ``hit_data[0]`` at 0.384 um to x = 94.524
   * - west
     - M4
     - 36: ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - y = 48.540 to 72.540, in the order that placement chose
   * - east
     - M4
     - 88: ``hclk`` and the AHB-Lite ports
     - y = 63.708 to 77.532, in the order that placement chose, except the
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
     - y = 65.724
     - 1.0 ns
   * - ``clk_adc``
     - south, middle
     - M5
     - x = 82.236
     - 4.0 ns
   * - ``hclk``
     - east
     - M4
     - y = 68.124
     - 5.0 ns

In the shift mode all three clocks run at 10 ns.

Clock insertion delay
---------------------

The chip balances each clock of the four units against the sibling units at
the register level, so it needs the latency from the block's clock pin to
the registers. The table gives the late rising arrival, with the SDC's 5%
derate, as our clock report reads it on the final layout (run r08). The
requirement bounds insertion at 350 ps for ``clk_core`` and ``clk_adc``.

.. list-table::
   :header-rows: 1

   * - clock
     - mean at the registers, SS
     - latest register, SS
     - mean at the registers, FF
     - latest register, FF
   * - ``clk_core``
     - 240.8 ps
     - 262.3 ps
     - 142.6 ps
     - 154.2 ps
   * - ``clk_adc``
     - 212.3 ps
     - 218.9 ps
     - 128.3 ps
     - 133.6 ps
   * - ``hclk``
     - 135.8 ps
     - 139.4 ps
     - 80.9 ps
     - 83.2 ps

The register files are clocked on purpose ahead of the registers of their
clock. The written schedule, with its targets, reasons and achieved values at
SS and FF, is the skew schedule in doc/clocking.rst. In r08 the ring
``wclk`` pins sit 81 to 88 ps ahead of the ``clk_adc`` mean at SS, the ring
``rclk`` pins 76 to 82 ps ahead of the ``clk_core`` mean, and the pins of
``u_reference`` and ``u_hit_fifo`` 58 to 62 ps ahead, each within 4.3 ps of
its target. The ADC capture registers see ``clk_adc`` at 213.2 ps at SS and
129.5 ps at FF, and the ADC budget counts from the ``clk_adc`` pin, which is
why the deserializers must abut the south edge with the clock beside the
data.

Supplies
--------

The block has one supply pair, VDD and VSS, with pins on M7 only. Each net
has 30 vertical M7 straps, 0.544 um wide, running from y = 1.071 to
130.419 um. VSS straps start at x = 2.808 and VDD straps at x = 5.508, each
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
supplies at its 30 M7 pins of each net, with 1.5 mW on each register file:
0.13% on VDD and 0.17% on VSS (1.18 mV) in run r08. That leaves about 2.8%
of the 3% to the chip grid and the bumps. The register files' power rests on their typical-only views, so this
figure is an estimate.

``make lef-check`` reads the built LEF and compares it with the final DEF.
It fails unless the outline is 164.484 x 131.490 um, every signal pin has the
layer, shape and edge of the floorplan, both supply pins have the DEF's M7
straps, and M1 to M7 are obstructed. On r08 it found 0 misses, and on r06 it failed
on a copy of the LEF with one pin moved by a track and the M3 obstruction
removed.

Timing of the hand-off set
--------------------------

``make handoff-timing`` runs one timing session a corner with OpenSTA. Each
reads only the kit's Liberty files of its corner, the hand-off netlist and
SPEF, and the SDC of both modes, and prints the worst setup and hold slack of
each mode. The table compares it with the sign-off timing of the same layout.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - sign-off (ps)
     - hand-off set (ps)
   * - func
     - SS
     - setup
     - 37.3
     - 29.8
   * - func
     - SS
     - hold
     - 24.5
     - 28.2
   * - func
     - FF
     - setup
     - 320.2
     - 319.3
   * - func
     - FF
     - hold
     - 6.2
     - 6.4
   * - shift
     - SS
     - setup
     - 216.5
     - 210.5
   * - shift
     - SS
     - hold
     - 24.5
     - 28.2
   * - shift
     - FF
     - setup
     - 595.3
     - 592.0
   * - shift
     - FF
     - hold
     - 6.2
     - 6.4

Both sessions pass in every mode and corner. The hand-off set reads up to
7.5 ps less setup slack and up to 3.7 ps more hold slack than sign-off, which
fits heavier wires. Sign-off extracts the layout afresh, while the hand-off
SPEF is the router's own extraction, which in r06 gave the nets 60.0 pF in
all at SS against 54.2 pF in sign-off's, with clock arrivals on the worst
setup path within 1 ps of each other. The reference registers differ as
well. Sign-off picks the register nearest the mean arrival at each corner in
a session of its own, and the hand-off SDC names one register for both
corners, but in r06 their arrivals differed by less than 0.5 ps.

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
     - 225.0 / 109.1
     - 98.4 / 84.2
   * - hit link, ready
     - hit_ready
     - setup / hold
     - 0 to 450 on clk_core, from the mean arrival
     - 152.3 / 117.0
     - 68.6 / 86.5
   * - hit link, record
     - hit_data[*], hit_valid
     - clock to output
     - 0 to 450 on clk_core, from the mean arrival
     - 340.9 to 420.4
     - 194.5 to 226.6
   * - AHB-Lite inputs
     - haddr[*], hsize[*], htrans[*], hwdata[*], hsel, hwrite, hready
     - setup / hold
     - 0 to 2500 on hclk, from the mean arrival
     - 841.8 / 30.0
     - 398.3 / 30.4
   * - AHB-Lite outputs
     - hrdata[*], hreadyout, hresp
     - clock to output
     - 0 to 2500 on hclk, from the mean arrival
     - 346.7 to 1390.1
     - 177.0 to 678.8
   * - AHB-Lite reset
     - hresetn
     - setup / hold
     - 0 to 2500 on hclk, from the mean arrival
     - 924.0 / 19.1
     - 439.3 / 24.2
   * - scan enable
     - scan_en
     - setup / hold
     - 0 to 400 on clk_core, from the mean arrival
     - none / none
     - none / none
   * - scan inputs
     - scan_in[*]
     - setup / hold
     - 0 to 1600 on clk_adc, from the mean arrival; 0 to 2000 on hclk, from the mean arrival; 0 to 400 on clk_core, from the mean arrival
     - 130.4 / 139.4
     - 30.2 / 92.8
   * - scan outputs
     - scan_out[*]
     - clock to output
     - 0 to 1600 on clk_adc, from the mean arrival; 0 to 2000 on hclk, from the mean arrival; 0 to 400 on clk_core, from the mean arrival
     - 353.0 to 485.5
     - 186.7 to 266.2
   * - core and ADC resets
     - rst_core_n, rst_adc_n
     - setup / hold
     - max delay 1000 from the port, no hold
     - -78.8 / none
     - -55.4 / none
   * - test mode
     - test_mode
     - setup / hold
     - max delay 1000 from the port, no hold
     - none / none
     - none / none

The model figures count from the block's clock pin, so they include the
block's clock insertion delay. The ADC budgets count from the pin as well.
The 1600 ps input delay leaves 2280 ps of the 4 ns period after the 120 ps
setup uncertainty, and the 200 ps minimum leaves 192 ps after the 8 ps hold
uncertainty, against 225.0 ps setup and 109.1 ps hold at SS. The other
budgets count from the mean arrival at the registers, which must be added
to the budget before it is set against a model figure. The reference
registers receive ``clk_core`` at about 0.21 ns and ``hclk`` at about
0.10 ns at SS (early arrival, read in run r06).

The models are written with the functional SDC, so ``scan_en`` and
``test_mode`` are held at 0 and have no arcs. The timer leaves exceptions
with ``-to`` out of a model, so the crossing bounds are not in it and a model
can be tighter than the block. The reset ports have only their bounded
path to the first synchronizer stage, and the negative setup figure means
that the reset may change after the edge at the pin.

Resets
------

Each domain has its own active-low reset, and doc/interface.rst gives the
rules in full. The summary for integration:

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - alone, at the ports
   * - ``rst_core_n``
     - ``clk_core``, synchronized in the block in both directions
     - 100 ns with all three clocks running (250 ns in the shift mode)
     - ``hit_valid`` falls at the fourth core edge after the port falls, and
       records not yet taken are lost; AHB accesses to core registers get
       ERROR while it is asserted
   * - ``rst_adc_n``
     - ``clk_adc``, synchronized in the block in both directions
     - the same
     - ADC words are not written and queued trigger records are lost; AHB
       accesses to the overflow counters get ERROR while it is asserted
   * - ``hresetn``
     - ``hclk``, released synchronously by the fabric
     - the same
     - AHB transfers are not taken, settings return to their defaults, and
       the engine goes on with the settings it holds

The resets may be applied in any order and alone. The first AHB transfer may
start in the first ``hclk`` cycle after ``hresetn`` rises. STATUS shows the
core domain (bit 0) and the ADC domain (bit 1) in reset as the ``hclk``
domain sees them, and the first access to that domain's registers is accepted
once its bit reads 0; before that it gets ERROR. The reset bench makes that
first access after each reset (``reset:alone``). A core or ADC
reset reaches its logic at the third edge of its clock, and the other domains
see it two edges after that. After ``rst_adc_n`` rises, each enabled channel
acquires its baseline for 64 words before it detects a pulse.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are 0 in the functional mode. In the shift mode
both are 1 and all three clocks run at 100 MHz (10 ns). With ``test_mode`` at
1 the reset synchronizers pass their reset port through, so the tester
controls the resets during capture.

The block has 16 scan chains of scan flops. Each chain stays within one clock,
so no lockup latch is needed between domains, and each ends on a flop that
reset clears, so ``scan_out`` is known after reset in the functional mode.

.. list-table::
   :header-rows: 1

   * - chains (``scan_in[i]``, ``scan_out[i]``)
     - clock
     - flops a chain
   * - 0, 1, 3, 4, 5, 10 to 15
     - ``clk_core``
     - 782 to 783
   * - 2, 7, 8, 9
     - ``clk_adc``
     - 840 to 841
   * - 6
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
  and hits of the earlier epoch can leave after the sync (doc/interface.rst
  gives the rule). Syncs must be at least 64 words apart.
- The hit record carries no sync epoch, so the sorter tells the time bases
  apart by order alone.
