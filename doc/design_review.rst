Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written, by reviewers who had no part in it. Each finding below was worked
through as a concrete case. The fix is now part of the plan (doc/plan.rst) or
the interface note (doc/interface.rst), and the last column names the bench
run (``test=NAME`` of the top-level testbench, ``reset:NAME`` of the reset
bench), model test or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 8 lanes three windows are live (correlating, updating, next being
       interpolated) with two window buffers, so one channel's reference can
       take in another's pulse, or the interval grows to about 47 cycles.
     - serious
     - The 32 update points are copied into an update register when the
       correlation ends.
     - ``test=learn`` (near-saturated, every event accepted, references read
       back and compared with the model)
   * - R2
     - Prefetch and update both read the reference, 32 reads an event, so the
       read port is full above 10 lanes and AHB can starve.
     - serious
     - The words are read once into a reference store that follows the event,
       and AHB waits at most 32 core cycles on either port.
     - ``test=workload`` (event_interval_cycles, and AHB reference reads
       under saturated traffic held to 24 hclk cycles)
   * - R3
     - A channel's second queued record is granted before the first event's
       cuts are known, so it prefetches a reference that is about to change.
     - moderate
     - A channel is busy from grant until it fails a cut or its write-back
       ends.
     - ``test=flood``
   * - R4
     - A peak on lag 0 or 8 has no neighbour, so the fit is 205 ps wrong or
       clamps silently, and the event can fold in.
     - moderate
     - Fraction 0, edge flag set, never accepted.
     - ``test=edges``
   * - R5
     - A second pulse on a long tail causes no second crossing, so pile-up is
       not flagged.
     - moderate
     - A second rise after the first local maximum sets the flag.
     - ``test=pileup``, model tests
   * - R6
     - A 7-bit age aliases after one ring turn, so a record that waited in a
       full FIFO reads overwritten words as a valid window.
     - serious
     - 16-bit coarse-time age against a Gray-synchronized counter, and a tag
       check on every word; drops are counted.
     - ``test=stall`` (hit_ready low for 2 us)
   * - R7
     - A reset of one domain alone leaves the other end of a toggle crossing
       set, so the next AHB read completes at once with stale data, or a
       reset looks like an apply.
     - serious
     - Both ends of every crossing are cleared by either domain's reset, a
       domain reloads its shadows when it leaves reset, an hclk reset is never
       an apply, and an access to a domain in reset gets ERROR.
     - ``reset:alone``, ``reset:minimum``, ``reset:sweep``
   * - R8
     - Behind a synchronizer the AHB slave is still in reset for two edges
       after hresetn rises, so a write there is lost but answered OKAY.
     - serious
     - The release of hresetn reaches the hclk logic directly from the port
       (its assertion passes one flop, see H4).
     - ``test=registers`` and ``reset:alone`` (a write and read back in the
       first cycle after hresetn rises)
   * - R9
     - An apply that lands while the interpolator works on a window mixes old
       and new taps in one event.
     - moderate
     - Settings are chosen once at grant (see S6).
     - ``test=settings``
   * - R10
     - A disabled channel's clock gate is closed during reset, so its
       registers keep stale contents.
     - moderate
     - The clock gate wrapper opens the clock while its domain is in reset.
     - four-state reset simulation (``make reset-xcheck``, every channel
       disabled)
   * - R11
     - A 350 ps clk_adc tree needs about 190 ps of hold padding on 385 ADC
       inputs.
     - moderate
     - The clk_adc tree stays near 170 ps at SS at the capture registers.
     - sign-off hold at SS and FF, our insertion delay script
   * - R12
     - Front ends in the channels between rings pack to 73% before padding.
     - moderate
     - The front ends sit in a band along the south edge below the ring row.
     - density map of the placed run, floorplan check in CI
   * - R13
     - Free-running macro clocks give about 54 mW in the macros.
     - moderate
     - Every macro clock is gated to its accesses, and the straps are sized
       for the Liberty power plus 1.5 mW a macro.
     - sign-off ir check (an estimate)
   * - R14
     - A -60 ps ring wclk offset at SS is only -25 to -41 ps at FF, short of
       the macro's hold.
     - moderate
     - Every offset has its FF value written down, and the ring wclk offset is
       -100 ps at SS.
     - our skew schedule script at SS and FF, sign-off hold at FF
   * - R15
     - The latency table added overlapping steps.
     - minor
     - The table is a critical path.
     - ``test=latency`` (110 cycle bound)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Each event folded in at its peak lag, found against the reference
       itself, moves the reference by the unresolved fraction (about 1.1 ps
       rms an event at weight 1/64), so after 10,000 events the reference and
       every time stamp have drifted by about 113 ps, and a model written from
       the same plan drifts identically.
     - serious
     - The update points are taken at the pulse's constant-fraction anchor on
       the 250 ps grid, which does not depend on the reference.
     - model test of a long learning run (anchor position stays put),
       ``test=flood`` and ``test=learn`` (RTL equal to the model)
   * - S2
     - An asynchronous reset assertion reaches synchronous-reset registers at
       different times, so a reference write-back can land at a half-cleared
       address and corrupt another channel's words, and a clock gate can
       give a runt pulse.
     - serious
     - Reset assertion is synchronized like its release in every domain.
       In the hclk domain the assertion of ``hresetn`` passes one flop and
       its release comes from the port (see H4).
     - ``reset:writeback`` (48 core resets across one channel's
       write-backs, every other channel's reference read back unchanged),
       four-state reset simulation, ``make hreset-split``
   * - S3
     - After a link stall of 65,556 ADC cycles the 16-bit age and the word tags
       both wrap, so an overwritten window passes both checks.
     - serious
     - Every trigger FIFO head is aged every core cycle, also while the
       engine is stalled or the channel is busy, and is dropped past 116
       ticks.
     - ``test=stall`` (heads age out during a 2 us stall); the 262 us stall
       itself is too long for the bench and is not simulated
   * - S4
     - A queued record of a channel that software has just disabled is
       granted while its reference is being rewritten, and its write-back
       overwrites accepted points.
     - serious
     - A disabled channel is never granted and its queued records are popped
       and counted, and reference writes are accepted only for a disabled
       channel with no event granted.
     - ``test=disable`` (eight rounds of disabling a channel with queued
       records and rewriting its reference; every point reads back as written
       and no hit of the channel follows the apply)
   * - S5
     - A pulse on the decaying tail of an earlier one has one crossing and
       no second rise, so it is not flagged.
     - moderate
     - The flag is also set when a pre-trigger sample lies above the baseline
       by more than the pre-crossing margin, and the local maximum search
       starts at the crossing.
     - ``test=pileup``, model tests
   * - S6
     - Stages that take settings at their own boundaries judge an event
       interpolated with old taps against a new amplitude cut.
     - moderate
     - Settings are chosen at grant from two banks, and the event carries its
       bank bit through every core stage.
     - ``test=settings`` (taps and amplitude cut changed together; each hit
       matches one setting, and the accepted bit shows the cut)

After RTL freeze
----------------

These hazards were found after the RTL freeze, by analysis of the coarse time
crossing, and each was shown by a failing bench run before the RTL was
changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``adc_sync`` clears the coarse time, so its Gray copy changes in many
       bits at once and the core's copy can hold a mix of old and new bits for
       a cycle (seen in simulation as 71, 120, 0 across one sync). Worse, the
       ring address is the coarse time, so a record queued across a sync
       passes the age check in the new time base and reads ring words of the
       new base whose tags equal its own. With syncs 72 words apart and a
       link stall, every channel gave one wrong hit built from baseline noise.
     - serious
     - The core takes its copy of the coarse time only when two successive
       synchronized samples agree. Each sync toggles an epoch bit that every
       trigger record carries, and a record of an earlier epoch is dropped
       and counted at its FIFO head or at the fetch. doc/interface.rst states
       what a hit near a sync carries and which records a sync may drop.
     - ``test=adc_sync`` (ten syncs in mid-traffic at spacings of 64 to 1,416
       words, a link stall across a pair of syncs, and a record held at its
       FIFO head behind a second stall until two words past age 117, which
       must be dropped and never granted), and the same run and
       ``test=workload`` with the synchronizer delay option of the bench
       build

Review of the area recovery
---------------------------

The plan of release 1.1 (clock gates in place of hold multiplexers, the
second-lag path only where the lane count needs it, a new outline) was
reviewed by one reviewer who had no part in it and got only the requirements
and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The plan did not say that a gate opens in reset. A staged threshold
       written to 0x123 sits behind a gate opened only by its write strobe.
       If that gate stayed shut through ``hresetn``, the register would keep
       0x123 and the next apply would send it on, where 1.0 returns the
       default.
     - serious
     - The plan now states the rule: the gate wrapper opens while its reset
       input is high, every gate gets the reset of the registers it feeds,
       gates of registers without reset get none, and a parent gate covers
       its children. Every gate instance of the RTL was read against the
       reset of its registers, and none differs.
     - equivalence against the 1.0 RTL (resets free), and the reset bench
       (``reset:alone``, ``reset:minimum``, ``reset:sweep``,
       ``reset:writeback``)
   * - A2
     - The synthesis estimate times an enable with ideal clocks, so an enable
       that ends at a gate early in the tree looks better than it is.
     - moderate
     - The plan says so. The gating checks are timed with the built trees at
       sign-off.
     - sign-off slack check, gating items, both modes, SS and FF
   * - A3
     - The latency and workload runs check limits, not equality with 1.0, so
       a hit one cycle later would pass them.
     - moderate
     - Cycle-exactness rests on the equivalence check against the 1.0 RTL,
       with gates taken as enables and every input free.
     - ``make equiv-release`` and ``make equiv-release-units``
   * - A4
     - The plan still named the 1.0 freeze and said that the outline absorbs
       later changes, while 1.1 changes both.
     - moderate
     - The 1.1 freeze is declared in the plan and in Parkes-CTU releases,
       and the outline is derived anew from the frozen netlist in the
       floorplan section, with its own goal in the sign-off configuration
       below the locked limit.
     - ``goals`` of the release run, the floorplan check of CI
   * - A5
     - The outline rule did not say how whole rows and sites are rounded, so
       it did not reproduce the 1.0 table (3,004 sites against 3,006).
     - minor
     - The plan states the order (die height first, rows up, then the width
       at 1.25:1, sites up) and scripts/outline.py computes it.
     - scripts/outline.py on the frozen netlist

Review of the 1.2 GHz grade
---------------------------

The plan of the 1.2 GHz grade (the same RTL and layout with ``clk_core`` at
833.3 ps) was reviewed by one reviewer who had no part in it and got only the
requirements, the changed plan and the interface note. The reviewer worked
the write-back against the channel's next event, each reset alone in
mid-pipeline and at the first access after it, an AHB access to the
reference or a counter, a sync in traffic, the minimum reset lengths, the
port and crossing budgets, the schedule and the latency and interval at
both grades. These held, with the key figures: the next event's first
prefetch read comes at least 8 cycles after the last write-back write, a
reference access completes in about 12 hclk cycles at 1.2 GHz (14 at
1.0 GHz) against 24, the core's copy of a new epoch is ready at least 4 ns
before the first record of that epoch, and the latency is 74 cycles
(61.7 ns) by the plan's table. The RTL did not change for the grade, so
each fix is a statement of what the RTL of 1.1 already does, checked
against its source, or a rule for the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The note gave ERROR for core and ADC registers only while the reset is
       asserted, but the hclk side sees the reset state through synchronizers
       for up to about 20 ns (core) and 32 ns (ADC) after the port rises, so
       an access in the first hclk cycle after the reset gets ERROR.
     - moderate
     - The interface note now says that these registers answer ERROR while
       STATUS shows their domain in reset, which lasts up to 4 hclk cycles
       after ``rst_core_n`` rises and up to 7 after ``rst_adc_n`` rises.
     - ``reset:alone`` (an access in the first cycle after each reset), at
       both grades
   * - G2
     - An AHB access waiting on the core or ADC domain when that domain's
       reset is asserted had no stated end, and an acknowledge cleared by the
       reset right after it left could be taken twice.
     - moderate
     - The slave already ends a waiting transfer with ERROR in the cycle its
       copy shows the domain in reset, holds its acknowledge synchronizer in
       reset with the domain, and waits two cycles after an acknowledge
       before it ends with OKAY, so that a reset of that moment ends it with
       ERROR. The note now states this outcome.
     - ``reset:sweep`` (a reference or counter read cut by ``rst_core_n`` at
       each offset must end, and an OKAY must carry the right data), at both
       grades
   * - G3
     - ``hresetn`` right after an APPLY could return the applied registers
       to their defaults while the ADC shadows still load them, so the ADC
       would run the defaults and the core the new values.
     - moderate
     - The applied registers already keep their values for four hclk cycles
       into an ``hresetn``, and the ADC's shadow load is blocked while its
       copy of ``hresetn`` is high, so no domain loads the defaults. An apply
       whose crossing is still busy when ``hresetn`` is asserted can still
       reach one domain and not the other. The note now says so, and that
       software applies again after ``hresetn``.
     - reading of the regfile and ADC shadow RTL; the order inside that
       window is not tested by a bench run
   * - G4
     - The note said APPLY reads 1 until both domains have taken it, so with
       the ADC held in reset a settings write would wait for the whole reset
       and block the AHB fabric.
     - moderate
     - A domain in reset already drops its part of an apply and is reloaded
       when it leaves reset, and does not count as busy. The note now says
       so.
     - ``overlap:held`` (each domain held in reset through an apply), at
       both grades
   * - G5
     - The minimum reset length of 100 ns was also given as 100 clk_core
       cycles, which is 83.3 ns at 1.2 GHz.
     - minor
     - The note gives 100 ns at both grades, 100 clk_core cycles at 1.0 GHz
       and 120 at 1.2 GHz. The reviewer's recomputation needs about 24 ns
       (core), 37 ns (ADC) and 23 ns (``hresetn``).
     - ``reset:minimum``, at both grades
   * - G6
     - At 833.3 ps the hit record leaves 358.3 ps from the clock port after
       the 450 ps output delay and 25 ps of uncertainty, less than the
       350 ps insertion limit with 5% OCV, so the port closes only while the
       tree reaches the output registers early.
     - minor
     - The plan states a ceiling of about 270 ps at SS for the clock at the
       hit output registers, and sign-off's port budget check holds the
       path at both grades.
     - sign-off slack and port items, ``func`` at SS, both grades
   * - G7
     - A second event of a channel that arrives within 43 core cycles of the
       first waits for the first one's write-back and misses 110 cycles, and
       the plan did not say whether that wait is contention.
     - minor
     - The plan now says that the wait for the channel's own write-back is
       contention, as the bound is stated without it.
     - ``test=latency`` (one event a channel at a time)
   * - G8
     - The budgets said that clock cells never take SLVT, while the grade's
       section allows SLVT gates at the register-file clock pins.
     - minor
     - One rule in Budgets, with the register-file gates named as the
       exception.
     - ``make budget-report``

Review of release 1.3
---------------------

The fix of G3 in release 1.3 (plan, Apply and hresetn) was reviewed by one
reviewer who had no part in it and got only the requirements, the changed
plan and the interface note. The reviewer worked ``hresetn`` in each hclk
cycle of an apply's crossing to the core and to the ADC side, the same with
``rst_core_n`` or ``rst_adc_n`` asserted as well, an apply in the first hclk
cycle after ``hresetn``, AHB accesses waiting during the crossing and the
completion, and the minimum reset lengths, and recomputed the bounds at both
grades. These held, with the key figures: the resend after ``hresetn`` ends
within 8 hclk cycles, set by the ADC side, the defaults of a reset of the
whole unit are in place 47 to 52 ns after the three resets, inside the 100 ns
minimum, and every minimum length still clears every copy and handshake. The
first draft of the plan said only that the reload flags take the busy state
in reset, so the reviewer took busy as cleared by the reset (H1), and it gave
no reload to a domain whose own reset ends inside ``hresetn`` (H2). The
bench of the fix found H2 as well, on the first patch.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The reload flags take busy in every reset cycle, and the reset clears
       the toggles and acknowledges, so from the second cycle of ``hresetn``
       nothing would be sent again and the G3 state returns.
     - major
     - Busy includes the reload flag itself, so the flag holds itself through
       the reset. The plan now says so.
     - ``apply:sweep`` at both grades, ``hresetn`` at every offset of the
       crossing
   * - H2
     - A domain whose own reset ends while ``hresetn`` is asserted is never
       reloaded, and keeps its reset values while the other domain runs the
       last apply.
     - major
     - In reset the reload flag also takes 1 while the domain is in reset,
       and holds through the rest of ``hresetn``. The patch and the note
       changed.
     - ``apply:inside``, ``apply:mixed``, at both grades
   * - H3
     - If ``hresetn`` cleared the hclk copies of the other resets, a reset of
       the whole unit would keep the last apply, or ``hresetn`` alone would
       reset the applied registers.
     - moderate
     - The copies are reset only by their own source, as in 1.2. The plan
       now states it.
     - ``apply:domain`` (all three resets give the defaults)
   * - H4
     - The documents promised only a synchronous release of ``hresetn``; an
       assertion near the commit edge could split the applied registers.
     - moderate
     - AHB-Lite lets the fabric assert ``hresetn`` at any time. Its
       assertion enters the hclk reset flop, and the hclk logic follows the
       flop ANDed with the port, so every register sees it at one edge. An
       APPLY write commits one edge after its data phase. The release comes
       from the port and is timed as an AHB input. The plan and the notes
       say so.
     - ``make hreset-split`` (each hclk flop given the assertion at its own
       edge, across an APPLY commit and a reference write launch), sign-off
       ``slack`` (the ``hresetn`` input paths), ``apply:sweep``
   * - H5
     - The plan's Settings paragraph still gave the 1.2 outcome of an hclk
       reset.
     - moderate
     - Rewritten.
     - reading of the plan
   * - H6
     - The domains can differ for the whole of ``hresetn`` while traffic runs.
     - moderate
     - Stated in the plan and note: they may differ until the resend after
       the reset completes.
     - ``apply:sweep`` (the outcome after the reset)
   * - H7
     - APPLY's reset value of 0 conflicts with it reading 1 right after
       ``hresetn``.
     - minor
     - The register table gives the exception.
     - ``apply:sweep`` (APPLY read in each cycle after ``hresetn``)
   * - H8
     - "after its copy of hresetn falls" names the assertion.
     - minor
     - "is released".
     - reading of the note
   * - H9
     - No bound was given while a reference access holds the core's load.
     - minor
     - About 28 hclk cycles, stated.
     - ``overlap:resend`` (an access started 0 to 10 hclk cycles after the
       release; the resend ended within 15 cycles, and no access held the
       load, since the reload leaves first)
   * - H10
     - The rule for the applied registers' reset was open (a delay of four
       cycles or four consecutive cycles).
     - minor
     - Four consecutive hclk cycles with ``hresetn`` asserted and both copies
       high, stated once.
     - ``apply:domain`` (all three resets)
   * - H11
     - The plan resent to the busy part only, the note to both domains, and
       whether a reload restarts the baseline acquisition was not stated.
     - minor
     - Texts aligned on the busy part and the domains in reset; a reload
       that leaves an enable at 1 does not restart acquisition.
     - ``apply:sweep`` (a domain that had taken the apply loads it again)
   * - H12
     - Whether an APPLY write during the resend waits was not stated.
     - minor
     - It waits, as a write to any staged register.
     - ``apply:mixed``
   * - H13
     - The edge at which busy is set relative to the commit was not stated.
     - minor
     - APPLY reads 1 from the first cycle after the APPLY write.
     - ``apply:sweep`` (offset 0 and 1)
   * - H14
     - The outcome of a reference write abandoned by ``hresetn`` was not
       stated.
     - minor
     - It may or may not have been written, and never in part.
     - ``overlap:abandon`` (a write cut at each hclk cycle of its transfer)
   * - H15
     - The plan referred to a section Metal-only ECO that it did not hold.
     - minor
     - Added.
     - reading of the plan

Review of release 1.4
---------------------

The power changes of release 1.4 (plan, Power) were reviewed by one
reviewer who had no part in them and got only the requirements, the plan's
Power section and the interface note. The reviewer worked each changed
enable during and in the first cycle after each reset, scan shift entry and
exit, applies that change one setting, several or none, an apply while a
pulse window is open, back-to-back events at the full rate, ``hit_ready``
low for one cycle and for many and rising as a record arrives, the exposure
of the new gates and the latency bound, and recomputed the breakdown's
figures. These held, with the late ``hit_ready`` keeping its 358 ps at
1.2 GHz through one added AND and the 110-cycle bound unchanged. The first
draft gave the FIFO pointer gates "the reset" without naming which one, and
read as the domain's own reset alone it would leave one end of a FIFO
standing through a reset of the other domain (P1). The RTL opens each gate
on its FIFO side's reset, which holds the other domain's reset copy as for
every crossing, and its registers are those of 1.3 (make
equiv-release-units, run r22).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Read as opened by their own domain's reset alone, the FIFO pointer
       gates keep a channel's write pointer through a core reset, so that
       records which the interface calls lost are granted after it.
     - major (text)
     - Not a fault of the RTL: the gates open on the FIFO's write-side and
       read-side resets, which include the other domain's reset copy. The
       plan's gate table names them.
     - ``ctu_trigger_fifo`` equal to 1.3 register by register (run r22);
       ``reset:alone``, ``reset:sweep``, ``power:reset``
   * - P2
     - "Applied settings" in the front-end enable could be read as the hclk
       registers, which would put an unsynchronized crossing on a gate
       enable.
     - moderate
     - The compare and the load use the clk_adc applied copies, as the
       plan's gate table now says.
     - ``ctu_front_end`` equal to 1.3 register by register (run r22);
       ``power:apply``
   * - P3
     - ``scan_en`` opens the register-file gates, so a shift clocks the
       rings, the reference and the hit FIFO, and the interface said
       nothing of their contents afterwards.
     - moderate
     - As in 1.3, kept so that capture clocks the macros. The interface
       note now states that a shift leaves the memories' contents
       undefined, so the reference must be written again.
     - reading of the interface note
   * - P4
     - The threshold-voltage step could slow clock-tree cells and spend the
       15 ps tolerance of the scheduled offsets.
     - moderate
     - The step never swaps clock buffers, clock gates or cells on clock
       nets (plan, Power); the offsets are measured on the final layout.
     - ``make clock-report`` at both grades (run r23)
   * - P5
     - The new gated branches and the new enable paths had no stated
       latency or slack.
     - moderate
     - They are gated branches like the 1.3 ones, held to the insertion,
       skew and schedule targets, and their enables are timed with the
       gated-clock checks.
     - sign-off's clocks and slack, ``make clock-report`` (run r23)
   * - P6
     - A wrong enable in the 1.4 RTL passes the equivalence of netlist
       and RTL.
     - moderate
     - Each changed module is compared with 1.3: the front end and trigger
       FIFO register by register, the correlator and window fetch at their
       outputs from reset; the hit output differs by design (``hit_data``
       holds) and the register-file wrappers only in macro clock edges
       during a reset.
     - make equiv-release-units (run r22); ``power:hold``, ``reset:*``
   * - P7
     - The draft's gains were placeholders.
     - moderate
     - Filled from sign-off's power check on the same workload and
       settings as the baseline.
     - runs r22 and r23
   * - P8
     - The figures seemed to imply a 20 us workload.
     - minor
     - The plan states the workload (48,063 core cycles, 40.08 us at
       1.2 GHz) and that an access costs two clock edges.
     - reading of the plan
   * - P9
     - A correlator open 51% of cycles seemed to allow fewer events than the
       654 granted.
     - minor
     - Not a fault: 51% of 48,063 cycles at 37 cycles an event is 662
       events.
     - reading of the plan
   * - P10
     - The register-file gain rests on the workload's final reset.
     - minor
     - The plan gives that part on its own (about 0.21 mW at 1.2 GHz).
     - run r22
   * - P11
     - The peak registers were counted as 133 and as 134 flops.
     - minor
     - 32 lag-value flops and 101 peak flops.
     - reading of the plan
   * - P12
     - Whether the fixed register-file figure counts the macros' pins
       again was not stated.
     - minor
     - It is added on top of the Liberty pin energies and leakage, as the
       specification's limits set it.
     - reading of the plan
   * - P13
     - The rejected downsizing quoted repair and hold buffers as one
       figure of the other grade.
     - minor
     - Quoted as the repair buffers' 0.44 mW at 1.2 GHz.
     - reading of the plan
   * - P14
     - HITS was defined as records written into the hit FIFO, which a
       bypassed record never is.
     - minor
     - HITS counts the records that enter the hit output, through the hit
       FIFO or its bypass.
     - reading of the interface note

Review of release 1.5
---------------------

The second power pass of release 1.5 (plan, Power, Second pass) changes the
reference's stored layout and the correlator's slot order. One reviewer who
had no part in it got the requirements, the plan's Power section with the
sections that describe the changed parts, and the interface note. The
reviewer worked a fold while the same channel's next event waits and while
another channel prefetches, AHB point reads and writes during a prefetch and
a write-back (also of the point being updated), each reset in the middle of
a write-back with an access in the first cycle after it, scan shift entry
and exit, back-to-back folding events on one channel and on all eight, the
slot order at 6 to 12 lanes, the AHB wait bounds at both grades, and
recomputed the section's figures. These held: the 37-cycle interval with all
eight channels folding, the latency of 74 cycles (76 through the hit FIFO),
every (point, lag) product once at 8 lanes with the lags in order, and the
reference access within about 18 hclk cycles at 1.0 GHz against the 24 of
the note. The reviewer could not judge the hold and skew of the new gates
from the documents, which did not list them; the plan's gate table of the
second pass now does.

Two of the new benches, written from the interface note by someone other
than the RTL's author, failed and are in the table as B1 and B2. B1 failed
on the RTL of release 1.4 as well, and its fix is in the 1.5 RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P15-1
     - Read as written, a read forced by the 32-cycle rule starts in the
       cycle of its channel's first write-back write, takes the old top, then
       a low word already written and a second low word not yet written, and
       returns neither value.
     - major (text)
     - Not a fault of the RTL: no write-back write is issued in any cycle of
       a read, its first included, and a read of a channel whose write-back
       has written a word waits for the last. The note now says so, and that
       the ports never address one word in one cycle.
     - ``reference:readback`` (reads timed across each of 192 write-backs),
       at both grades; the forced read was run only in a unit-level check of
       the reference, outside the benches
   * - P15-2
     - With 6, 7, 9, 10 or 12 lanes the group order leaves lanes idle in the
       last group, and the interval misses 320 / MAC_LANES (37 cycles at 10
       lanes against 32). The plan also said 11 lanes leave none idle, where
       three groups of 11 hold 33 points.
     - major (text)
     - The unit is built at 8 lanes, where the interval is 37 cycles. The
       plan now states that the group order scales the interval as 9 *
       ceil(32 / MAC_LANES) + 1, that it meets 320 / MAC_LANES only at 8 and
       11 lanes, that lanes past point 31 take a zero reference, and that a
       build at another count needs the lag-major order of 1.4.
     - reading of the plan; the RTL was run at 6 to 12 lanes against the
       1.4 RTL and a model outside the benches, with equal values
   * - P15-3
     - The plan gave the lag sums 28 bits. Thirty-two products of 2^22 reach
       2^27, which a 28-bit signed sum cannot hold.
     - moderate (text)
     - The RTL carries 28 bits between groups (at most 30 products, below
       2^27) and makes the last add in 29 bits. The plan now says so.
     - lock bench ``edges``; operands of +-2048 at 6, 8, 10 and 12 lanes
       in the unit-level comparison
   * - P15-4
     - The plan did not say how a store slot that a fold still uses is
       refilled, so a prefetch at the window start could overwrite tops that
       the fold has not read.
     - moderate (text)
     - The RTL refills a held slot word by word behind the fold's tops
       writes, and the correlator waits per group on the words landed. The
       plan now states the two slots, the refill rule and the wait.
     - ``reference:backtoback`` (all eight channels folding at the full
       rate), ``learn``
   * - P15-5
     - The workload has no fold, so the read saving is a best case and the
       write-back is not run by it. One channel folding back to back runs
       at 89 cycles an event, so two busy channels give 44.5 cycles.
     - moderate
     - The plan states that the saving depends on the fold share (a fold
       still reads 16 words) and that the interval holds with three or more
       busy channels, as in 1.4, where one folding channel took 85 cycles.
       The workload stays the locked one.
     - ``reference:backtoback`` (89 cycles on one channel, 37 on eight)
   * - P15-6
     - Several figures of the section did not add up: the repair buffer
       classes, the register-file total, the workload length and the
       expected gain on the estimate's scale.
     - minor
     - Corrected; the repair classes are now given as overlapping views,
       and the gains are the sign-off runs of r25.
     - reading of the plan
   * - P15-7
     - The note said a point takes 2 to 4 words; no point straddles both a
       tops and a low boundary, so 4 never occurs.
     - minor
     - Two or three words, with the 12 three-word points listed.
     - ``reference:points`` (every point with top and low parts differing
       in every bit)
   * - P15-8
     - Busy ends at a drop, a failed cut or the write-back, so an accepted
       event of a channel with learning off never ends it.
     - minor (text)
     - Busy also ends at the cut decision of an event that does not fold, as
       the RTL does.
     - ``workload``, ``latency``
   * - P15-9
     - After ``rst_core_n`` the host cannot tell which channel's fold was
       cut, since FOLDS is reset too.
     - minor
     - The note says that after a core reset during traffic the references
       of channels with learning on are written again.
     - reading of the note
   * - P15-10
     - The reference write check reads the core's enables, which are 0 from
       a core reset until they reload, so a write to an enabled channel in
       the first cycles after STATUS[0] clears may get OKAY.
     - minor
     - No corruption follows, because the channel is not granted before the
       write ends. Left as it is; the integration note lists it under its
       known limits.
     - not tested by a bench run in release 1.5; run in the access bench
       since (Review of the lane range and the 12-lane derivative)
   * - B1
     - ``overlap``: with both domain resets released on the hclk edge on
       which ``hresetn`` falls, or one or two cycles before it, the copies
       show both domains in reset in one to three cycles of ``hresetn`` and
       the applied settings still return to their defaults. The regfile
       reset them four edges after a single edge with both copies high,
       where the note asks for four consecutive cycles.
     - major
     - The applied registers reset only after four consecutive cycles with
       both copies high. The failing runs on the 1.4 RTL (overlap seeds 1 to
       3 at both grades) are the reason.
     - ``overlap`` at both grades
   * - B2
     - ``reference:resets``, written to the note of 1.4: a core reset that
       cuts a fold's write-back leaves a point with its new low part and
       old top (or part of a low part new), which is neither the old nor the
       new value.
     - moderate
     - A point spans two or three words, and a reset can fall between any
       two writes. The note now states that a cut write-back leaves each
       piece of a point that lies in one word old or new, and the run checks
       that rule. It failed on the 1.5 RTL with the point rule of 1.4.
     - ``reference:resets`` at both grades

Review of the lane range and the 12-lane derivative
---------------------------------------------------

The slot order of release 1.5 met 320 / MAC_LANES only at 8 and 11 lanes
(P15-2). Its successor (plan, Throughput and latency) adds a tail for the
points that a last group would leave to idle lanes, and the derivative
``parkes_ctu_mac12`` builds the same RTL with 12 lanes. The review got only
the requirements, the plan's Throughput and latency section, the plan's
floorplan and spare-cell sections and the clocking note with their parts on
the derivative, and the RTL of the correlator, engine and reference. It
enumerated the slot order from the RTL's formulas at every count from 6 to
12, ran the correlator and the reference store under saturated traffic
with and without folds against a model of the lag sums, and worked the
floorplan, the clock schedule and the scan split from the documents and
scripts. It had no timing, layout or sign-off run, and not the RTL of the
window path, fit or hit output, so the fold arithmetic, the gain's timing
and the records were not part of it.

The slot order was correct at every count (M12-7): each of the 288 products
once, in its lag, the tail's classes, reloads and idle lanes included. Two
findings were major, and both were fixed in the RTL before the derivative's
second layout. The bench that found them is now ``make slot-order``
(tests/benches/ctu_slot_order_tb.sv), which checks every lag sum and holds
the mean interval of its saturated runs to 320 / MAC_LANES.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M12-1
     - Every event folding on eight channels: the fold guard held the next
       event's last slot until the earlier write-back's last write, so
       events ran 33 cycles apart at 10, 11 and 12 lanes, against 32.00,
       29.09 and 26.67. The requirements make folding normal operation.
     - major
     - The guard now holds the last slot only until the earlier fold's
       points have been read (``points_done`` from the reference, 17 cycles
       into its write-back), and an update that arrives during a write-back
       waits in the reference for that one's last write. Both are built
       above 8 lanes only.
     - ``make slot-order``: every event folding gives 31.00, 28.00 and 25.50
       at 10, 11 and 12 lanes (run r28)
   * - M12-2
     - At 12 lanes the tail, then on the last 8 points, needed all six tops
       words, and a fold rewrites word 5 last, so a fold delayed the event
       after next by 6 cycles (27.97 cycles with one event in two folding).
     - major
     - The tail takes the first R points and the groups start at point R, so
       the tail waits only for its own words.
     - ``make slot-order``: 25.00 with one event in two or three folding
       (run r28)
   * - M12-3
     - The plan named the wrong hazard for the fold guard (the points are
       read by 17 cycles into the write-back, and a second write-back
       starting early is the other hazard) and gave the peak 5 cycles after
       the last issue, where it is 6.
     - minor
     - The plan's text and figures now follow the fixed RTL.
     - reading of the plan
   * - M12-4
     - The main bench's workload offers about one event per 27.5 cycles in
       its saturated stretch, so it measures 27.49 cycles at 12 lanes
       against 26.67 and cannot show the unit's interval. The learn case
       offers one event per 49.7 cycles, faster than the 6-lane interval of
       49, and its records age out at 6 lanes.
     - minor
     - The main bench and its cases are locked, so ``make slot-order``
       shows the interval under saturated traffic (25.00 at 12 lanes). The
       bench's figure at 12 lanes stays a miss of the derivative's goal,
       listed in signoff/pending, and the learn case at 6 lanes a listed
       miss of ``make lanes``.
     - ``make lanes``, ``make slot-order`` (run r28)
   * - M12-5
     - The plan sized the derivative's outline from a synthesis of the old
       slot order (48,459 cells, 21,260.2 um2), and the flow from one of the
       new order (50,015 cells, 21,613.8 um2).
     - minor
     - The plan now gives the outline of the frozen netlist (49,811 cells),
       which is the same whole number of rows and sites as the flow's.
     - ``make VARIANT=mac12 outline`` and the floorplan's utilization
       (run r29)
   * - M12-6
     - The clocking note gave the ECO's hold margin as 2 ps, the settings 5.
     - minor
     - The note now gives 5 ps, as the ECO and the threshold-voltage
       recovery use it.
     - reading of the note
   * - M12-7
     - Slot order at 6, 8, 11 and 12 lanes, the tail's classes and reloads,
       idle lanes.
     - note
     - None needed.
     - the review's enumeration; ``make slot-order``
   * - M12-8
     - Lag sums: the smallest gap between a write and the next read of a lag
       is 3 slots against the 2 needed; carried sums hold at most 26
       products in 28 bits, the final add 29 bits.
     - note
     - None needed.
     - the review's enumeration
   * - M12-9
     - Latency at each count: 86, 80, 74, 71, 68, 65 and 62 cycles on the
       critical path from 6 to 12 lanes, under 110. A fold guard wait adds
       up to 8 at 12 lanes.
     - note
     - None needed.
     - ``make lanes`` (84.4 to 60.4 cycles, run r28)
   * - M12-10
     - Back-to-back events on one channel and on eight; the two window
       buffer slots keep the 25-cycle interval for window paths up to 23
       cycles.
     - note
     - None needed.
     - ``make slot-order``
   * - M12-11
     - The window mux and reference operands grow at 12 lanes (a lane takes
       8 window points, point 31 feeds 9 lanes), and the first layout had
       less placed slack on the reference's read-modify-write paths.
     - note
     - Read in the derivative's layout run.
     - placed timing and sign-off's slack (run r29)
   * - M12-12
     - Hold at FF on the ring write side: the worst ring keeps +35.0 ps
       before skew; the FF spread of the ring offsets is larger than in
       release 1.5, and the ``rclk`` and ``u_reference`` offsets have
       positive hold before the tree.
     - note
     - The offsets stay as set; their reason is the skew after the tree.
       The clocking note gives the derivative's FF figures of run r29.
     - our clock report and sign-off's hold (run r29)
   * - M12-13
     - The stitch's share of 16 chains by flop count keeps the ports' 11, 4
       and 1 only while clk_core has 7,886 to 9,383 flops; release 1.5 has
       7,899, 13 above the lower edge.
     - note
     - Left as it is: the stitch stops if the share moves, so a change
       cannot cross the port map unseen. The derivative lies inside.
     - the scan shift simulation of run r29
   * - M12-14
     - The clocking note gave the repeater threshold as 90 ps, the flow 75.
     - note
     - The note now gives 75 ps.
     - reading of the note

Three items that release 1.5 left open were run in benches:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P15-1
     - A read forced by the 32-cycle rule against a write-back: the access
       bench sweeps a read of the folding channel and of a disabled channel
       across a fold with a prefetch just before and a refill just after.
       Reads reached the rule (6 at 1.0 GHz, 2 at 1.2 GHz), each returned a
       whole old or new point, and every access ended within the note's
       bound. From the ports a forced read never met a pending write-back
       write: the longest demand on the port that ends in write-back writes
       is 32 cycles, 6 prefetch reads and the 26-cycle write-back.
     - major (text)
     - None in the RTL. The case as written stays covered by the unit-level
       check of release 1.5 only.
     - ``access: forced`` at both grades
   * - P15-10
     - The access bench writes to an enabled channel's reference in the
       first hclk cycles after a core reset, alone or inside ``hresetn``,
       after a read or an APPLY write (954 writes a run): every write gets
       ERROR. With the synchronizer delay model of the sync-jitter bench,
       1 to 4 writes a run that directly follow an APPLY write get OKAY and
       are written, because the reload of the core's enables then crosses
       one cycle after the write.
     - minor
     - The interface note now states that exception. The RTL is not
       changed, since the 8-lane unit's RTL stays that of its released
       layout; refusing a reference write while the core's enables are not
       yet valid is one term in the core access, listed for the next layout
       of the 8-lane unit.
     - ``access: firstwrite`` at both grades; the jitter variant was run by
       hand and fails as described, so it is not in the configuration
   * - mutants
     - Two survivors of release 1.5: the inverted clock of a read-data
       nibble gate of the reference (mutant 13) and the enable of lag 2's
       running-sum gate with ``a_valid && !a_last`` stuck at 1 (mutant 4).
       Mutant 13 reloads the nibble between a read's last part and its
       capture when ``scan_en`` pulses across a falling edge. Mutant 4 only
       adds a load in the last group's lag-2 slot, whose sum the next
       event's first group overwrites without reading, so no output changes.
       Sign-off's prover leaves it undecided because it cuts the gate.
     - minor
     - The access bench's ``glitch`` run pulses ``scan_en`` across falling
       ``clk_core`` edges during reference reads and catches mutant 13. No
       test for mutant 4: assertions in the RTL and benches of a single
       module are not run against sign-off's mutated copy, and no port
       shows it. The third survivor of the first draw, 29 (the gain slot's
       toggle), keeps computing both slots' gains in another order, and we
       found no port-visible effect at 8 lanes. The reference's changed text
       has since moved the draw: in it mutant 13 is caught, 4 survives, and
       29 is another mutant, caught, so the figure is 29 of 30. In control
       logic a new survivor (99, the write-back's start condition of
       ``write_started`` inverted) leaves 17 of 20.
     - sign-off's mutants at 1.2 GHz (run r28)
