Parkes-CTU releases
===================

A release of Parkes-CTU is one commit that holds the RTL, the flow settings,
the hand-off views and the recorded sign-off figures of its layout. Its
release run starts from a clean checkout of that commit. ``make signoff``
rebuilds all stages and runs the sign-off command and our checks at each
grade, and ``signoff run CONFIG --release`` then compares the layout with the
locked limits, the goals and the recorded figures. The figures of the latest
release are in the targets table of the README, and those of earlier
releases are given below.

Release 1.0
-----------

Release 1.0 is commit 5db6e37, and run record r09 is its release run. It is
the first layout of the block, closed at 1.0 GHz on a die of 164.484 x
131.490 um (21,628 um2). Its RTL was frozen at commit e8dfb57. On that clean
checkout ``make signoff`` gave SIGNOFF PASS with our checks passing, and the
release run gave SIGNOFF PASS with 30 checks passed. The goals read 21,628
um2 (at most 21,650) and 296 lane-cycles (at most 320). Setup was +37.3 ps
and hold +6.2 ps at worst over both modes and all three corners. Run record
r13 sets the figures of 1.0 beside those of 1.1.

Clean checkouts of 1.0 have been rebuilt twice with the installed tools. In
run record r13 the rebuild gave SIGNOFF PASS (30 passed) with the final DEF
of run record r09. In run record r16 it gave the same DEF, and 29 checks
passed. The lock check failed there and nothing else did, because the
checkout predates the locked limits file of the 1.2 GHz grade and the check
reads that file as missing. Nothing was changed in the checkout to pass it.

Release 1.1
-----------

Release 1.1 is commit 9a92a41, and run record r13 is its release run. It
keeps the outputs of release 1.0 bit-exact and cycle-exact in a smaller
outline, with clock gates in place of hold multiplexers (Parkes-CTU plan,
section Area recovery). Its RTL is frozen at commit 172cec5. On a clean
checkout of commit 333e8d4, ``make signoff`` failed only the record check,
because the recorded figures were still those of 1.0. They were recorded
from that layout and committed as 9a92a41, which changes no input of any
stage. On that commit ``make signoff`` and the release run both gave SIGNOFF
PASS (30 passed), with the goals at 20,562 um2 and 296 lane-cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 at 1.0 GHz (run record r13)
   * - setup and hold, worst mode and corner
     - +29.5 ps and +7.0 ps
   * - event interval times MAC lanes
     - 296
   * - trigger-to-hit latency
     - 72.4 cycles
   * - cells after synthesis
     - 44,378
   * - die area
     - 20,562 um2
   * - insertion delay, ``clk_core`` and ``clk_adc`` at SS
     - 268 ps and 233 ps
   * - skew, ``clk_core``, ``clk_adc`` and ``hclk`` at SS
     - 40, 26 and 25 ps
   * - scheduled offsets at SS
     - -59.8 to -86.6 ps, worst error 10.1 ps
   * - clock slew, worst pin of the trees
     - 78.7 ps against 100 ps
   * - hold buffers, SLVT cells
     - 2.89%, 9.70%
   * - routing layers, port budgets
     - met
   * - static IR drop, worst rail (estimate)
     - 0.21% on VSS
   * - power at TT, bench workload (estimate)
     - 26.99 mW
   * - line and branch coverage, top-level bench
     - 98.8% and 97.6%
   * - mutants, all and control
     - 29 of 30, 17 of 20

Three items of release 1.1 stay open in the pending list:

- The goal of 20,200 um2 asked for 10% less standard-cell area than 1.0.
  Three attempts reached 8,280.8 um2 at scan size, 8.1% below 1.0, limited
  by the flops of the reference stores and counters, and the die stands at
  20,562 um2 (run record r11).
- The pins whose order the placer chooses (``rst_adc_n`` and ``adc_sync``
  beside ``clk_adc``, and the west and east groups) came out in another
  order than in 1.0, and the scan chains were given to the scan ports by
  place, which moved chains 2, 5 and 6 to other clocks. A layout with these
  pins in the 1.0 order left the ring read clocks of the east and west pairs
  up to 18 ps late against the 15 ps tolerance, and the release keeps the
  placer's order (run record r13).
- Against the 1.0 RTL, ``make equiv-release-units`` found the changed
  modules equivalent except ``ctu_engine``, which ended inconclusive. Packing
  the slot arrays renamed their flops, and the checker then paired the
  registers by name wrongly. Before the packing, at commit 2955f1b, the
  module was equivalent from reset, and the bench gives the 1.0 interval,
  latency and records (run record r13).

Hold buffers rose from 1.39% of the cell area in 1.0 to 2.89%, most of them
from the 2 ps margin of the layout's hold ECO (run record r13).

A clean checkout of 1.1 rebuilt its layout in run record r16 with the DEF of
its release run, and, as with 1.0, only the lock check failed.

Release 1.2
-----------

Release 1.2 is commit e7bd4b8, and run record r16 is its release run. It is
the grade of 1.2 GHz on the outline, pins and RTL of release 1.1 (Parkes-CTU
plan, section Speed grade of 1.2 GHz). Its RTL is that of 1.1, frozen at
commit 172cec5. No RTL file changed for the grade, and ``make
equiv-release-units`` finds every module equal to the 1.1 source. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test. Synthesis against the 833.3 ps clock and the layout's repair at that
period closed all path classes that failed on the 1.1 layout (run record
r14).

On the clean checkout ``make signoff`` rebuilt all stages and gave SIGNOFF
PASS (30 passed) for both configurations, with our checks passing at both
grades. ``signoff run CONFIG --release`` then gave SIGNOFF PASS for both,
with the goals at 296 lane-cycles and 20,562 um2.

.. list-table::
   :header-rows: 1

   * - figure (run record r15)
     - 1.2 at 1.2 GHz
     - 1.2 at 1.0 GHz
   * - setup at SS and hold at FF, worst
     - +41.0 ps and +8.5 ps
     - +202.7 ps and +8.5 ps
   * - event interval times MAC lanes
     - 296
     - 296
   * - trigger-to-hit latency
     - 73.0 cycles
     - 72.4 cycles
   * - cells after synthesis, die area
     - 45,127, 20,562 um2
     - the same layout
   * - insertion delay, ``clk_core`` and ``clk_adc`` at SS
     - 283 ps and 220 ps
     - the same trees
   * - skew, ``clk_core``, ``clk_adc`` and ``hclk`` at SS
     - 51, 23 and 15 ps
     - the same trees
   * - worst schedule error at SS
     - 6.7 ps
     - the same trees
   * - clock slew, worst pin of the trees
     - 72.0 ps against 83.3 ps
     - against 100 ps
   * - hold buffers, SLVT cells
     - 2.60%, 14.56%
     - the same layout
   * - routing layers, port budgets
     - met
     - met
   * - static IR drop, worst rail (estimate)
     - 0.280%
     - 0.233%
   * - power at TT, bench workload (estimate)
     - 31.37 mW
     - 27.14 mW
   * - line and branch coverage, top-level bench
     - 98.8% and 97.6%
     - 98.8% and 97.6%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The DRC check of sign-off reads 45 of the die's 221 windows in each run. With
the default draw and 21 seeds, 214 windows were checked, and none had a
marker outside the rules that stock blocks break too. The seven windows left
lie mostly under the register files, and no draw picked them (run record
r16).

Release 1.2 keeps the pins of 1.1, and the pin order item of 1.1 stands. A
clean checkout of 1.2 rebuilt its release DEF in run record r20 and gave
SIGNOFF PASS (30 passed) for both configurations, with our checks passing.

Release 1.3
-----------

Release 1.3 is commit 159a5c1, and run record r20 is its release run. It
keeps the outline, pins, LEF, ports and function of release 1.2 except for
one change. It fixes review finding G3, an apply cut by ``hresetn`` that
could reach one domain and not the other (Parkes-CTU interface, Apply and
hresetn, and Design review, section Review of release 1.3).

The release was built in two steps:

- The base is the RTL of 1.2 with 63 spare groups in the layout (Parkes-CTU
  plan, section Spare cells). It is commit 6c5ef82, and a clean checkout of
  it gave SIGNOFF PASS (30 passed) at both grades (run record r17).
- The fix was a patch in eco/ (``g3_apply_reset.patch``) that make applied
  to a copy of rtl/, so rtl/ stayed the RTL of the base. The layout takes
  it as a metal-only ECO on the base's routed database. It uses 11 spare
  gates and routes 29 nets again. No cell is added, removed, moved or
  resized, and only the masks M2 to M6 and V1 to V5 change (Parkes-CTU
  plan, section Metal-only ECO, and run record r19).

The apply bench failed on the RTL of 1.2 and passes on that of 1.3 at both
grades (run record r18). Both sign-off configurations compare the ECO with
the rebuilt base in a ``[frozen]`` section. The RTL of 1.3, rtl/ with the
patch, is frozen at the release commit, and ``make equiv-release-units``
finds all modules but ``ctu_regfile`` equal to the 1.2 source.

On the clean checkout of run record r20, ``make signoff`` rebuilt the base
and the ECO to the recorded DEFs and gave SIGNOFF PASS (31 passed,
``frozen`` included) for both configurations, with our checks passing at both
grades. ``signoff run CONFIG --release`` then gave SIGNOFF PASS for both.

The figures of 1.3, from run record r20:

+------------------------+----------------------------+----------------------+----------------------+
| target                 | limit                      | 1.3 (run record r20)                        |
|                        |                            +----------------------+----------------------+
|                        |                            | 1.2 GHz              | 1.0 GHz              |
+========================+============================+======================+======================+
| core clock, both       | 833.3 ps at 1.2 GHz,       | setup +42.8 ps, hold | setup +204.5 ps,     |
| modes, SS and FF       | 1,000 ps at 1.0 GHz        | +7.5 ps at worst     | hold +7.5 ps at      |
|                        |                            |                      | worst                |
+------------------------+----------------------------+----------------------+----------------------+
| event interval times   | at most 320                | 37 x 8 = 296 (bench workload)               |
| MAC lanes              |                            |                                             |
+------------------------+----------------------------+----------------------+----------------------+
| trigger-to-hit         | at most 110 core cycles    | 73.0 cycles, 60.8 ns | 72.4 cycles, 72.4 ns |
| latency, no contention |                            | (bench latency run)  |                      |
+------------------------+----------------------------+----------------------+----------------------+
| cells                  | about 48,000 (the          | 45,127 after synthesis of the base, and 63  |
|                        | requirements' estimate)    | spare groups (882 cells)                    |
+------------------------+----------------------------+----------------------+----------------------+
| die area               | 20,562 um2 at 1.2 GHz      | 160.326 x 128.250 um = 20,562 um2, with the |
|                        | (the 1.1 outline),         | outline and all 577 pins of the 1.1 LEF     |
|                        | 21,650 um2 at 1.0 GHz      |                                             |
+------------------------+----------------------------+----------------------+----------------------+
| insertion delay,       | at most 350 ps             | 281 ps and 217 ps at SS                     |
| clk_core and clk_adc   |                            |                                             |
+------------------------+----------------------------+----------------------+----------------------+
| skew within each       | at most 80 ps              | 48, 26 and 22 ps at SS                      |
| domain (clk_core,      |                            |                                             |
| clk_adc, hclk)         |                            |                                             |
+------------------------+----------------------------+----------------------+----------------------+
| scheduled offsets      | at most 120 ps,            | worst error 9.9 ps (``u_hit_fifo`` read     |
|                        | within 15 ps of target at  | clock)                                      |
|                        | SS                         |                                             |
+------------------------+----------------------------+----------------------+----------------------+
| clock slew, every pin  | a tenth of the core        | 76.9 ps at SS, 71.1 ps at FF                |
| of the trees           | period, 83.3 ps at 1.2 GHz |                                             |
|                        | and 100 ps at 1.0 GHz      |                                             |
+------------------------+----------------------------+----------------------+----------------------+
| hold buffers           | under 8% of standard-cell  | 3.01%                                       |
|                        | area                       |                                             |
+------------------------+----------------------------+----------------------+----------------------+
| SLVT cells             | at most 32%                | 17.27%                                      |
+------------------------+----------------------------+----------------------+----------------------+
| routing layers         | signals on M1 to M7        | met (sign-off routing check)                |
+------------------------+----------------------------+----------------------+----------------------+
| static IR drop, worst  | within 3% a rail           | 0.233% on VSS        | 0.194% on VSS        |
| rail (estimate)        |                            |                      |                      |
+------------------------+----------------------------+----------------------+----------------------+
| power at 1.2 GHz, TT,  | 29.33 mW, the goal of      | 31.34 mW             |                      |
| bench workload         | release 1.4                |                      |                      |
| (estimate)             |                            |                      |                      |
+------------------------+----------------------------+----------------------+----------------------+
| power at 1.0 GHz, TT,  | 25.30 mW, the goal of      |                      | 27.12 mW             |
| bench workload         | release 1.4                |                      |                      |
| (estimate)             |                            |                      |                      |
+------------------------+----------------------------+----------------------+----------------------+
| port budgets,          | the specification's limits | met (sign-off sdc, constrained and slack    |
| uncertainty, OCV       | of each grade              | checks)                                     |
+------------------------+----------------------------+----------------------+----------------------+
| line and branch        | 90% each                   | 98.8% and 97.6% from the top-level bench    |
| coverage               |                            | alone, 99.1% and 98.0% with the reset,      |
|                        |                            | synchronizer-delay and apply benches        |
+------------------------+----------------------------+----------------------+----------------------+
| mutants killed by the  | 85% of all mutants, 70% of | 29 of 30 and 17 of 20, with the four        |
| top-level bench        | those in control logic     | survivors of release 1.2                    |
+------------------------+----------------------------+----------------------+----------------------+

Against 1.2 the cell area rose by 2.3%, from the 88 um2 of the spares and from the
repair of a placement that the spares moved, which also raised SLVT cells
from 14.56% to 17.27% and hold buffers from 2.60% to 3.01% (run record r17).

Integration receives the committed views (the LEF, the Liberty models at SS
and FF, and the SDC of each mode at each grade) and the GDS, netlist and
SPEF that ``make views`` writes from a clean checkout. Parkes-CTU
integration lists them in section Hand-off views and gives the changes
against 1.2 in section Changes in release 1.3. The skew schedule with its
achieved latencies is in Parkes-CTU clock trees and skew schedule.

Each sign-off run of 1.3 checked its default draw of 45 DRC windows and
found no marker outside the rules that stock blocks break too. Seven of
them, mostly under the register files, were drawn by no seed of 1 to 98 on
the 1.2 layout (run record r20). After the release, seeds 6, 20 and 16 were
run to the end on the 1.3 layout, so that every window that the ECO's 29
nets touch has been checked, with no marker outside the stock rules; with
the default draw they checked 126 of the 221 windows (run record r22).

After the release, the fix was folded into rtl/ctu_regfile.sv. rtl/ now
holds the RTL of 1.3, and eco/ holds no patch.

Release 1.4
-----------

Release 1.4 is commit 82747f2, and run record r23 is its release run. It is
a new layout of the function of release 1.3 in the same outline, with the
LEF of 1.3 byte for byte, the same ports, register map, record formats,
eight MAC lanes, ten register files, three clocks and two modes. Its RTL is
that of 1.3, with the fix of G3 folded into rtl/, plus clock gates and load
conditions that lower the power (Parkes-CTU plan, section Power, and run
record r22). The one change seen at the ports is that ``hit_data`` holds
the last record while ``hit_valid`` is low. The RTL of 1.4, rtl/ with no
patch in eco/, is frozen at the release commit.

The power goals of 1.4, 15% less controlled power than 1.3 at each grade,
were missed: 29.97 mW at 1.2 GHz against 29.33 mW, and 25.95 mW at 1.0 GHz
against 25.30 mW, for 10.3% and 9.7% less controlled power. They stand on
the pending list under the rule of three attempts (RTL gating, clock-tree
clusters, threshold-voltage recovery), so sign-off gives SIGNOFF OPEN and
the release is not signed off. The breakdown of 1.3 (run record r21) shows
what the function fixes: the ring writes, the reference prefetch and the
register files' leakage take 5.7 mW at 1.2 GHz.

On the clean checkout of run record r23, ``make signoff`` gave SIGNOFF
OPEN for both configurations (29 passed, the power goals open) and our
checks passed at both grades; ``signoff run CONFIG --release`` gave SIGNOFF
FAIL for both on the goals alone. Figures of 1.4 are in the README,
section Targets and results, and in run record r23. The LEF is that of 1.3
byte for byte, the views were rebuilt and are held by ``[[rebuilt]]``,
and 182 of the 221 DRC windows were checked by sign-off's own draws, with
no marker outside the stock rules (the 39 left are named in run record
r23). Release 1.3 was rebuilt from a clean checkout of its commit to the
same DEFs.

The spare cells of 1.3's plan are placed again (63 groups, 819 spares, all
free; runs/r23_spare_report.txt and doc/spares.png). The metal-only ECO
stage ran with no patch and gave a layout equal to the base, with no spare
used and no mask changed.

The power changes were reviewed by one reviewer from the requirements, the
plan's Power section and the interface note (Design review, section Review
of release 1.4). ``make equiv-release-units`` against 1.3 finds the front
end and trigger FIFO equal register by register and the correlator and
window fetch equal at their outputs from reset; the hit output differs by
design, and the register-file wrappers and the top differ in the macros'
clock edges during resets (run record r22). The power bench
(tests/benches/parkes_ctu_power_tb.sv) runs beside the other benches at
both grades.

Release 1.5
-----------

Release 1.5 is commit 2c0f4aa, and run record r26 is its release run. It is
the second power pass of the layout (Parkes-CTU plan, section Power,
subsection Second pass), a drop-in for release 1.4: the same outline and
LEF byte for byte, ports, register map, record formats, eight MAC lanes,
ten register files, three clocks and two modes, each scan port on its 1.1
clock. The reference stores the 12-bit tops of each channel's points apart
from their low parts, so that the correlation reads 6 words an event in
place of 16, and the correlator issues its products by reference group,
with the reference operand held for nine lags and a lane shift register in
place of the point ring. The regfile now returns the applied settings to
their defaults only after four consecutive ``hresetn`` cycles with both
domains in reset, a fault of 1.4 that the overlap bench found (Design
review, B1). What the ports see is that of 1.4, except that a point access
takes two or three memory words, a read may wait 16 core cycles more for a
write-back of its channel, and a write-back or AHB write cut by a core
reset can leave a point with pieces old and new (Parkes-CTU interface,
Reference port and Resets). The RTL of 1.5, rtl/ with no patch in eco/, is
frozen at the release commit.

On the clean checkout of run record r26, ``make signoff`` gave SIGNOFF
PASS for both configurations (30 passed) and our checks passed at both
grades, and ``signoff run CONFIG --release``, run after it for each
configuration in turn, gave SIGNOFF PASS for both. Release 1.5 is signed
off. The power goals of 1.4 are met: 28.23 mW at 1.2 GHz and 24.51 mW at
1.0 GHz, 23.3% and 21.5% less controlled power than 1.3. Figures of 1.5
are in the README, section Targets and results, and in run record r26.
The views were rebuilt and are held by ``[[rebuilt]]``. Run record r26 counts the DRC windows that sign-off's own draws checked on this layout. Release
1.4 was rebuilt from a clean checkout of its commit to the same DEF.

The spare cells keep the set of 1.4 (63 groups, 819 spares, all free;
runs/r26_spare_report.txt and doc/spares.png), placed with the new logic.
The ECO stage ran with no patch and gave a layout equal to the base, with
no spare used and no mask changed.

The second pass was reviewed by one reviewer from the requirements, the
plan's Power section and the interface note (Design review, section Review
of release 1.5). ``make equiv-release-units RELEASE_COMMIT=82747f2`` finds
the 28 modules that 1.5 leaves alone to be the text of 1.4; the reference,
the correlator and the regfile differ by design and are covered by the
benches (run record r25). Two new benches, the reference bench
(tests/benches/parkes_ctu_reference_tb.sv) and the overlap bench
(tests/benches/parkes_ctu_overlap_tb.sv), run beside the others at both
grades.

After release 1.5
-----------------

The work after 1.5 is not a release. From commit c757b23 the lane count is
set per configuration by the define ``CTU_MAC_LANES``, and the correlator's
slot order meets 320 / MAC_LANES at every count from 6 to 12 (run record
r28). At 8 lanes the synthesized netlist and the placement were still those
of 1.5. The derivative ``parkes_ctu_mac12`` went through a first full pass
at 1.0 GHz (run record r29).

From commit edb847a ``hresetn`` may be asserted asynchronously: its
assertion enters the hclk reset flop, and an APPLY write commits one edge
after its data phase. That changes the 8-lane RTL, so the 8-lane unit has a
new layout at both grades in the 1.1 outline with the pins of the 1.1 LEF,
and the derivative a new layout in its own outline (run record r30). The
committed views are those of the new 8-lane layout. Release 1.5 stays the
released product, and its views and figures stand at its commit.
Closing the derivative and releasing both units is the next release's
work.
