Parkes-CTU integration
======================

The chip carries four instances of ``parkes_ctu``, each abutted on its south
edge to the deserializers of its eight ADC channels. This note gives what
chip integration needs to place, power and time the block. Every figure in
it comes from the layout of run r06 unless a row says otherwise.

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
     - size (r06)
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

``make lef-check`` reads the built LEF and compares it with the final DEF.
It fails unless the outline is 164.484 x 131.490 um, every signal pin has the
layer, shape and edge of the floorplan, both supply pins have the DEF's M7
straps, and M1 to M7 are obstructed. On r06 it found 0 misses, and it failed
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
     - worst path in the hand-off set
   * - func
     - SS
     - setup
     - 37.0
     - 29.9
     - ``u_window.u_interp.tap_q[137]`` to ``hi_q[3][17]``, the same as sign-off
   * - func
     - SS
     - hold
     - 13.4
     - 9.3
     - ``scan_in[11]`` to ``u_engine.u_reference.update_point[27][11]``, the
       same as sign-off
   * - func
     - FF
     - setup
     - 339.9
     - 337.3
     - ``hit_ready`` to ``u_engine.u_hit_output.hit_data[1]``, the same as
       sign-off
   * - func
     - FF
     - hold
     - 4.6
     - 2.9
     - ``scan_in[11]`` to ``update_point[27][11]`` (sign-off: ``scan_in[3]``
       to a reference word register)
   * - shift
     - SS
     - setup
     - 216.1
     - 208.0
     - ``u_tfifo_1.fifo_mem[0][0]`` to ``u_window.u_arbiter.too_old_q[1]``
       under its 1 ns crossing bound, the same as sign-off
   * - shift
     - SS
     - hold
     - 13.4
     - 9.3
     - ``scan_in[11]`` to ``update_point[27][11]``, the same as sign-off
   * - shift
     - FF
     - setup
     - 586.7
     - 578.9
     - ``rst_core_n`` to ``u_control.u_core_access.core_read_hold[4]``, the
       same as sign-off
   * - shift
     - FF
     - hold
     - 2.8
     - 2.9
     - ``scan_in[11]`` to ``update_point[27][11]`` (sign-off:
       ``adc_data[297]`` to ``u_fe_6.cap_word[9]``)

Both sessions pass in every mode and corner, and the hand-off set reads up to
8 ps less slack than sign-off. Most of the difference is in the wires.
Sign-off extracts the layout afresh, while the hand-off SPEF is the router's
own extraction, which gives the nets 60.0 pF in all at SS against 54.2 pF in
sign-off's. The worst setup path at SS has clock arrivals within 1 ps of
sign-off's and a data path 6.9 ps longer in the hand-off set. The reference registers
differ as well. Sign-off picks the register nearest the mean arrival at each
corner in a session of its own, and the hand-off SDC names one register for
both corners. At the worst hold path their arrivals differ by 0.3 ps at SS
and 0.4 ps at FF, so the hold differences also come mostly from the capture
clock and data wires.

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
     - 146.6 / 117.1
     - 58.4 / 90.1
   * - hit link, ready
     - hit_ready
     - setup / hold
     - 0 to 450 on clk_core, from the mean arrival
     - 98.5 / 141.0
     - 39.0 / 95.8
   * - hit link, record
     - hit_data[*], hit_valid
     - clock to output
     - 0 to 450 on clk_core, from the mean arrival
     - 334.8 to 437.0
     - 191.1 to 234.4
   * - AHB-Lite inputs
     - haddr[*], hsize[*], htrans[*], hwdata[*], hsel, hwrite, hready
     - setup / hold
     - 0 to 2500 on hclk, from the mean arrival
     - 559.6 / 41.2
     - 255.6 / 34.3
   * - AHB-Lite outputs
     - hrdata[*], hreadyout, hresp
     - clock to output
     - 0 to 2500 on hclk, from the mean arrival
     - 237.0 to 928.3
     - 128.7 to 452.9
   * - AHB-Lite reset
     - hresetn
     - setup / hold
     - 0 to 2500 on hclk, from the mean arrival
     - 627.3 / 22.2
     - 296.7 / 21.9
   * - scan enable
     - scan_en
     - setup / hold
     - 0 to 400 on clk_core, from the mean arrival
     - none / none
     - none / none
   * - scan inputs
     - scan_in[*]
     - setup / hold
     - 0 to 400 on clk_core, 0 to 2000 on hclk, 0 to 1600 on clk_adc, by the
       clock of each chain, from the mean arrival
     - 83.0 / 169.7
     - 6.9 / 105.9
   * - scan outputs
     - scan_out[*]
     - clock to output
     - as the scan inputs
     - 367.6 to 500.4
     - 204.8 to 275.3
   * - core and ADC resets
     - rst_core_n, rst_adc_n
     - setup / hold
     - max delay 1000 from the port, no hold
     - -94.8 / none
     - -62.2 / none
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
uncertainty, against 146.6 ps setup and 117.1 ps hold at SS. The other
budgets count from the mean arrival at the registers, which must be added
to the budget before it is set against a model figure. The reference
registers receive ``clk_core`` at about 0.21 ns and ``hclk`` at about
0.10 ns at SS (early arrival).

The models are written with the functional SDC, so ``scan_en`` and
``test_mode`` are held at 0 and have no arcs. The timer leaves exceptions
with ``-to`` out of a model, so the crossing bounds are not in it and a model
can be tighter than the block. The reset ports have only their bounded
path to the first synchronizer stage, and the negative setup figure means
that the reset may change after the edge at the pin.
