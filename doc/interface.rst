Parkes-CTU interface
====================

This note gives what is seen at the ports and registers of ``parkes_ctu``.
The processing behind them is in the plan (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - function
   * - ``clk_adc``
     - 1
     - in
     -
     - south
     - ADC word clock, 250 MHz
   * - ``rst_adc_n``
     - 1
     - in
     - async
     - south
     - ADC domain reset, active low
   * - ``adc_data``
     - 384
     - in
     - clk_adc
     - south
     - channel c in bits 48c+47..48c, sample 0 (earliest) in the low 12 bits
   * - ``adc_sync``
     - 1
     - in
     - clk_adc
     - south
     - the word presented with it has coarse time 0
   * - ``hit_data``
     - 64
     - out
     - clk_core
     - north
     - hit record
   * - ``hit_valid``
     - 1
     - out
     - clk_core
     - north
     - hit record valid
   * - ``hit_ready``
     - 1
     - in
     - clk_core
     - north
     - the sorter takes the record in a cycle with valid and ready
   * - ``hclk``
     - 1
     - in
     -
     - east
     - AHB clock, 200 MHz
   * - ``hresetn``
     - 1
     - in
     - hclk
     - east
     - AHB reset, active low, asserted at any time, released synchronously to
       hclk, then held high at least until the next rising edge of hclk
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - 
     - in
     - hclk
     - east
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     -
     - out
     - hclk
     - east
     - AHB-Lite slave outputs
   * - ``clk_core``
     - 1
     - in
     -
     - west
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - 1
     - in
     - async
     - west
     - core domain reset, active low
   * - ``scan_en``
     - 1
     - in
     - any
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - 1
     - in
     - static
     - west
     - reset synchronizers bypassed to the reset ports
   * - ``scan_in``
     - 16
     - in
     - shift
     - west
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - shift
     - west
     - scan chain outputs, low in the RTL until the chains are stitched. Each
       chain ends on a flop that reset clears, so ``scan_out`` is known from
       reset on.

Resets
------

Each reset must be held asserted for at least 100 ns while all three clocks
run: 25 clk_adc and 20 hclk cycles, and 100 clk_core cycles at 1.0 GHz or
120 at 1.2 GHz. ``rst_core_n`` and ``rst_adc_n`` each reach their
domain's logic at the third edge after they change, in both directions,
since assertion is synchronized as well as release. After ``rst_adc_n``
rises the ADC shadows, channel enables included, reload from the applied registers
within 12 words of the reset reaching the logic. From the word in which a
channel's enable takes effect (after that reload, or after an apply that
enables it) its front end acquires the baseline for 64 words and detects no
crossing in them. That covers the three-flop
synchronizer of its own domain, the two-flop copies in the other domains, and
the clearing of both ends of every crossing. In the shift mode, with all
clocks at 10 ns, the minimum is 250 ns.

``scan_en`` opens every clock gate, those of the register files included,
so a scan shift leaves the contents of the rings, the reference and the hit
FIFO undefined. Each gate passes the enable that it holds at its clock's
rising edge, so a pulse on ``scan_en`` that ends before the next rising edge
of every clock opens none. After a shift the unit needs a reset of each domain, and
the reference points must be written again over AHB.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_adc_n``
     - Front ends, coarse time counter and ADC shadows return to reset values;
       every trigger FIFO is emptied at both ends; queued records are lost
       without being counted. Events already granted in the core complete. The
       ADC shadows reload from the applied registers when the reset ends. AHB
       accesses to ADC-domain registers (overflow counters) get ERROR while
       STATUS[1] shows the ADC domain in reset, which lasts up to 7 hclk
       cycles after ``rst_adc_n`` rises.
   * - ``rst_core_n``
     - The engine, hit FIFO, output register, core shadows and counters return
       to reset values; events in flight and hit records not yet taken are
       lost; ``hit_valid`` is 0 from the fourth core edge after ``rst_core_n``
       falls (the assertion passes the three-flop synchronizer); trigger
       FIFOs are emptied at both ends. The reference memory keeps its
       contents, except a write-back that the reset cuts short, which leaves
       that channel's words partly updated, and an AHB reference write that
       it cuts short, which can leave that point partly written. A point
       then holds, in each memory word that it spans (see Reference port),
       the bits from before or from after the write. FOLDS returns to 0
       and cannot show which fold was cut, so after a core reset during
       traffic software writes again the reference of every channel with
       learning on. AHB
       accesses to core-domain registers (counters, reference) get ERROR
       while STATUS[0] shows the core domain in reset, which lasts up to 4
       hclk cycles after ``rst_core_n`` rises.
   * - ``hresetn``
     - The staged settings return to their defaults. The applied settings
       keep their values, and so do the ADC and core shadows, so both domains
       go on with the last apply written before the reset. An apply whose
       crossing is still busy when ``hresetn`` is asserted completes after it
       (see Apply and hresetn). An AHB transfer in progress is abandoned and
       its crossing handshake is cleared at both ends. Traffic through the
       engine goes on.

The applied settings return to their defaults only in a reset of the whole
unit: after four consecutive hclk cycles in which ``hresetn`` is asserted and
the hclk copies of the other two resets are set (a STATUS read returns the
copies of the cycle after its address phase). ``hresetn`` reaches the hclk
logic at the second hclk edge after it falls and at the first edge after it
rises. All three resets
asserted together for the minimum length therefore give the defaults in every
domain. After a reset of one domain alone, that domain reloads the applied
settings, which then equal the other domain's.

No port accepts a transfer while the logic behind it is in reset: a record
offered on ``hit_data`` is withdrawn, ADC words are not written, and AHB
transfers are not taken before ``hresetn`` rises. The first AHB transfer may
start in the first hclk cycle after ``hresetn`` rises.

Hit record
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 25:0
     - time, LSB 3.90625 ps (bits 25:10 coarse, 4 ns; bits 9:0 fine)
   * - 37:26
     - amplitude A, signed
   * - 53:38
     - correlation peak ``C[L*] >>> 13``, saturated to 16 bits signed
   * - 57:54
     - peak lag L*
   * - 60:58
     - channel
   * - 61
     - accepted: the event passed the amplitude, pile-up, edge and anchor cuts,
       so it folds into the reference if learning is enabled for its channel
   * - 62
     - pile-up flag
   * - 63
     - edge flag: peak on lag 0 or 8, fraction 0

Records of one channel leave in the order of their triggers. Records of
different channels leave in grant order. A record is held on ``hit_data``
with ``hit_valid`` until ``hit_ready`` takes it. While ``hit_valid`` is low,
``hit_data`` keeps the last record that left (0 after a core reset), so the
link's wires do not toggle between records.

Trigger record (internal)
-------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - coarse time of the window's first word (its ring address is bits 6:0)
   * - 17:16
     - offset of ``x[0]`` in that word
   * - 29:18
     - baseline B at the crossing
   * - 30
     - pile-up flag
   * - 31
     - sync epoch of the window's first word

The record enters the trigger FIFO at most 3 clk_adc cycles after the edge
that captures, at the pins, the word holding ``s[n + 8]``. It arrives in the
core domain at most 3 core cycles after that. The trigger-to-hit latency
(at most 110 core cycles without contention) counts from that arrival.

Registers
---------

AHB takes word accesses only (``hsize`` = 2); other sizes and unmapped
addresses get ERROR. Settings registers are in the hclk domain and answer with
no wait state. Counters and the reference are in other domains and answer
after a request and acknowledge handshake, with wait states. An access to a
register of a domain that is in reset gets ERROR at once. An access that is
waiting on a domain when that domain's reset shows through its copy ends
with ERROR, and one whose acknowledge came at least two hclk cycles before
ends with OKAY and its data. While the core
domain runs, an access to a counter or the reference completes within 24 hclk
cycles of its address phase, traffic or not. Writes to read-only registers are
ignored with OKAY while their domain is out of reset. A read of a settings
register returns its staged value. Bits outside the fields read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43545531
     -
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0000
     - [7:0] channel enable, [15:8] learn enable
   * - 0x008
     - APPLY
     - RW
     - 0
     - write 1 to bit 0 to apply; reads 1 until each domain out of reset has
       taken it, and after ``hresetn`` until a cut apply is sent again (Apply
       and hresetn); a domain in reset drops its part and reloads from the
       applied registers when its reset ends. An apply completes within 8
       hclk cycles of the APPLY write, or about 28 when a reference access
       holds the core's load
   * - 0x00C
     - STATUS
     - RO
     -
     - [0] core domain in reset, [1] ADC domain in reset, [2] apply busy
   * - 0x010
     - FE_CFG
     - RW
     - 0x0014_0004
     - [3:0] baseline shift k, [27:16] pre-crossing margin
   * - 0x014
     - RISE
     - RW
     - 0x0000_0028
     - [11:0] rise threshold
   * - 0x018
     - AMP_CUT
     - RW
     - 0x07FF_0040
     - [11:0] amp_min, [27:16] amp_max
   * - 0x01C
     - REF_CFG
     - RW
     - 0x0A06_0400
     - [10:0] target, [19:16] weight shift w, [29:24] cf_pos
   * - 0x020
     - HITS
     - RO, core
     - 0
     - hit records that entered the hit output, through the hit FIFO or
       its bypass, 32 bits, wrapping
   * - 0x080 + 4 * (4 * ph + t)
     - TAP
     - RW
     - Catmull-Rom
     - [9:0] tap t of phase ph, signed
   * - 0x100 + 16 * c
     - THRESH
     - RW
     - 0x064
     - [11:0] threshold of channel c
   * - 0x104 + 16 * c
     - DROPS
     - RO, core
     - 0
     - [15:0] windows of channel c dropped (age, tag or disabled), saturating
   * - 0x108 + 16 * c
     - OVERFLOWS
     - RO, ADC
     - 0
     - [15:0] records of channel c lost to a full trigger FIFO, saturating
   * - 0x10C + 16 * c
     - FOLDS
     - RO, core
     - 0
     - [15:0] events of channel c folded into its reference, saturating
   * - 0x400 + 4 * (32 * c + k)
     - REF
     - RW, core
     -
     - point k of channel c's reference, 32 bits signed

The default taps, phase by phase (t = 0 to 3), are: phase 0: 0, 256, 0, 0;
phase 1: -18, 222, 58, -6; phase 2: -16, 144, 144, -16; phase 3: -6, 58,
222, -18.

Shared resources and their outcomes
-----------------------------------

Reference port
  Channel c has words 16c to 16c + 15. Its first 6 words hold the tops T,
  with bits 31:20 of point k at ``T[12k +: 12]`` and word w equal to
  ``T[64w +: 64]``. The other 10 hold the low parts L, with bits 19:0 of
  point k at ``L[20k +: 20]`` and word 6 + v equal to ``L[64v +: 64]``. A
  point lies in two words, or in three where its top (points 5, 10, 21 and
  26) or its low part (points 3, 6, 9, 12, 19, 22, 25 and 28) straddles a
  word boundary. No point straddles both.

  The read port serves the prefetch of a granted event (its 6 tops words),
  the write-back's reads of the channel's 10 low words, and AHB reads. The
  write port serves the write-back (16 words) and AHB writes. An AHB access
  to a point takes its two or three words in consecutive core cycles, and a
  write that has started writes all of them. On each port the engine goes
  first, its write-back reads ahead of the prefetch, except that an AHB
  request that has waited 32 core cycles goes next. Until then a read also
  lets the write-back's writes go first. A read of a channel whose
  write-back has written some of its words and not all waits until the last
  one is written, at most 16 core cycles. The write-back writes nothing in
  any cycle of a read, its first included, so the two ports never address
  one word in the same cycle. AHB therefore waits at most 32 core cycles
  for a port, and a read up to 16 more.

AHB reference write to a busy or enabled channel
  An AHB write to channel c's reference is accepted only while c is disabled
  in the core domain (its enable is 0 in an applied setting) and no event of
  c is between its grant and the point at which it is dropped at the fetch,
  gives its hit record to the hit output without a fold, or finishes its
  write-back. Otherwise it gets ERROR and nothing is written. A disabled
  channel is never granted, and its queued records are popped and counted as
  drops, so once an apply that disables c has completed and c's last granted
  event has finished, every write to c is accepted.

  The check reads the core's copy of the enables, which is 0 from a core
  reset until the applied settings reload it. A write whose address phase
  directly follows an APPLY write in the first hclk cycles after STATUS[0]
  clears can therefore be accepted and written when that reload crosses
  one cycle after the write's request. Channel c is not granted before the
  write ends, so no event reads a point in the middle of it. Software that
  writes a reference after a core reset waits until STATUS[0] has cleared
  and puts no APPLY write directly ahead of the write.

AHB reference read
  Always accepted while the core domain is out of reset. A read during
  traffic returns the point as it stands in the memory when the read port
  serves it, either before or after a write-back of its channel and never a
  mix of the two.

Settings applied during traffic
  Each event uses one setting throughout (chosen at grant in the core, and at
  the crossing in a front end). Which events see the new setting depends on
  the moment of the apply; the order is free between events granted within
  the apply's crossing time.

A full hit FIFO
  The engine grants no event unless the hit FIFO has room for every event in
  flight plus one, so no hit record is ever lost. Triggers then wait in their
  FIFOs and may age out.

A full trigger FIFO
  The record is dropped at the front end and counted in OVERFLOWS.

A window that ages out
  A head record whose age exceeds 116 coarse ticks is popped and counted in
  DROPS, checked every core cycle whether or not the engine is stalled. At
  the fetch the age is checked again and every word's tag must match;
  otherwise the window is dropped and counted.

A sync during traffic
  The word presented with ``adc_sync`` = 1 has coarse time 0 and starts a
  new sync epoch, which each trigger record carries. Once the core's copy of
  the coarse time shows the new epoch, about 4 core cycles after the sync
  word is captured, a record of the earlier epoch is popped and counted in
  DROPS at its FIFO head, or dropped at the fetch. An event already past the
  fetch check finishes, and its hit carries the coarse time of the earlier
  epoch. So for a sync word W:

  * a record whose window lies wholly at or after W is processed as without
    a sync, with its coarse time counted from W;
  * a record whose trigger word lies before W either gives its hit, in the
    earlier time base, or is dropped and counted in DROPS. A record whose
    window reaches W is normally dropped, because its word tags do not
    follow on.

  Every record still either gives a hit or is counted in DROPS or OVERFLOWS.
  The hit record carries no epoch, so hits of the earlier epoch are told
  apart by order: with ``hit_ready`` high they leave within the trigger-to-hit
  latency of W's arrival in the core domain. Syncs must be at least 64 words
  apart, so that no record of an earlier epoch is still queued when the next
  sync arrives.

Two writes to a setting in one apply window
  The last write before the apply wins. A write during an apply (APPLY reads
  1) waits with wait states until the apply ends.

Apply and hresetn
  APPLY and STATUS[2] read 1 from the first hclk cycle after an APPLY write
  until both domains have taken it. When ``hresetn`` is asserted while a
  domain's part of the apply is still busy, that domain is sent the applied
  settings again once ``hresetn`` is released, and it loads them after its
  copy of ``hresetn`` is released, whether or not it had taken them before the
  reset. The applied settings still hold that apply's values, so at
  whatever cycle of the crossing ``hresetn`` is asserted, both domains end on
  them. While ``hresetn`` is asserted the two domains may differ, and
  traffic goes on with what each holds. APPLY and STATUS[2] read 1 from the
  first hclk cycle after ``hresetn`` rises until the resend is complete, at
  most 8 hclk cycles, or about 28 when a reference access opened in those
  cycles holds the core's load until it ends. A write to a staged register or
  to APPLY in that time waits, as during any apply. An APPLY write whose data
  phase ends at an edge at which ``hresetn`` is asserted is abandoned and
  applies nothing. Where ``hresetn`` falls close to that edge, the write
  either applies in full or not at all. A reference write abandoned by
  ``hresetn`` may or may not have been written, but is never written in
  part, and no other point changes.
  A resend that leaves a channel's enable at 1 does not restart its baseline
  acquisition.

Apply while a domain is in reset
  A domain in reset drops its part of the apply, and APPLY does not wait for
  it. When its reset ends, the domain loads the applied settings and then
  holds the same values as the other domain. Where its reset ends while
  ``hresetn`` is asserted, it loads them once ``hresetn`` is released, within
  8 hclk cycles, as in Apply and hresetn. Only a reset of the whole unit
  (see Resets) returns the applied settings to their defaults.

