Parkes-CTU plan
===============

Parkes-CTU takes eight ADC channels of SiPM pulses, finds each pulse and
times it against a learned pulse shape to a 3.9 ps LSB. The chip carries four
of these units for 32 channels. The unit is one flat block, ``parkes_ctu``, in
ASAP7 with ten register-file macros, closed on the core clock at SS (0.63 V,
100 C) at 1.2 GHz, and signed off on the same layout at 1.0 GHz as well (see
Speed grade of 1.2 GHz). This note is the specification. Ports, registers and
record formats are in the interface note (doc/interface.rst). The RTL of
releases 1.1 and 1.2 is frozen at commit 172cec5 (release 1.0 at e8dfb57).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk_core``
     - 1.0 ns, or 0.8333 ns at the 1.2 GHz grade
     - chip PLL
     - arbiter, window fetch, interpolator, correlator, fit, reference, hit FIFO
   * - ``clk_adc``
     - 4.0 ns
     - ADC deserializers
     - ADC capture, front ends, coarse time, trigger FIFO write side, ring writes
   * - ``hclk``
     - 5.0 ns
     - fabric
     - AHB-Lite slave, register file

The three clocks are asynchronous to one another. The modes are ``func`` and
``shift``. In ``shift`` all three clocks run at 10 ns and ``scan_en`` and
``test_mode`` are 1. Scan chains never mix clocks, so no lockup latch is
needed.

Each domain has its own active-low reset. ``rst_core_n`` and ``rst_adc_n``
are synchronized in both directions: assertion and release both pass a
three-flop synchronizer of their own domain. We do not assert asynchronously,
because an unsynchronized assertion reaches the D inputs of synchronous-reset
registers at different times and can write a macro at a half-cleared address
or open a clock gate in mid-cycle. ``hresetn`` is asserted at any time,
released synchronously to ``hclk``, then held high at least until the next
rising edge of ``hclk``; AHB-Lite allows the asynchronous assertion. Its
assertion enters one flop, ``u_reset_gen.hrst_q``, and the hclk
reset is that flop ANDed with the port, so every hclk register sees the
assertion at the same edge, the one after the flop takes it. The flop has
the rest of the 5 ns hclk cycle, about 4 ns after the reset tree and the
logic behind it, to settle. The release comes from the port through the
AND and is timed as an AHB input, so a master can start a transfer in the
first cycle after ``hresetn`` rises. The flop takes the release only at the
next rising edge, and until then the AND follows the port alone; hence the
limit on the release, since an assertion in that cycle would reach each
hclk register through its own path. Every control register has a
synchronous reset, because ASAP7 scan flops have no asynchronous reset. Data
registers that are always written before they are read (pipeline operands,
window and reference stores, mux registers) have none, to keep the reset
term out of their paths and save area. In ``test_mode`` the synchronizers pass the reset port
through a mux, so that the reset is controllable during scan capture.

Each domain also receives a synchronized copy of the other domains' reset
state. Both ends of every crossing are cleared while either of its domains is
in reset, and a crossing carries nothing until both sides are out of reset.
The minimum length of each reset is set in the interface note so that these
copies and every handshake are cleared. The core side of the trigger FIFOs
stays in reset until the core channel enables have been reloaded after a
core reset, so a record that arrives first waits in its FIFO instead of
being taken for one of a disabled channel.

Throughput and latency
----------------------

``ctu_pkg::MAC_LANES`` is the sizing parameter, planned at 8 and accepted from
6 to 12. A sign-off configuration sets it through the define
``CTU_MAC_LANES`` of its design description (8 where none is given), so
every lane count is built from the same RTL. The correlator needs 9 lags of
32 products, 288 products an event, and over a saturated run the mean event
interval must be at most 320 / MAC_LANES core cycles.

Products are issued by reference group. Lane j of slot 9g + L multiplies
reference point ``MAC_LANES * g + j`` by window point
``MAC_LANES * g + j + L``, so a lane keeps its reference operand for the
nine lags of a group and the window points step from lane to lane. Each lag
has one running sum, clocked only in its own slots. Where MAC_LANES does not
divide 32, a last group of R = 32 - F * MAC_LANES points (F full groups)
would leave lanes idle for nine slots. When its 9R products fit in 6 slots
or fewer, the first R points run instead as a tail of S slots ahead of the
groups, with S the smallest multiple of 3 that holds them, and the groups
start at point R:

* The tail's products are taken in point-major order and dealt S to a lane
  in lane order, so lane j takes items Sj to Sj + S - 1 and item q is point
  ``q / 9`` at lag ``q mod 9``. Lanes past item 9R hold a zero reference.
  The tail needs only the reference words of its own points, like a
  group.
* Lane j then runs lag ``(3c + s) mod 9`` in tail slot s, where its class c
  is ``(S * j mod 9) / 3``. The lanes of a class share a lag in every slot,
  and the three classes never share one, so each class has its own pair
  adds, class sum, carried-sum select and add, and writes its own lag sum.
* A lag's first tail add falls in slots 0 to 2 and starts from zero, and its
  second, where there is one, comes three slots later. A lane whose lag
  wraps inside the tail (class 2 when S = 6) reloads its reference operand
  there, on a clock gate of its own. The other lanes hold theirs through the
  tail.
* The groups then run as before. The last group finishes every lag in order
  0 to 8 into the peak tracking, so the tail adds no cycle after the last
  issue.

At 8 lanes no tail is built and the logic is that of release 1.5. At 11 lanes
the ten points left fill a normal last group.

A fold's window points are copied when its window leaves the correlator,
and its write-back starts at the peak, 6 cycles after the last issue, and
takes 26 cycles. It reads the held points in its first 17. At 8 lanes the
next window leaves 37 cycles later, after all of that. Above 8 lanes two
rules keep back-to-back folds apart without slowing them to the write-back:

* An event that will fold holds its last slot until the earlier fold's
  points have been read (the reference's ``points_done``), so its own copy
  never overwrites points still in use.
* An update that arrives while a write-back still writes waits in the
  reference and starts in the cycle of that write-back's last write.

Under saturated traffic the slot-order bench (``make slot-order``, run r28)
measures these intervals, every lag sum checked:

.. list-table:: Mean event interval of the slot-order bench, core cycles
   :header-rows: 1

   * - lanes
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - limit 320 / lanes
     - 53.33
     - 45.71
     - 40.00
     - 35.56
     - 32.00
     - 29.09
     - 26.67
   * - no fold, and one event in two or three folding
     - 49.00
     - 43.00
     - 37.00
     - 34.00
     - 31.00
     - 28.00
     - 25.00
   * - every event folding
     - 49.00
     - 43.00
     - 37.00
     - 34.00
     - 31.00
     - 28.00
     - 25.50
   * - every event folding, AHB reads at the port's full rate
     - 49.00
     - 43.00
     - 37.00
     - 34.00
     - 31.00
     - 28.00
     - 26.72

At 12 lanes every event folding under AHB reads at the full rate of the port
misses the limit by 0.05 cycles, since the reads delay the write-back's low
words. It is the one miss of the table.

.. list-table:: Slot order and event interval at each lane count
   :header-rows: 1

   * - lanes
     - full groups
     - tail slots
     - correlation slots
     - interval, cycles
     - interval x lanes
     - bench interval
     - bench latency
   * - 6
     - 5
     - 3
     - 48
     - 49
     - 294
     - 49.00
     - 84.4
   * - 7
     - 4
     - 6
     - 42
     - 43
     - 301
     - 43.00
     - 78.4
   * - 8
     - 4
     - none
     - 36
     - 37
     - 296
     - 37.00
     - 72.4
   * - 9
     - 3
     - 6
     - 33
     - 34
     - 306
     - 34.00
     - 69.4
   * - 10
     - 3
     - 3
     - 30
     - 31
     - 310
     - 31.00
     - 66.4
   * - 11
     - 3 (last one of 10)
     - none
     - 27
     - 28
     - 308
     - 28.41
     - 63.4
   * - 12
     - 2
     - 6
     - 24
     - 25
     - 300
     - 27.49
     - 60.4

At 12 lanes the tail has 6 slots and the classes hold lanes 0, 3, 6 and 9
(class 0), 2, 5, 8 and 11 (class 1) and 1, 4, 7 and 10 (class 2, which
reloads at tail slot 3). The partial products of the two lanes of a pair
are added in the third stage as at 8 lanes, but a pair joins lanes of one
class (0 with 3, 6 with 9, and so on), six pairs in all. In the fourth
stage the group sum adds all six, or in the tail class 0's two, and each of
classes 1 and 2 adds its own two into a register of its own, beside a
carried sum selected a clock ahead from the lag registers. The add stage
then has three adders in the tail, and each lag register takes the sum of
the class that runs its lag in that slot. The lag registers keep 28 bits,
since the last group's add still leaves through the 29-bit path.

.. list-table:: Cost and timing of the slot order
   :header-rows: 1

   * - item
     - 8 lanes
     - 12 lanes
   * - synthesized cells, registers
     - 47,177, 12,078 (the netlist of release 1.5)
     - 49,811, 12,490
   * - worst setup of the lag accumulate paths, flow's extraction at SS
     - +39.4 ps at 1.2 GHz (release 1.5 layout)
     - +29.3 ps at 1.0 GHz (run r29)
   * - worst setup of the whole layout, same reading
     - +28.0 ps
     - +20.4 ps
   * - power at 1.0 GHz, TT, the bench's workload (sign-off)
     - 24.51 mW (release 1.5, run r26)
     - 25.38 mW (run r29)

At 8 lanes the slot order costs nothing: the synthesized netlist and the
placement are those of release 1.5, and so is its power. An area-only
synthesis of the correlator alone at 12 lanes gives 1,167.8 um2 and 1,484
flops against 1,003.4 um2 and 1,372 flops with the tail switched off, so the
tail costs about 164 um2 of the 12-lane unit's growth.

The interval is the correlation slots plus one cycle for the change of
window. Everything else in the engine is overlapped with the correlation:
the window fetch, interpolation and reference prefetch of the next event,
and the fit, gain and write-back of the previous one. The bench columns are
the main bench's workload and latency runs at 1.0 GHz (run r28). The
workload offers its events at about one per 27.5 cycles in its saturated
stretch, so at 11 and 12 lanes the bench measures the workload and not the
unit. In a probe run at 12 lanes, 616 of the 691 intervals between
correlation ends in that stretch were exactly 25 cycles, and in 1,750 of its
2,145 cycles with the window path idle every trigger FIFO was empty.

The trigger-to-hit latency is at most 110 core cycles without contention,
counted from the trigger record's arrival in the core domain (the cycle in
which the synchronized write pointer shows the record). The critical path
at 8 lanes, as built:

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
     - cumulative
   * - record arrival to grant
     - 2
     - 2
   * - four ring reads, pair and centre mux registers, tag check of the last word
     - 7
     - 9
   * - window start to the correlation start, once the interpolated window
       is complete (the 6 reads of the reference prefetch end after 6)
     - 13
     - 22
   * - correlation issue to the last issue cycle
     - 36
     - 58
   * - accumulate pipeline and peak lag with its neighbours
     - 6
     - 64
   * - fit operands, divider and time stamp
     - 9
     - 73
   * - hit record to ``hit_valid`` (hit FIFO empty)
     - 1
     - 74

When the hit FIFO already holds records the record passes through the
memory, which adds 2 cycles. A second event of a channel waits for the
first one's reference write-back before it is granted. That wait is
contention, like a wait for the arbiter or the hit link, and the bound does
not cover it. The bound of 110 leaves 36 cycles. In steady
state a correlation starts every interval of the table above, 37 cycles at
8 lanes, and the window path can grant every 18 cycles. At other lane counts
the correlation row of the latency table changes by the difference in
correlation slots.

Event processing
----------------

All arithmetic is in two's complement and is exact to the bit. The Python
model in model/ implements exactly these steps.

Front end (clk_adc, one per channel)
  A word of four 12-bit unsigned samples arrives each clk_adc cycle, sample 0
  earliest. The coarse time counter counts clk_adc cycles modulo 2^16. The
  word presented together with ``adc_sync`` = 1 has coarse time 0, and every
  later word the next value. Until the first sync after an ADC reset the
  coarse time has no defined origin. Each sync also toggles a one-bit sync epoch,
  which the trigger record carries, so that the core drops records of an
  earlier time base (doc/interface.rst gives the rule at a sync). Every word of an enabled channel is written to
  its ring at address ``coarse[6:0]`` with its coarse time as a tag, so the
  ring holds the last 128 words (512 ns).

  The baseline ``b`` is a 20-bit unsigned value with 8 fraction bits, reset to
  0. It holds its value while the channel is disabled, and the acquisition
  after an enable starts from it. After the acquisition below it is updated once a word, only while no
  window is open and no sample of the word lies more than ``threshold`` above
  the baseline:
  ``b = b + ((sum4 << 6) - b) >>> k``, where ``sum4`` is the sum of the
  word's four samples and ``k`` the baseline shift. The integer baseline is
  ``B = b[19:8]``.

  Sample ``s[n]`` (the stream index n = 4 * word + position) crosses when
  ``s[n] - B > threshold`` and ``s[n-1] - B <= threshold``, both against B as
  it was before the word that holds ``s[n]``, even when ``s[n-1]`` lies in
  the previous word. The first crossing in a word wins. For the first 64
  words after reset or enable the front end only acquires the baseline:
  every one of these words updates it and no crossing is detected, so a
  pedestal above the threshold is still found. A window is open from the
  word that holds ``s[n]`` to the word that holds ``s[n + 8]``, and a word is
  quiet when each of its samples satisfies ``s - B <= threshold``. After a crossing at n
  the window is ``x[j] = s[n - 4 + j] - B`` for j = 0 to 12 (13-bit signed).
  No new crossing is detected until sample n + 9. The trigger record is posted
  once the word holding ``s[n + 8]`` has been written to the ring.

  The pile-up flag of the record is set when any of these holds:

  * a second crossing: for some j from n + 1 to n + 8, ``s[j-1] - B <=
    threshold`` and ``s[j] - B > threshold``, with B of the crossing;
  * a second rise: after the first local maximum at or after the crossing
    (the first m from n to n + 7 with ``s[m+1] <= s[m]``; with none, no
    flag), some ``s[j] - s[j-1] > rise_threshold`` on the raw samples with
    m < j <= n + 8;
  * a pulse tail before the crossing: some of ``x[0]`` to ``x[2]`` is above
    ``pre_margin``. ``x[3]`` is left out because it often lies on the
    pulse's own rising edge.

Trigger FIFO and arbiter (clk_core)
  Each channel has a 4-deep trigger FIFO. A record that finds its FIFO full
  is dropped and counted as an overflow. In the core domain the head record
  of every FIFO is aged every cycle against a Gray-synchronized copy of the
  coarse time counter: ``age = coarse_sync - coarse_first`` (16 bits, modulo).
  A head record with an age above 116, or of an earlier sync epoch than the
  core's copy, is popped and counted as a drop, also while the engine is
  stalled or the channel is busy. A record of a channel that is disabled in
  the core domain is popped and counted as a drop.

  The arbiter grants, in round-robin order from the channel after the last
  grant, the next enabled channel that has a record and is not busy, when the
  interpolator can take a window and the hit FIFO has room for every event in
  flight plus one. A channel is busy from its grant until its event is dropped
  at the fetch, gives its hit record to the hit output without a fold, or finishes its
  write-back. Settings are chosen
  at grant: the event carries the bank bit of the core settings that it uses
  through every core stage.

Window fetch
  The four ring words from ``coarse_first`` onwards are read (13 samples at
  an offset of 0 to 3 span at most 4 words). The age and the epoch are
  checked again at the first read, and every word's tag must equal
  ``coarse_first + w``. Any failure drops the window and counts it. The two rings of a pair share a
  local mux and register, and a 4:1 mux and register follow at the centre.
  The window is aligned to ``x[0]`` and the record's baseline B is
  subtracted.

Interpolator
  Forty points on a 250 ps grid:
  ``acc = sum(tap[ph][t] * x[m + t] for t = 0..3)`` and
  ``p[4m + ph] = sat12((acc + 256) >>> 9)`` for m = 0 to 9 and ph = 0 to 3.
  Taps are 10-bit signed. ``sat12`` saturates to -2048 to 2047. With the
  default taps (Catmull-Rom, each phase summing to 256) point ``4m + ph`` lies
  at sample ``n - 3 + m + ph / 4`` and has half the sample's scale. The
  amplitude ``A`` is the largest of the 40 points. The constant-fraction
  anchor ``kcf`` is the first index with ``2 * p[k] >= A``. When ``A`` is
  not positive there is no anchor, and the event fails the anchor cut.

Correlator
  ``r12[k] = ref[k] >>> 20`` is the top 12 bits of the 32-bit reference
  point k. For each lag L = 0 to 8, ``C[L] = sum(p[k + L] * r12[k] for k =
  0..31)``, kept in 32 bits. The peak lag ``L*`` is the first L with the
  largest ``C[L]``. Each lag has its own running sum, added to once a group
  and once or twice in a tail, and read one cycle ahead of its add. Between groups it holds at most 30
  products of at most 2^22, below 2^27, in 28 bits. The last group's add is
  made in 29 bits, since 32 products can reach 2^27, and the lags leave in
  order 0 to 8, sign-extended to 32 bits, into the peak tracking. The
  correlation is not normalized, so for pulses whose
  decay is long against the 8 ns of the 32 points the maximum moves to later
  lags. The model's cases use a 15 ns decay, which keeps good pulses near
  lag 4. A reference with its mean removed would lift this limit and is
  listed as an open point.

Fit
  At a peak on lag 0 or lag 8 the fraction is 0 and the hit carries the edge
  flag. Otherwise, with ``cm = C[L*-1]``, ``c0 = C[L*]``, ``cp = C[L*+1]``:
  ``num = cp - cm`` and ``den = 2 * (2 * c0 - cm - cp)``. With ``sh`` the
  smallest shift that brings ``den >> sh`` below 2^16, ``q = floor(64 *
  (|num| >> sh) / (den >> sh))``, found by a restoring divider in 6 one-cycle
  steps and clamped to 32; ``q = 0`` when ``den`` is 0. The fraction is
  ``+q`` when ``num`` is positive, else ``-q``. The time is
  ``T = (coarse_first << 10) + 256 * offset + 64 * (L* - 4) + fraction``,
  modulo 2^26, where ``offset`` is ``x[0]``'s place in its word. The fine part
  ranges from -256 to 1,024 LSB, so it is added with a carry into the coarse
  part and never concatenated. Note that ``|num| <= den / 2`` holds after
  the shift as well, because L* is a maximum, so the clamp never acts.

Cuts and reference update
  The event is accepted when ``amp_min <= A <= amp_max`` (A signed, the
  limits unsigned, both bounds inclusive), the pile-up and
  edge flags are clear, and the update offset ``o = kcf - cf_pos`` lies in 0
  to 8. The hit record carries this decision whether or not learning is on.
  An accepted event folds into its channel's reference when learning is
  enabled for the channel. The
  update points ``u[k] = p[k + o]`` are taken at this anchor, which does not
  depend on the reference, so the reference cannot drift in time. The gain
  ``G = min(65535, floor(target * 4096 / A))`` is found by a second restoring
  divider in 16 steps. Each point becomes ``n[k] = sat32((u[k] * G) << 8)``
  and ``ref[k] = ref[k] + ((n[k] - ref[k]) >>> w)``, computed in 33 bits.
  The 16 words of the channel are then written back. A channel's next event
  is not granted before that write-back ends.

  The plan shares one divider between the fit and the gain. We use two
  copies of one divider module, because the gain of event N and the fit of
  event N-1 fall in the same correlation, and sharing would lengthen the
  event interval.

Settings
  Settings are written over AHB into staged registers and take effect at an
  apply. An apply copies the staged registers into applied registers in the
  hclk domain and sends one toggle to each domain, which loads its pending
  shadows from them. The applied registers do not change again until both
  domains have acknowledged. In the core domain two banks of settings exist.
  An apply fills the pending shadow, and the next grant moves it into the bank
  that no event in flight uses, so every event sees one setting from fetch to
  write-back. A front end takes new settings only while no window is open. A
  domain that leaves reset reloads its shadows from the applied registers. An
  hclk reset returns the staged registers to their defaults and keeps the
  applied ones, and it is never an apply (see Apply and hresetn).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - write port
     - read port
     - contents
   * - ``u_ring_0`` .. ``u_ring_7``
     - fakeregfile_128x64
     - clk_adc
     - clk_core
     - one word each 4 ns: 16-bit coarse tag and four 12-bit samples
   * - ``u_reference``
     - fakeregfile_128x64
     - clk_core
     - clk_core
     - 8 channels by 32 points of 32 bits, the 12-bit tops of a channel in
       6 words and the 20-bit low parts in 10
   * - ``u_hit_fifo``
     - fakeregfile_64x64
     - clk_core
     - clk_core
     - 64 hit records

The macros stand behind wrappers with our own behavioural models (read data
one clock after the read enable is sampled). Their Liberty views are typical
only (218 ps access, 50 ps setup and hold, 1.345 pJ on each clock edge), so
sign-off adds 10% derate to them and every figure that rests on them is an
estimate. Each wrapper gates the macro clocks to their accesses.

The correlator needs only the tops of the reference, so the prefetch reads
the 6 tops words of the channel into one of two store slots of 384 flops,
the slot of the event in issue. The correlator issues a group of slots once
the words that hold its points have landed. The fold reads the 10 low words
into a low buffer of 640 flops, computes two points a clock from the tops
held in its event's slot and the low parts, puts the results back in place
and writes each of the 16 words as soon as all its points are done. It ends
26 cycles after the peak that starts it. The next prefetch into that slot
follows the fold's tops writes word by word, so it never overwrites a top
that the fold still reads. A fold still reads 16 words (6 tops and 10 low
words), so the saving of reads falls with the share of events that fold.
An AHB point access reads or writes its two or three words in consecutive
cycles through the bit mask. AHB is
served after at most 32 cycles of waiting on either port, and a read may
wait up to 16 more for a write-back of its own channel to finish, because it
must not see that channel half written (Parkes-CTU interface, Reference
port).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - clk_adc
     - clk_core
     - trigger records
     - Gray-pointer FIFO per channel, 4 deep
   * - clk_adc
     - clk_core
     - coarse time and sync epoch, for the age and epoch checks
     - Gray code and epoch bit, two-flop synchronizer a bit, taken only when
       two successive samples agree
   * - clk_adc
     - clk_core
     - ring data
     - inside the two-clock macro, released by the trigger record
   * - hclk
     - clk_adc, clk_core
     - settings
     - applied registers held still, shadows loaded by one synchronized toggle a domain
   * - clk_adc, clk_core
     - hclk
     - counters, status, reference access
     - request and acknowledge toggles, data held until acknowledged
   * - any
     - any
     - reset state of the other domains
     - two-flop synchronizer

Apply and hresetn
-----------------

Each apply copies the staged settings into the applied registers in the
hclk domain and sends one toggle to each domain, which loads its shadows
from the held applied registers. In release 1.2, ``hresetn`` returned the
applied registers to their defaults four cycles into the reset and cleared
the toggles, so an apply still crossing when ``hresetn`` came could reach one
domain and not the other (review finding G3). Release 1.3 removes that
window with two changes in the register file, ``u_control.u_regfile``:

- The four-stage shift register that delays the applied registers' reset
  now shifts in ``core_in_reset && adc_in_reset`` in place of 1, and the
  applied registers reset while ``hresetn`` is asserted and its last stage is
  1. They therefore return to their defaults only after four consecutive
  hclk cycles in which ``hresetn`` is asserted and the hclk copies show both
  other domains in reset, and ``hresetn`` alone keeps them.
- Each domain's part of an apply has a send flag, a reload flag and its
  toggle, and it is busy while the domain is out of reset and the flags are
  set or the toggle is not yet acknowledged. In reset, the reload flag now
  takes that busy state, or 1 if the domain is in reset, in place of 0.
  Because busy includes the reload flag, the flag then holds itself for the
  rest of the reset. When ``hresetn`` ends, each domain whose part was still
  busy, and each domain that was in reset during it, is sent the applied
  registers again, as a domain that leaves its own reset already is.

The hclk copies of the core and ADC reset states, and the other domains'
copies of ``hresetn``, are reset by nothing but their own source, so
``hresetn`` does not clear them. Both domains then end on the values of the
last apply written before ``hresetn``, and a later reload of one domain
after its own reset gives the same values. While ``hresetn`` is asserted the
two domains may hold different settings, and traffic goes on with them,
until the resend has completed after the reset. A reload that leaves a
channel's enable at 1 does not restart its baseline acquisition, which
starts only when the enable rises. The interface note states the outcome
at each point of the crossing (Apply and hresetn, Apply while a domain is
in reset).

The minimum reset lengths do not change. A reset of the whole unit needs the
hclk copies of the other two resets, the later of which comes after three
ADC edges and up to three hclk edges (27 ns), and then four hclk cycles,
about 47 ns in all, inside the 100 ns minimum. After ``hresetn`` rises, APPLY
reads 0 again within 8 hclk cycles, set by the ADC side, or within about 28
cycles when a reference access opened in the first cycles holds the core's
load until it ends.

Because the hclk reset comes one edge after its flop takes ``hresetn``,
three more registers keep the outcome that of a reset at the first edge at
which ``hresetn`` is asserted:

- An APPLY write commits one edge after its data phase
  (``apply_pending``, which APPLY shows as busy). Where its data phase ends
  at an edge at which ``hresetn`` is asserted, the reset reaches the
  pending flag, the applied registers and both handshakes at the commit
  edge and drops the apply whole. Otherwise it commits in full.
- The reload flag takes busy as it was in the cycle in which the flop took
  ``hresetn`` (``core_busy_held``, ``adc_busy_held``, held through the
  reset), a pending commit included.
- The shift register takes the hclk copies of the other two resets one edge
  late (``both_in_reset``), and the applied registers reset when those
  copies and the last three stages are 1. The four cycles are then the
  same as for a reset at the first edge.

Area recovery
-------------

Release 1.0 synthesized to 53,543 cells and 9,005.9 um2 of standard cells
with flops at their scan size (runs/r10_area.rst). Release 1.1 takes out the
area that serves no function and keeps every output bit-exact and
cycle-exact to 1.0: the same ports, records, register map, reset behaviour,
lanes, macros and clocks. The items below are ordered by their estimated
saving at scan size. An estimate counts 0.117 um2 for a hold multiplexer a
bit and 0.262 um2 for a clock gate; "measured" is the area report of the
synthesized netlist before and after the item, in which any change of the RTL
also moves the mapping of unchanged units by about 1%.

.. list-table::
   :header-rows: 1

   * - item
     - kind
     - estimate
     - measured
   * - clock gates for the settings, register access and AHB registers (2,104 of 2,132 flops held through a multiplexer)
     - RTL
     - 220 um2
     - 195 um2
   * - clock gates in the engine, and no second-lag path at 8 lanes (136 constant flops and their adders)
     - RTL
     - 120 um2
     - 73 um2
   * - clock gates for the trigger FIFO words (1,120 flops, the write decode included)
     - RTL
     - 115 um2
     - 159 um2
   * - clock gates in the front ends (110 of 122 holding flops a channel)
     - RTL
     - 94 um2
     - 72 um2
   * - mapping at the longest search of the synthesis
     - flow
     - 70 um2
     - 70 um2
   * - clock gates in the window fetch and interpolator (480 holding flops)
     - RTL
     - 56 um2
     - 45 um2
   * - cell downsizing with the slack left after closure, on the routed database
     - flow
     - none on the die; some placed area
     - not taken in 1.1
   * - fewer hold buffers by the schedule
     - flow
     - none on the die; 1.0 placed 1,727 (1.4%)
     - not taken; 1.1 places more (runs/r12_layout.rst)

Effects of the gates:

- Reset. The gate wrapper opens the gate while its ``rst`` input is high,
  without a register stage, so a synchronous reset reaches every register
  behind it at the first edge, as in 1.0. A gate gets the same reset as the
  registers it feeds. A gate whose registers have no reset gets none, and
  its enable holds the condition "not in reset" where 1.0 did. A gate that
  stands behind another is opened only where its parent is open, and the
  parent's enable covers every load of the registers behind the child.
- Critical paths. A gate takes the hold multiplexer out of the D path of its
  registers. Its enable now ends at the gate, which sits earlier in the clock
  tree than its registers, so it has less time than the estimate of the
  synthesis shows with ideal clocks. We left ungated every register whose
  enable that estimate shows late (the correlator's lag accumulate, the
  divider step, the coarse time copy). The gating checks are timed with the
  built trees at sign-off, in both modes at every corner.
- Latency and interval. Unchanged, since the function is cycle-exact to 1.0.
  The equivalence check against the 1.0 RTL shows it, with every gate taken
  as the enable of its registers and every input, resets included, free.
- Clock trees. The netlist holds 245 gates against 87 in 1.0. In the
  interpolator the new gates stand behind the interpolator's own gate, which
  adds one level to 329 flops there. The tree builder balances gated
  branches against free ones, and the trees stay within the insertion and
  skew limits (doc/clocking.rst).
- Hold. A gated branch reaches its registers through the gate's delay, which
  the tree balances. Hold buffers are read from the layout against the 8%
  budget.
- Scan. Every gate takes scan_en on its test enable, so shift clocks every
  flop. The chains and their ends are unchanged.

Items that we did not take:

- A reference store of only the correlator's 12 bits (about 470 um2). The
  fold would read the old point from the macro at write-back, so an AHB write
  between the prefetch and the write-back would survive the fold, unlike 1.0.
- A single reference store slot (about 375 um2). The next correlation would
  wait for the previous event's write-back, about 52 cycles an event, against
  the limit of 40.
- The old point carried through the write-back pipeline (256 flops, about
  93 um2). Reading it from the held store four cycles later would hold back a
  refill of that word, and we have no proof that no event sees the
  difference.
- An interpolator with fewer multipliers, run over more cycles. The hits
  would come later, which changes the timing at the hit link.

Speed grade of 1.2 GHz
----------------------

Release 1.2 adds a grade with ``clk_core`` at 1.2 GHz (833.3 ps). At the
same interval in cycles it raises the event rate by a fifth. It keeps the
outline, macros and every pin of release 1.1, so that a chip that placed 1.1
takes it unchanged, and one layout serves both grades: it is built for
1.2 GHz and signed off at each. The function is that of 1.0 and 1.1, bit for
bit and cycle for cycle, since no RTL file changed.

The grade's limits are ours:

.. list-table::
   :header-rows: 1

   * - item
     - 1.2 GHz
     - 1.0 GHz
   * - ``clk_core`` period
     - 833.3 ps
     - 1,000 ps
   * - setup uncertainty of ``clk_core``, 3% of the period
     - 25 ps
     - 30 ps
   * - crossings and asynchronous inputs, one core period
     - 833.3 ps
     - 1,000 ps
   * - clock-path slew, a tenth of the period
     - 83.3 ps
     - 100 ps
   * - register-file power for the IR estimate
     - 1.8 mW each
     - 1.5 mW each
   * - event interval times MAC lanes, bench at the grade's period
     - at most 320
     - at most 320
   * - trigger-to-hit latency
     - at most 110 core cycles
     - at most 110 core cycles

Everything else is the same at both grades: ``clk_adc`` and ``hclk``, the
shift clocks, the port budgets in ps (the neighbours and wires do not
change), hold uncertainty, OCV, insertion and skew limits, the schedule rules,
hold buffer and SLVT budgets, layers, IR limit and the 20,562 um2 outline.

Where the time goes
~~~~~~~~~~~~~~~~~~~

We first timed the routed database of release 1.1 at 833.3 ps, with the
constraints of the grade, before any change (run r14, the report of make
grade-timing in runs/r14_grade_timing_1.1.txt). At SS 587 of 17,624
``clk_core`` endpoints fail, by 138.5 ps at worst, with 31.0 ns of TNS. Hold
holds at both corners, and no port, crossing or scan path fails. The failing
paths are register to register, 14 to 27 cells deep, most of them adder
chains of full adders in RVT and LVT that synthesis had mapped for 1,000 ps.

The table gives each path class, its figures on the 1.1 layout, what closes
it and what it costs. "Flow" means synthesis against the 833.3 ps clock with
every threshold voltage open to the mapper, and repair at 833.3 ps in every
stage of the layout. The gain is measured: the last column is the class's
worst slack on the flow's extraction in the release layout of run r14
(attempt d, runs/r14_grade_timing_1.2.txt).

.. list-table::
   :header-rows: 1

   * - path class
     - 1.1 at 833.3 ps
     - fix
     - cost
     - after
   * - interpolator tap products (``tap_q`` to ``lo_q``, ``hi_q``)
     - -138.5 ps, 93 failing
     - flow
     - none in cycles or interval
     - +34.4 ps
   * - other interpolator paths (``xs`` to the products)
     - -123.2 ps, 58
     - flow
     - none
     - +54.1 ps
   * - trigger FIFO age and epoch checks (read pointer to ``too_old_q``)
     - -129.1 ps, 54
     - flow
     - none
     - +53.2 ps
   * - fit operands (peak value and neighbours to ``abs_num``, ``operand_half_den``)
     - -126.3 ps, 45
     - flow
     - none
     - +45.8 ps
   * - lag accumulate (correlator products into the lag sums)
     - -125.0 ps, 124
     - flow
     - none
     - +38.3 ps
   * - reference read-modify-write and fold products
     - -122.0 ps, 90
     - flow
     - none
     - +39.9 ps
   * - window fetch (synchronized pointer to the event record)
     - -105.6 ps, 26
     - flow
     - none
     - +53.0 ps
   * - control and settings (hit counters of the register access)
     - -90.8 ps, 9
     - flow
     - none
     - +83.6 ps
   * - point buffer (``amp`` to ``above``)
     - -73.4 ps, 47
     - flow
     - none
     - +59.4 ps
   * - divider step (gain and fit dividers)
     - -46.8 ps, 22
     - flow
     - none
     - +92.0 ps
   * - hit output and hit FIFO control
     - -74.7 ps, 6
     - flow
     - none
     - +163.1 ps
   * - ring read and window mux (register file to the pair mux registers)
     - +505.3 ps
     - none
     - none
     - +473.6 ps
   * - hit link, ``hit_ready`` into the output data gate's enable
     - +72.4 ps
     - none
     - none
     - +35.1 ps
   * - crossings at the 833.3 ps bound
     - +34.2 ps
     - none
     - none
     - +130.6 ps
   * - scan paths
     - +118.1 ps
     - none
     - none
     - +138.8 ps

Every class closes by the flow alone, with the RTL of 1.1. The latency, the
interval, the records and the scan chains therefore stay as they were, and
no architecture change needs review. We kept the RTL fixes below in reserve,
in the order we would have taken them, and took none:

- Interpolator tap products: a register between the four tap products and
  their sum. One cycle more in the window path, whose grant interval of 18
  cycles lies well inside the correlation's 37, so the interval would not
  move. The cost is a register for every product sum, which we did not
  size.
- Lag accumulate: a carry-save accumulate, sum and carry held apart through
  the lag, with one full add as the lag closes. One cycle more before the
  peak search and no interval cost, for a carry register beside each lag
  sum.
- Fit operands: a register stage between the peak lag and the fit's operands.
  One cycle more in the fit.
- Fold products: a register stage in the fold of the reference update. One
  cycle more in the write-back, which must still end before the channel's
  next event reads the reference, as the arbiter holds it.
- Age and epoch checks: the FIFO word's coarse time compared one cycle
  earlier, against a registered copy of the core's coarse time. One cycle
  more from record arrival to grant.

Each would have added one cycle, five in all, to the 74 of the plan's
latency table, against the bound of 110.

Latency and interval at each grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline is that of 1.1 at both grades, and the latency table in
Throughput and latency holds as it stands: 74 cycles by the plan, 37 inside
the bound. The bench measures 72.4 cycles at 1.0 GHz and 73.0 at 1.2 GHz,
since the record's arrival in the core domain falls at another phase of the
faster core clock.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 GHz
     - 1.0 GHz
   * - trigger-to-hit latency, bench latency run
     - 73.0 cycles, 60.8 ns
     - 72.4 cycles, 72.4 ns
   * - event interval, bench workload
     - 37 cycles, 30.8 ns
     - 37 cycles, 37.0 ns
   * - interval times MAC lanes
     - 296 (limit 320)
     - 296
   * - event rate at saturation
     - 32.4 M events/s
     - 27.0 M events/s

The bench measures both at each grade's period (run r15).

Constraints and layout at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- One SDC a mode. The core period is a variable (833.3 ps unless the grade's
  configuration sets 1,000), and the setup uncertainty, the crossing and
  asynchronous-input bounds and the clock-path slew limit follow it. The
  layout is built at 833.3 ps. Synthesis, each stage and the hand-off views
  of each grade set it explicitly.
- Clock-path slew is held to a tenth of the core period, 83.3 ps at 1.2 GHz.
  The edge at a flop then takes the same share of the cycle as in 1.1, which
  bounds what slew adds to clock-to-output and setup on every path. The
  trees of 1.1 reached 78.7 ps, so the limit needs no new tree structure.
  The schedule's branch slew limit comes down from 90 to 75 ps, under the new
  limit.
- ``scan_en`` gets 40% of the core period as its input delay in the
  functional SDC, as every scan port has on its clock, where 1.1 gave it a
  fixed 400 ps. Sign-off holds ``scan_en`` at 0 in that mode, so only the
  layout's repair sees this path. A fixed 400 ps left its tree 433 ps at
  1.2 GHz, and the repair strung fast buffers across the front-end band,
  where they overflowed one global-route edge (run r14).
- Hit link. At 833.3 ps the hit record has 358.3 ps from the clock port
  after the 450 ps output delay and the 25 ps uncertainty, less than the
  insertion limit of 350 ps with its 5% OCV. The clock at the hit output
  registers must therefore stay under about 270 ps at SS (with about 50 ps
  of clock-to-output and 25 ps of wire), below the tree's insertion limit.
  Sign-off's port budget check holds the path at both grades.
- Floorplan. No pipeline register was added, so the data flow, the macro
  places and the front-end band of 1.1 stand. The pins that the placer
  ordered in 1.1 (``adc_sync`` and ``rst_adc_n`` beside ``clk_adc``, the
  AHB-Lite group east, reset, test and scan pins west) are placed from the
  1.1 LEF, so every pin keeps its edge, layer and place.
- Threshold voltages. The clock trees stay LVT (buffers and the ICGx3 gates
  of register groups), and the register-file clock pins keep ICGx8DC or
  ICGx6p67DC gates in SLVT or LVT, whose drive their 25 fF pins need. Flops
  are mapped RVT, and the repair may swap one on a failing path to LVT or
  SLVT. Logic, data buffers and repair cells may take any of the three
  flavours, so the mapper and the repair can put SLVT on the adder chains of
  the classes above. Hold buffers are RVT. The budget is 32% of cells. In the
  release layout 14.56% are SLVT (run r15).
- The skew schedule is derived again at 833.3 ps in doc/clocking.rst. Its
  offsets serve the hold of the register-file inputs (50 ps at every corner)
  and the read access, and the setup into the register files at 833.3 ps
  still has room for them, so the targets of 1.1 stand.
- ECO hold margin. On the layout of run r14, sign-off's extraction read the
  hold slack of endpoints within 10 ps of zero at FF at most 1.5 ps worse
  than the flow's, and none at SS lies within 24 ps. The ECO keeps a margin
  of 2 ps, this gap rounded up to a whole ps. The ECO's repair also pads
  endpoints that meet hold only narrowly, beyond the margin. A margin just
  under zero would turn that padding off, but it would leave the gap
  uncovered, so we keep the padding.

Floorplan
---------

The die is a rectangle of 1.25:1 with the long side south, sized at the RTL
freeze of release 1.1 from the frozen netlist at 56% starting utilization
(standard cells, taps and macros over the core). From there on the outline is
a design input, set as fixed numbers in the flow settings, and a later change
that adds cells is absorbed inside it. scripts/outline.py computes it: the
core needed is (cells + macros) / (0.56 - tap share), the die height then
follows from the margins and the 1.25:1 die, the core height is rounded up
to whole rows, and the core width, from 1.25 times the die height, up to
whole sites.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - standard cells of the frozen netlist, flops at their scan size
     - 8,880.9 um2
     - 8,280.8 um2
   * - register files, ten
     - 2,762.1 um2
     - 2,762.1 um2
   * - taps, one a tap distance along each row and one at each row end
     - about 0.4% of the core (2,974 cells)
     - about 0.4% of the core (2,846 cells)
   * - core, whole sites (54 nm) and rows (270 nm)
     - 162.324 x 129.330 um, 20,993 um2
     - 158.166 x 126.090 um, 19,943 um2
   * - utilization at the floorplan, with taps
     - 55.87%
     - 55.79% (run r13)
   * - margin from die edge to core
     - 1.08 um on each side
     - 1.08 um on each side
   * - die
     - 164.484 x 131.490 um, 21,628 um2, 1.251:1
     - 160.326 x 128.250 um, 20,562 um2, 1.250:1

The specification's limit on the die is 21,650 um2, and the sign-off
configuration holds release 1.1 to its own outline of 20,562 um2. The 1.1
netlist has 6.8% less standard-cell area at scan size than the netlist frozen
for 1.0 and 8.1% less than release 1.0's own (9,005.9 um2, 53,543 cells).
The goal of 20,200 um2 would need about 8,105 um2, 10% below release 1.0;
what limits it is in runs/r11_outline.rst.

The requirements estimate about 48,000 cells. At the planned 8 MAC lanes
release 1.1 synthesizes to 44,378 cells (12,751 registers), below that
estimate, where release 1.0 had 53,543 after the hold multiplexers of every
loaded register and a constant second-lag path. A sweep of 6 to 12 lanes on
the 1.0 RTL found no lane count measurably nearer the estimate
(runs/r01_lanes.rst).

- The front ends occupy a band along the south edge, directly above their ADC
  pins, with the ADC capture registers at the pins. Channel c's 48 pins sit
  below its front end, in channel order from west to east.
- The eight rings stand in a row above that band, in four pairs. In each pair
  the left ring is R180 and the right one MX, so both pin edges face a channel
  between them. The channel holds the ring write registers and, at its top,
  the pair mux register.
- The centre mux, alignment and interpolator sit above the middle of the ring
  row, with the correlator above them.
- ``u_reference`` stands west of the correlator with its pins facing it. The
  reference store, fit and update logic sit between the two.
- ``u_hit_fifo`` stands at the north edge, west of centre, with its pins facing
  east. The output skid register sits at the hit pins in the middle of the
  north edge.
- The AHB slave and settings sit at the east edge. ``clk_core`` is at the
  middle of the west edge, ``clk_adc`` at the middle of the south edge and
  ``hclk`` on the east edge.
- The grid runs M1 and M2 rails, M5 straps across the macros (their supply
  pins are M4), M6, and straps on M7. Signals stay on M1 to M7.

The derivative ``parkes_ctu_mac12`` is the same RTL built with 12 MAC lanes
at 1.0 GHz. We size its outline by the same rule. Its first synthesis, on
the slot order of release 1.5, had 48,459 cells (12,372 registers) and served
to bring the flow up. The first synthesis of the new slot order had 50,015
cells (12,489 registers) and set the outline of the first layouts. The RTL
of the derivative is frozen at the commit of run r29, whose netlist has
49,811 cells (12,490 registers), 4.2% below the estimate of 52,000 cells at
12 lanes. Its outline at 56% is the same whole number of rows and sites as
that of the first layouts, and it is the configuration's goal on
``die_area_um2``.

.. list-table::
   :header-rows: 1

   * - item
     - ``parkes_ctu_mac12``, frozen netlist
   * - standard cells, flops at their scan size
     - 8,864.4 um2
   * - register files, ten
     - 2,762.1 um2
   * - core needed at 56% with taps
     - 20,911.1 um2
   * - core, whole sites and rows
     - 162.216 x 129.330 um, 20,979.4 um2
   * - utilization at the floorplan, with taps
     - 55.82%
   * - margin from die edge to core
     - 1.08 um on each side
   * - die
     - 164.376 x 131.490 um, 21,613.8 um2, 1.250:1

``make VARIANT=mac12 outline`` (scripts/outline.py) computes it from the
synthesized netlist: the core that holds the cells and register files at
56% with the taps' share, a die of 1.25:1 with the margin, rounded up to
whole rows and sites.

Its floorplan keeps the rules above. Every pin stays on the edge, on the
layer and in the order of the 8-lane unit. The pins that keep the places
of release 1.1 move to the same share of their edge's length, and the ADC,
hit and clock pins are placed from the new outline as before. No region is
drawn for the MAC lanes. The timing-driven placement puts each lane's
product registers between its reference operand, beside the reference
store, and its window operand, beside the point buffer.

Spare cells
-----------

From release 1.3 the layout carries groups of spare cells, so that a later
fix can be made in the metal and via masks alone. Each group is one row of
13 spares beside a tie cell of its own. The spares' inputs, the flop's clock
and data included, hang on the tie cell, and their outputs stay open.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a group
     - for
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 2 each
     - any small function in two levels, such as a decode or an enable of a
       setting or a handshake
   * - inv
     - INVx1
     - 2
     - the polarity of a toggle, a reset or an enable
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - 1 each
     - a set or clear term added to a register's next state in one cell
   * - xor2
     - XOR2x1
     - 1
     - toggle handshakes, counter bits and compares
   * - buf2, buf4
     - BUFx2, BUFx4
     - 1 each
     - a rerouted long net, or hold delay on a patched path
   * - dff
     - DFFHQNx1
     - 1
     - a new state bit, such as a pending flag or a synchronizer stage
   * - tiehi
     - TIEHIx1
     - 1
     - a constant 1 for a patch

The changes we expect are of the kind that the design reviews of releases
1.1 and 1.2 found: control and settings, the crossings and their handshakes,
counters and the hit link, each a few to a few tens of gates around one or
two registers. The group covers them with the simplest cells that the
router can reach from any side. The gates are LVT, so that a patch on a
clk_core path at 833 ps is not slower than the logic around it, and the flop
is RVT like every other flop.

We place 63 groups: 819 spares and 63 tie cells, 88.2 um2, which is 0.97%
of the standard-cell area of release 1.2 (9,126 um2). That is the low end of
the usual 1 to 2%, because the outline is fixed since the freeze of release
1.1 and the die goes in dense, and the expected fixes are small. By the
library's average leakage at SS a group leaks about 0.13 uW, so all spares
together leak about 8 uW, far below 0.1% of the block's power.

flow/spares.tcl places the groups after the repair of the global placement
and before legalization, which then moves them by at most a few sites:

- 43 groups on a grid of 20 x 16 um over the core.
- 10 groups over ``u_control`` (AHB slave, register file, settings and
  access handshakes, and their core and ADC shadows), at the centres of ten
  equal slices of its cells from west to east; the three eastmost lie at the
  AHB pins.
- 4 groups over the hit output at the north edge.
- 6 groups over the first stages of the synchronizers.
- None within 4 um of a macro and none in the band of the ring row, whose
  channels carry the ring pins' wiring. A focus centre that falls there moves
  north or south by whole rows to the nearest free place.

The gates and tie cells are dont-touch, so repair neither sizes nor removes
them. The flops are not, because the tree builder stops at a dont-touch
flop. The scan chains are stitched before the spares exist, so the spare
flops stay out of them, and a spare flop that a fix puts to use is not
scanned. The scan shift check lists flops with a tied clock apart from the
chains. scripts/spare_report.py counts the spares that are free in a layout
by kind and region.

Metal-only ECO
--------------

A functional fix after the base's masks are made goes into the base's routed
database as a change of metal and vias alone. No cell of the base is added,
removed, moved or resized. The fix is an RTL patch in eco/, and make builds
the ECO in these steps:

- ``make eco-rtl`` copies rtl/ to build/eco/rtl and applies the patches of
  eco/ in name order. That copy is the design's RTL from release 1.3 on.
- ``make eco-synth`` synthesizes it with the script and settings of the
  base (build/eco/1_synth.v), the function that the patch must reach.
- ``make eco-patch`` (scripts/eco_patch.py) compares the base's routed
  netlist with the new one register by register on random signatures,
  takes the fan-in cone of each changed register's next state in the new
  netlist, cuts it at the nets whose function equals a net of the base,
  proves each cut and each patched next state exhaustively or by BDD, and
  maps the rest onto the spare kinds alone (build/eco/patch.json and
  patch.txt).
- ``make eco-synth-patched`` derives the same patch for the base's
  synthesized netlist and writes that netlist with it
  (build/eco/1_synth_patched.v, by scripts/apply_patch.py). This is the
  netlist that sign-off's equiv compares with the layout. The full
  synthesis of the patched RTL builds the reference update's multipliers
  differently from the base, and equiv left 29 of their registers
  undecided against the layout (run r19). sign-off's rtl check judges the
  layout against the patched RTL itself.
- ``make eco-spares`` (flow/eco_spares.tcl) binds each patch gate to the
  nearest free spare of its kind, takes its inputs off the tie net,
  connects it, moves the register pins, routes only the touched nets again
  (incremental global routing and detailed routing), gives a spare buffer to
  any moved pin whose hold slack falls under 5 ps, and fails
  if any cell of the base changed, a patch net has no wire, the router left
  a marker, or a path through the joined nets fails where the base met.
- ``make eco-report`` (scripts/eco_report.py) lists each spare used with
  its kind, place and distance to the logic it joins, the nets routed
  again, the spares left by kind and region, and the GDS layers that differ
  from the base's, and fails if one is not a metal or via layer. ``make
  eco-report-check`` shows that it fails on a GDS with one cell moved.
- ``make eco-equiv`` proves the ECO's routed netlist equal to the design's
  RTL.

With no patch in eco/ the stage stays in the flow and changes nothing. The
design's RTL is then a copy of rtl/, so make synthesizes once and takes the
base's synthesis as the patched one, the derived patch names no register,
``make eco-spares`` binds no spare and copies the base's database, DEF and
GDS, and the report shows no spare used and no mask changed.

For release 1.3 both sign-off configurations compared the result with the
base's DEF in a ``[frozen]`` section, which kept the ports, the placement,
the clock tree, the base layers, the pins, their order and the outline, and
let M1 to M7 and their vias change. Release 1.4 is a new layout and has no
such section. A later ECO on a frozen layout needs it again. That ECO keeps
the base's clock tree, so that the hit output registers keep the clock
arrival that the hit link needs at 1.2 GHz (see Speed grade of 1.2 GHz), and
it may not touch a clock net or a clock pin of those registers.

The fix of G3 mapped to 11 gates and no flop (build/eco/patch.txt, run
r19): 4 nand2, 2 nor2, 2 inv, 2 aoi21 and 1 oai21. Within 20 um of the
reload flags lie 9 groups of the base, with 18 free nand2, nor2 and inv and
9 aoi21 and oai21, and within 20 um of ``reset_cycles[0]`` lie 6 groups. The
patch thus took at most a quarter of any kind within reach, and the same
fix could have been made twice over.

Power
-----

Sign-off's power check runs the bench's workload run (48,063 core cycles,
40.08 us at 1.2 GHz) on the final netlist at TT with extracted parasitics,
and adds the specification's fixed figure for each register file on top of
the Liberty pin energies and leakage (1.8 mW a macro at 1.2 GHz and 1.5 mW
at 1.0 GHz, 18.0 and 15.0 mW for the ten). We call the rest the controlled
power: the standard cells, the clock trees, and the register files' clock
and data pins and leakage at their Liberty figures. Release 1.3 drew 31.34
and 27.12 mW (run r20), so 13.34 and 12.12 mW were controlled. The goals of
release 1.4 are 15% less controlled power at each grade, at most 29.33 and
25.30 mW, on the same workload, seeds and ``[power]`` settings.

Breakdown of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` (scripts/power_breakdown.py) splits a sign-off
power run by unit, register-file pin, clock gate and idle register group.
Cells that synthesis named without hierarchy go to the unit of the
registers, gates and macros that their outputs reach. The tables of 1.3
are runs/r21_power_breakdown_1200.txt and runs/r21_power_breakdown_1000.txt,
and those of the 1.4 RTL measures are in run r22.

.. list-table:: Controlled power by part (mW), sign-off's power check, 1.3 (run r20) and the 1.4 RTL measures (run r22)
   :header-rows: 1

   * - part
     - 1.3 at 1.2 GHz
     - r22 at 1.2 GHz
     - 1.3 at 1.0 GHz
     - r22 at 1.0 GHz
   * - rings (register files, write registers, gates)
     - 4.85
     - 4.68
     - 4.81
     - 4.66
   * - reference RAM
     - 0.92
     - 0.89
     - 0.79
     - 0.76
   * - MAC lanes and peak tracking
     - 2.27
     - 2.14
     - 1.89
     - 1.78
   * - clock trees
     - 1.85
     - 1.57
     - 1.59
     - 1.36
   * - clock gates
     - 0.12
     - 0.11
     - 0.10
     - 0.10
   * - window path (arbiter, fetch, interpolator)
     - 1.04
     - 0.71
     - 0.88
     - 0.60
   * - front ends
     - 0.57
     - 0.51
     - 0.57
     - 0.51
   * - repair and hold buffers
     - 0.51
     - 0.50
     - 0.44
     - 0.43
   * - hit output and hit FIFO
     - 0.39
     - 0.17
     - 0.34
     - 0.17
   * - trigger FIFOs
     - 0.16
     - 0.08
     - 0.14
     - 0.07
   * - reference logic, fit, control and the rest
     - 0.66
     - 0.68
     - 0.56
     - 0.58
   * - controlled power
     - 13.34
     - 12.05
     - 12.12
     - 11.02

The register files take 5.87 mW of the 13.34 at 1.2 GHz, and outside the
resets their accesses are the ones that the function needs. Each clock
edge at a macro pin costs 1.345 pJ, two edges an access.

- Each ring is written once per ADC word while its channel records (6,378
  writes a ring in the workload, against 6,379 words), 0.43 mW a ring. A
  64-bit word holds exactly four samples and the tag.
- The reference is read in 16 words per granted event (10,495 reads,
  against 10,464 for the 654 granted events; the rest are AHB reads),
  0.72 mW at 1.2 GHz. Dropped events are not prefetched.
- A fetched window reads the 4 words that its 13 samples span, 0.04 mW a
  ring.
- The wrappers opened every macro clock gate through a reset, so that in
  the workload's final reset of 220 ns each macro on clk_core was clocked
  264 times with nothing to do: 46% of the rings' read edges and every
  edge of the hit FIFO's, which no record entered because none waited.

The standard cells take 7.47 mW at 1.2 GHz. Of the 12,814 flops, 12,042 are
behind a clock gate. The gates that hold most power are the correlator's
two (1,113 flops), open in 51% of the cycles because the workload keeps the
engine busy for about half its length. These registers did no useful work:

- The window fetch's pair registers (256 flops) loaded the ring read data
  in every cycle with no gate, and change in 1% of cycles (0.35 mW).
- The hit output's skid and output registers (128 flops) had gates that
  never close while ``hit_ready`` is high (0.18 mW), and ``hit_data``
  toggled on the link between records.
- The correlator's peak registers and lag value (133 flops) sat behind the
  correlator's gate but change only on a finished lag, one cycle in four.
- Each trigger FIFO's pointers (96 flops in all) were clocked in every
  cycle of both clocks, and each front end's working copy of the applied
  settings (41 flops) reloaded unchanged values whenever no pulse window
  was open.

Each ungated sink also loads the ungated part of its clock tree, which
toggles in every cycle: at 1.2 GHz that part drew 1.19 mW for 701 flops,
109 clock gates and the register-file gates.

Measures
~~~~~~~~

The changed gates are listed below. Each is an ICG whose enable is sampled
in the cycle before the edge that it passes. Every gate opens in scan shift
(``scan_en`` on its test enable). Where the table says so it also opens
through the reset named there, so that the registers behind it see their
synchronous reset.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - open in reset
   * - ``u_window.u_fetch.u_pair_gate``
     - pair registers (4 x 64), the ring read data of each channel pair
     - a window is fetched (``active``, from the cycle after the grant to
       the decide cycle, phases 0 to 6); the centre register reads them in
       phases 2 to 5
     - the core reset, during which the pair selects are 0, so they clear
   * - ``u_engine.u_hit_output.u_skid_gate``
     - skid data (64)
     - a record arrives (hit FIFO read data or the bypass) while the skid is
       empty
     - no; the skid data is read only while the skid is valid
   * - ``u_engine.u_hit_output.u_data_gate``
     - ``hit_data`` (64)
     - the output is free (``hit_valid`` low or ``hit_ready`` high) and a
       record is in the skid or arriving
     - the core reset; ``hit_data`` resets to 0
   * - ``u_engine.u_correlator.u_value_gate``
     - lag value (32)
     - the add that finishes a lag, which also sets the lag value's valid
     - the core reset
   * - ``u_engine.u_correlator.u_peak_gate``
     - peak lag, peak and its two neighbours, the wait flag (101)
     - a lag value is valid; the registers change under that valid alone
     - the core reset
   * - gates of the rings, the reference and the hit FIFO
     - register-file clock pins
     - the port's enable alone
     - no; the macros have no reset
   * - ``u_tfifo_N.u_write_gate``
     - write pointer and its Gray copy (6)
     - a push that is not refused as full
     - the FIFO's write-side reset: the ADC reset or the ADC copy of the
       core reset, as for every crossing
   * - ``u_tfifo_N.u_read_gate``
     - read pointer and its Gray copy (6)
     - a pop of a FIFO that is not empty
     - the read-side reset: the core reset, the core copy of the ADC reset,
       or the wait for the core enables to reload
   * - ``u_fe_N.u_settings_gate``
     - the clk_adc working copy of the channel's enable, threshold, base
       shift, pre-trigger margin and rise threshold (41)
     - as in 1.3 (the front end's clock is on and no pulse window stays
       open into the next word), and one of the five clk_adc applied
       settings differs from its copy
     - the ADC reset

The gains below are sign-off's power check on the routed layout after each
step (run r22), against the layout before it; the threshold-voltage step's
is the release layout against run r22's (run r23). The flow's own estimate
at placement and clock tree (``make power-estimate``) was ready only after
these steps, so none of them was judged by it; it reads 7% above sign-off
and serves to compare measures at one stage.

.. list-table::
   :header-rows: 1

   * - step
     - answers
     - gain at 1.2 / 1.0 GHz (mW)
     - cost
   * - pair registers, hit output registers, peak registers and lag value
     - window fetch, hit output, peak tracking, ungated tree
     - 0.85 / 0.70
     - three ICGs; the late ``hit_ready`` reaches the output gate through
       one AND, as in 1.3
   * - register-file gates shut in resets, FIFO pointers and front-end
       copies loaded only on a change
     - in-reset macro clocks, idle registers
     - 0.44 / 0.40
     - 16 ICGs and a 41-bit compare a front end, whose inputs are static
   * - clusters of 30 sinks for the tree's leaves instead of 20
     - clock-tree buffers
     - none measurable (0.03 at 1.0 GHz), not taken
     - 12% fewer clock buffers
   * - threshold-voltage recovery after routing (flow/vt_recover.tcl)
     - SLVT and LVT cells with slack at both grades
     - the release layout against run r22 (run r23)
     - setup slack at 1.2 GHz, held 10 ps over the ECO's worst

About 0.21 mW of the second step at 1.2 GHz comes from the register files
no longer being clocked during the workload's final reset. In a system the
gain scales with the time spent in reset.

Measures weighed and not taken:

- Operand isolation of the MAC lanes. At 8 lanes every slot uses all eight
  products (288 products in 36 slots), and the correlator's gate stops the
  operands between events, so no product is ever discarded.
- Isolation of the interpolator and divider. Their registers are behind
  gates open 21% and 13% of cycles, and their operands hold between uses.
- A gate above the correlator's and interpolator's gates, for whole
  pipelines between events. Their own gates already close then, so a gate
  above them would save only their clock pins and the trunk to them (about
  0.05 mW), and it would add a level of insertion delay to the engine's
  branches.
- Reading only the 12-bit tops of the reference for the correlation (6 of
  16 words an event, about 0.45 mW at 1.2 GHz). The write-back takes the
  full 32-bit points from the prefetch store, and the tops and low parts
  fill a channel's 16 words only if points straddle words, so an AHB point
  access would touch up to four words. We left it for a later release
  with its own review, because it changes the reference read-modify-write.
  Release 1.5 takes it (Second pass).
- Downsizing beyond repair. The repair buffers (0.44 mW at 1.2 GHz) sit on
  the correlator's and interpolator's paths, which close at 1.2 GHz with
  31 ps to spare.
- Gating the pointer synchronizers and the coarse-time copies, which must
  sample in every cycle.

What limits the result
~~~~~~~~~~~~~~~~~~~~~~

With the RTL measures the controlled power fell by 1.29 mW at 1.2 GHz and
1.10 mW at 1.0 GHz (9.7% and 9.1%, run r22), short of the 2.01 and 1.82 mW
that the goals ask. The rest of the controlled power is set by the
function at the library's figures:

- The register files take 5.7 mW at 1.2 GHz and 5.5 mW at 1.0 GHz at the
  accesses that the function needs: the ring writes (3.45 mW, on clk_adc
  at both grades), the reference prefetch (0.72 mW at 1.2 GHz) and the
  macros' leakage (1.29 mW).
- The MAC lanes (2.1 mW at 1.2 GHz) use every product of every slot while
  an event is correlated, and the workload keeps them busy for half its
  length.
- The clock trees and the front ends (2.1 mW) reach sinks that toggle in
  every cycle of their clocks.

In release 1.4 the goals therefore stood under the rule of three attempts,
with the best figures in signoff/pending: the RTL measures, the larger clusters of the
clock tree (no gain), and the threshold-voltage step. The largest measure
left was the split of the reference into tops and low parts above, which
the second pass takes.

Second pass: the data flow (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 reached 29.97 and 25.95 mW (run r23), 0.64 and 0.65 mW above
the goals, with the data flow of 1.3. For the second pass the breakdown
gained four tables (runs/r24_power_causes_1200.txt and
runs/r24_power_causes_1000.txt, on the sign-off runs of the 1.4 release):

- Reference. Every taken event reads all 16 words of its channel (10,464
  prefetch reads at 1.2 GHz, 31 AHB reads, no fold in the workload), while
  the correlation needs the 12-bit tops, 6 words. Reading only those would
  save 0.44 mW at 1.2 GHz and 0.37 mW at 1.0 GHz at 2.69 pJ a read, and
  0.09 and 0.08 mW in the store registers.
- MAC lanes (2.08 and 1.73 mW). Their 1,023 registers take 1.20 mW at 1.2
  GHz, of which 0.45 mW is the 31-point ring that turns by 8 points a slot.
  Both operands change in every slot, 0.43 toggles a bit a slot on average,
  and the lanes' logic makes 1.26 product toggles for each operand toggle.
  The activity is from a zero-delay simulation, so the glitch share cannot
  be read from it.
- Clock trees. The ungated part of clk_core (0.86 mW at 1.2 GHz) feeds 116
  clock gates, 12 register-file gates and 397 flops. Other engine logic (30
  gates, 105 flops) and the reference (37 gates, 51 flops) take 0.36 mW of
  it. clk_adc and hclk add 0.15 and 0.04 mW.
- Repair buffers (3,644, 0.38 mW). By cause, timing repair put in 2,642 of
  them (0.32 mW, 1,873 during timing-driven placement), the design repair
  430 for fanout and slew, and the port rule 572. By path, the MAC lanes'
  own paths hold 304 (0.17 mW), the scan enable's tree 914 (0.03 mW) and
  the ADC inputs 384 (0.01 mW). The two views overlap. The design repair
  found 8 slew and 666 fanout violations and no long wire.

Measures taken. Each was judged with ``make power-estimate`` at placement
against release 1.4 at the same stage, on the estimate's own scale, and the
set was confirmed with sign-off's power check on the routed layout (run
r25).

.. list-table::
   :header-rows: 1

   * - measure
     - cause answered
     - estimate at placement, 1.2 / 1.0 GHz
     - cost
   * - reference tops stored apart from the low parts; the prefetch reads
       the 6 tops words, a fold reads the 10 low words
     - 16 reads an event where 6 are needed
     - -0.39 / -0.31 mW (30.18 to 29.79, 26.23 to 25.92)
     - 618 fewer flops but a 2:1 mux on each store and low-buffer bit, 72
       small clock gates in place of 33; 1,398 more cells and 61 um2 more
       area at synthesis; a fold's write-back ends 26 cycles after its peak
       (22 before); an AHB point access takes 2 or 3 words, and a read can
       wait 16 cycles more
   * - MAC slots by reference group, nine lags in a row with the reference
       operand held; a lane shift register in place of the ring; one running
       sum a lag
     - both operands changing every slot, the ring's 372 flops
     - -1.29 / -1.09 mW (30.18 to 28.89, 26.23 to 25.14)
     - 936 fewer cells and 69 um2 less area at synthesis; worst correlator
       path at clock tree +36.6 ps (+24.9 in 1.4); the lane count scales the
       interval as 9 * ceil(32 / MAC_LANES) + 1 (Throughput and latency)

The estimate reads the MAC lanes about 40% above sign-off (2.91 against
2.08 mW in 1.4) and the register files close to it, so its gains are
compared only with each other. On the routed layout of both measures
(run r25) sign-off's power check gives:

.. list-table:: Power by part (mW), sign-off's power check, release 1.4 (run r23) and both measures (run r25)
   :header-rows: 1

   * - part
     - 1.4 at 1.2 GHz
     - r25 at 1.2 GHz
     - 1.4 at 1.0 GHz
     - r25 at 1.0 GHz
   * - power_mw
     - 29.97
     - 28.28
     - 25.95
     - 24.54
   * - reference RAM (pins and leakage)
     - 0.89
     - 0.47
     - 0.76
     - 0.42
   * - reference logic and update
     - 0.23
     - 0.12
     - 0.19
     - 0.10
   * - MAC lanes
     - 2.08
     - 1.06
     - 1.73
     - 0.88
   * - clock tree, ungated
     - 1.05
     - 1.21
     - 0.91
     - 1.03
   * - clock tree, gated
     - 0.56
     - 0.44
     - 0.49
     - 0.39
   * - repair buffers
     - 0.38
     - 0.24
     - 0.33
     - 0.21
   * - rings
     - 4.68
     - 4.68
     - 4.66
     - 4.66
   * - controlled power
     - 11.97
     - 10.28
     - 10.95
     - 9.54

The goals of 29.33 and 25.30 mW are met by 1.05 and 0.76 mW: 22.9% and
21.3% less controlled power than release 1.3, where 15% was asked. The
reference's field gates sit on the ungated tree, which grew by 0.16 mW at
1.2 GHz, and the repair buffers fell with the MAC lanes' paths. The tables
are runs/r25_power_breakdown_1200.txt and runs/r25_power_breakdown_1000.txt.

The new gates of the second pass are ICGs like the others. Every one opens
in scan shift.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - open in reset
   * - ``u_engine.u_reference.g_store[s].g_word[w].g_pair[f].u_gate`` (40)
     - the field of store slot s that tops word w and point pair f share
     - the read of word w into slot s, or the fold's result of pair f into
       the held slot s
     - no; the store is read only once loaded
   * - ``u_engine.u_reference.g_low[v].g_pair[f].u_gate`` (24)
     - the field of the low buffer that low word v and pair f share
     - the read of low word v, or the fold's result of pair f
     - no
   * - ``u_engine.u_reference.g_rdata[n].u_gate`` (8)
     - nibble n of the AHB read data
     - a landed AHB read word that holds nibble n of the point
     - no; read only with ``ref_done``
   * - ``u_engine.u_correlator.u_ref_gate``
     - the lanes' reference operands (96)
     - lag 0 of a group
     - no; read only under the issue's valid
   * - ``u_engine.u_correlator.u_sample_gate``
     - the lanes' sample operands (96)
     - every issued slot but lag 0 of groups 1 to 3, whose samples the
       shift has already left in place
     - no
   * - ``u_engine.u_correlator.g_lag[l].u_gate`` (9)
     - lag l's running sum (28)
     - the add of lag l in groups 0 to 2
     - no; the sum of group 0 replaces it

Measures weighed and not taken:

- A parent gate above gates whose enables it covers, for the point buffer's
  20 beat gates and the reference's 64 field gates. The field gates of one
  store slot open only for that slot's reads and the fold's results, so one
  gate a slot could take about 40 sinks off the ungated tree. It adds a gate
  level to those branches, whose insertion and skew the tree must then
  match, and the two measures above meet the goals (run r25), so we did not
  take it.
- The repair buffers. The largest class, the MAC lanes' own paths, changed
  with the new slot order, and the scan enable's and the ADC inputs'
  buffers follow from the fanout and the port rule. We left the repair to
  the flow.
- A glitch-free multiplier structure. The sign-off activity has no glitches,
  so no gain could be shown, and the product split over two stages already
  stops a glitch at each register.

What the second pass leaves:

- The workload has no fold. A fold still reads all 16 words, so with every
  event folding the reads are those of 1.4, and the gain falls with the
  share of events that fold.
- The MAC lanes' order serves 8 lanes. A build at another lane count would
  need the order of release 1.4.

Power with folds
~~~~~~~~~~~~~~~~

To measure the fold we ran sign-off's power check on the release 1.5 layout
with the bench's learn run as the workload. In that run every channel learns
and every event passes the cuts, so all 460 events fold and write their
reference back. The study configuration signoff/parkes_ctu_folds.toml
includes a grade's sign-off configuration as it is and names the run in
``power.workload``, so the locked ``[power]`` settings and the goals'
workload do not change. ``signoff run signoff/parkes_ctu_folds.toml --only
power`` gives 1.2 GHz, and ``-D config=parkes_ctu`` gives 1.0 GHz. The check
passed at both grades with every pin annotated (run r27).

.. list-table:: Sign-off's power check on the workload (run r26) and on the learn run (run r27), power in mW
   :header-rows: 1

   * - part
     - workload at 1.2 GHz
     - learn at 1.2 GHz
     - workload at 1.0 GHz
     - learn at 1.0 GHz
   * - power_mw
     - 28.23
     - 28.92
     - 24.51
     - 25.63
   * - controlled power
     - 10.23
     - 10.92
     - 9.51
     - 10.63
   * - reference (RAM, logic and update, their gates)
     - 0.62
     - 1.68
     - 0.55
     - 1.66
   * - the fold's part of the reference
     - 0.05
     - 1.12
     - 0.05
     - 1.11
   * - rings
     - 4.68
     - 5.10
     - 4.66
     - 5.11
   * - MAC lanes
     - 1.06
     - 0.68
     - 0.88
     - 0.68
   * - events taken, folds
     - 654, 0
     - 460, 460
     - 547, 0
     - 460, 460
   * - run length (us)
     - 40.08
     - 54.16
     - 40.33
     - 54.41

The learn run is not the workload with folds added. It offers 23 events/us
against 37, so its engine runs below saturation at both grades and its MAC
lanes draw less. It also reads all 256 reference points back after the
stream, which makes it 14 us longer, and the rings are written for that time
too (9,898 writes a ring against 6,378). The learn run lies 0.41 mW below the
goal of 29.33 mW at 1.2 GHz and 0.33 mW above the goal of 25.30 mW at 1.0
GHz. The goals are judged on the workload alone.

The fold takes 1.12 of the reference's 1.68 mW at 1.2 GHz (66.7%, and
66.9% at 1.0 GHz). Every fold reads the 10 low words and writes all 16
words back, as planned. The write-back writes take 0.37 mW, the low-word
reads 0.23 mW, the update pipeline 0.37 mW, the low buffer 0.10 mW, and the
write-back sequence and the update points 0.06 mW. The prefetch reads take
0.14 mW and the macro's leakage 0.13 mW. A fold costs about 132 pJ at either
grade, 70 pJ of it in the register file's 26 accesses, and the fold's logic
draws 0.05 mW when idle. The tables are runs/r27_power_folds_1200.txt and
runs/r27_power_folds_1000.txt, whose section 7 splits the reference power
by purpose. ``--mac-lanes 8`` in ``POWER_BREAKDOWN_FLAGS`` gives the
breakdown the lane count, which only the workload run prints.

Clock trees and scheduled skew
------------------------------

The clk_core tree is built from a trunk on M5 and M6 with LVT buffers, for at
most 350 ps insertion and 80 ps skew at SS. The clk_adc tree has the same
bounds. We first aimed the ADC capture registers at 170 ps at SS, so that
they would hold the 200 ps minimum input delay without padding. The built
tree puts them near 210 ps, and hold repair then pads only a few of their
inputs, with a share of the hold buffer budget well under 1% and tens of ps
of hold slack left at SS and FF (doc/clocking.rst gives the figures). The
capture registers therefore carry no latency target of their own beyond the
350 ps limit. The schedule below is the starting
point. Each offset is set from placed timing, at most 120 ps, and met within
15 ps at SS. Buffer delays shrink to about 0.55 of SS at FF, so the FF value
is written beside each.

.. list-table::
   :header-rows: 1

   * - sink group
     - offset at SS
     - at FF
     - reason
   * - ring ``wclk`` pins
     - -100 ps
     - about -55 ps
     - 50 ps hold of the macro on 136 write inputs
   * - ring ``rclk`` pins
     - -80 ps
     - about -44 ps
     - 218 ps read access into the pair mux registers
   * - ``u_reference`` and ``u_hit_fifo`` clock pins
     - -60 ps
     - about -33 ps
     - 50 ps hold on their inputs

Budgets
-------

- Hold buffers stay under 8% of standard-cell area.
- SLVT stays at or below 32% of cells. Logic, data buffers, repair cells
  and flops on failing paths may take it. Clock-tree buffers and the gates
  of register groups do not, and the gates of the register-file clock pins
  may, for the drive of their 25 fF pins (see Speed grade of 1.2 GHz).
- After the hold ECO, cells move up in threshold voltage on the routed
  database, SLVT to LVT and then LVT to RVT, where every path through them
  keeps 10 ps over the ECO's worst setup slack at SS (20 ps at least) and
  the ECO's 5 ps of hold at SS and FF. Clock-tree cells and gates, spares,
  dont_touch cells, macros and the scan enable tree keep their flavour;
  flops may move.
- Setup uncertainty is 3% of each period, hold uncertainty 8 ps, and 5% OCV
  is applied at every corner.
- Static IR drop stays within 3% a rail, counting 1.5 mW more on each macro.
