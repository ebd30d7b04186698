`timescale 1ns / 1ps

module parkes_ctu_apply_tb;

`include "parkes_ctu_harness.svh"
`include "parkes_ctu_more.svh"

// SETTING SETS

localparam int FIRST = 0;
localparam int SECOND = 1;
localparam int DEFAULTS = 2;
localparam int UNKNOWN = -1;

localparam int          CHANNELS = 5;                 // channels 0 to 4 carry pulses
localparam logic [7:0]  PULSED = 8'h1F;
localparam logic [11:0] OPEN_THRESHOLD = 12'd100;
localparam logic [11:0] SHUT_THRESHOLD = 12'd2047;   // above the 1800 peak of the pulse
localparam int          CF_POS = 10;                  // REF_CFG default

string set_names [3] = '{"first", "second", "default"};

function automatic string set_name(input int set);
  return set == UNKNOWN ? "unknown" : set_names[set];
endfunction

// Channel 0 shows the taps and the amplitude cut of the core, channels 1
// and 2 the thresholds of the ADC domain, and channels 3 and 4 the enables
// of both domains.
function automatic logic [7:0] set_enables(input int set);
  case (set)
    FIRST:   return 8'h0F;
    SECOND:  return 8'h17;
    default: return 8'h00;
  endcase
endfunction

function automatic logic [11:0] set_threshold(input int set, input int channel);
  if (set == FIRST && channel == 2 || set == SECOND && channel == 1)
    return SHUT_THRESHOLD;
  return OPEN_THRESHOLD;
endfunction

function automatic bit set_halved(input int set);
  return set == SECOND;
endfunction

// The second cut takes no event below 2047, so it refuses every pulse.
function automatic logic [31:0] set_amp_cut(input int set);
  return set == SECOND ? 32'h07FF_07FF : 32'h07FF_0040;
endfunction

function automatic bit set_triggers(input int set, input int channel);
  return set_enables(set)[channel] && set_threshold(set, channel) == OPEN_THRESHOLD;
endfunction

function automatic logic [7:0] trigger_pattern(input int set);
  logic [7:0] pattern = '0;
  for (int c = 0; c < CHANNELS; c++)
    pattern[c] = set_triggers(set, c);
  return pattern;
endfunction

function automatic int shaped_point(input int point, input bit halved);
  int acc = 0;
  int value;
  for (int tap = 0; tap < 4; tap++)
    acc += shaped_tap(point % 4, tap, halved) * pulse_sample(point / 4 + tap);
  value = (acc + 256) >>> 9;
  return value > 2047 ? 2047 : value < -2048 ? -2048 : value;
endfunction

// Amplitude and anchor cuts. The pulse has neither a pile-up nor an edge
// flag, and the observation checks both flags on every hit.
function automatic bit set_accepts(input int set);
  int amplitude = expected_amplitude(set_halved(set));
  logic [31:0] cut = set_amp_cut(set);
  int anchor = 0;
  while (2 * shaped_point(anchor, set_halved(set)) < amplitude)
    anchor++;
  return amplitude >= int'(cut[11:0]) && amplitude <= int'(cut[27:16])
      && anchor - CF_POS >= 0 && anchor - CF_POS <= 8;
endfunction

// The pulse peaks on point 25 for both tap sets. A reference of three
// points around 21 keeps the correlation peak on lag 4, clear of the edge
// lags, where the unnormalized correlation would put the learned shape.
function automatic logic [31:0] reference_point(input int point);
  return point == 21 ? 32'(64) << 20 : point == 20 || point == 22 ? 32'(32) << 20 : 32'h0;
endfunction

// RANDOM CHOICES

int unsigned random_state = 32'h2F6B_91C3;

function automatic int unsigned next_random(input int unsigned range);
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state % range;
endfunction

// BUS

// Every burst goes through this one process. The simulator builds a copy
// of a timed task at each call, and the bus master is the largest.
bit bus_request = 1'b0;
int bus_items = 0;
bit bus_at_edge = 1'b0;

initial
  forever begin
    wait (bus_request);
    ahb_burst(bus_items, bus_at_edge);
    bus_request = 1'b0;
  end

task automatic burst(input int items, input bit at_edge = 1'b0);
  bus_items = items;
  bus_at_edge = at_edge;
  bus_request = 1'b1;
  wait (!bus_request);
endtask

task automatic read_word(input logic [11:0] address, output logic [31:0] data);
  set_transfer(0, 1'b0, address);
  burst(1);
  data = burst_rdata[0];
  if (burst_error[0] || !burst_done[0])
    fail($sformatf("read of 0x%03h got ERROR", address));
endtask

localparam int LIST_MAX = 32;

logic [11:0] list_address [LIST_MAX];
logic [31:0] list_data [LIST_MAX];
logic [31:0] list_mask [LIST_MAX];
int          list_count = 0;

function automatic void list_add(input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
  list_address[list_count] = address;
  list_data[list_count] = data;
  list_mask[list_count] = mask;
  list_count++;
endfunction

// Writes or reads the list in bursts of back-to-back transfers. Reads are
// compared with the data under the mask.
task automatic flush_list(input bit write, input string what);
  int done = 0;
  int size;
  while (done < list_count) begin
    size = list_count - done < BURST_MAX ? list_count - done : BURST_MAX;
    for (int i = 0; i < size; i++)
      set_transfer(i, write, list_address[done + i], list_data[done + i]);
    burst(size);
    for (int i = 0; i < size; i++)
      if (burst_error[i] || !burst_done[i])
        fail($sformatf("%s: %s 0x%03h failed", what, write ? "write to" : "read of", list_address[done + i]));
      else if (!write && (burst_rdata[i] & list_mask[done + i]) !== (list_data[done + i] & list_mask[done + i]))
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, list_address[done + i],
                       burst_rdata[i], list_data[done + i], list_mask[done + i]));
    done += size;
  end
  list_count = 0;
endtask

task automatic write_set(input int set);
  list_add(CTRL_ADDR, 32'(set_enables(set)));
  list_add(AMP_CUT_ADDR, set_amp_cut(set));
  for (int c = 0; c < 8; c++)
    list_add(thresh_addr(c), 32'(set_threshold(set, c)));
  for (int phase = 0; phase < 4; phase++)
    for (int tap = 0; tap < 4; tap++)
      list_add(tap_addr(phase, tap), 32'(shaped_tap(phase, tap, set_halved(set))) & 32'h3FF);
  flush_list(1'b1, $sformatf("%s set", set_name(set)));
endtask

task automatic bus_address(input bit write, input logic [11:0] address);
  hsel = 1'b1;
  htrans = 2'b10;
  haddr = address;
  hwrite = write;
  hsize = 3'd2;
endtask

task automatic bus_idle();
  hsel = 1'b0;
  htrans = 2'b00;
endtask

// Polls APPLY, or STATUS until both domains are out of reset.
task automatic wait_idle(input logic [11:0] address, input logic [31:0] mask, input int polls, input string when);
  logic [31:0] data;
  for (int poll = 0; poll < polls; poll++) begin
    read_word(address, data);
    if ((data & mask) == '0)
      return;
  end
  fail($sformatf("%s: 0x%03h still reads 0x%08h after %0d polls", when, address, data, polls));
endtask

// OBSERVATION

localparam int SETTLE_WORDS = 96;     // ADC reload and baseline acquisition
localparam int OBSERVE_WORDS = 100;

int held = DEFAULTS;   // set that both domains were last seen to hold

// EARLY PULSE AFTER HRESETN

localparam int PROBE_WORDS = 12;   // past the 8-cycle completion, well inside 64 words

int probe_first = -1;   // first hit after the early pulse, -1 with none sent

// Channel 0 stays enabled through the trial, so it must detect a pulse at
// once, with no new baseline acquisition.
task automatic send_probe();
  wait_words(PROBE_WORDS);
  probe_first = hit_count;
  send_pulses(8'h01);
endtask

task automatic check_probe(input string when);
  int hits = 0;
  int stray = 0;
  if (probe_first < 0)
    return;
  for (int i = probe_first; i < hit_count && i < HIT_MAX; i++)
    if (hit_channel(hit_log[i]) == 0)
      hits++;
    else
      stray++;
  if (hits != 1 || stray != 0)
    fail($sformatf("%s: a pulse on channel 0 %0d words after hresetn gave %0d hits and %0d of other channels, expected one",
                   when, PROBE_WORDS, hits, stray));
  else
    $display("%s: channel 0 took a pulse %0d words after hresetn", when, PROBE_WORDS);
  probe_first = -1;
endtask

function automatic string adc_view(input logic [7:0] triggered);
  for (int set = FIRST; set <= DEFAULTS; set++)
    if (triggered == trigger_pattern(set))
      return $sformatf("the %s set", set_name(set));
  return $sformatf("neither set (channels 0x%02h trigger)", triggered);
endfunction

function automatic string core_view(input int full, input int halved, input int other, input int accepted,
                                    input int rejected, input logic [7:0] hit_mask, input logic [7:0] drop_mask);
  string taps = "no taps seen";
  string cut = "no cut seen";
  if (full + halved + other == 0 && drop_mask == '0)
    return "nothing that shows";
  if (other > 0)
    taps = "taps of neither set";
  else if (full > 0 && halved > 0)
    taps = "both tap sets";
  else if (full > 0)
    taps = "full taps";
  else if (halved > 0)
    taps = "halved taps";
  if (accepted > 0 && rejected > 0)
    cut = "both cuts";
  else if (accepted > 0)
    cut = "the open cut";
  else if (rejected > 0)
    cut = "the closed cut";
  return $sformatf("%s, %s, channels 0x%02h enabled and 0x%02h disabled", taps, cut, hit_mask, drop_mask);
endfunction

// One pulse on each of channels 0 to 4. Both domains must hold the expected
// set: the right channels trigger, every record becomes a hit, and each hit
// has the amplitude and cut decision of that set.
task automatic observe(input int expected, input string when);
  logic [15:0] drops [2][CHANNELS];
  logic [63:0] hit;
  int first = 0;
  int channel;
  int amplitude;
  int full_scale = expected_amplitude(1'b0);
  int half_scale = expected_amplitude(1'b1);
  int hits [CHANNELS];
  logic [7:0] triggered = '0;
  logic [7:0] hit_mask = '0;
  logic [7:0] drop_mask = '0;
  int full = 0;
  int halved = 0;
  int other = 0;
  int accepted = 0;
  int rejected = 0;
  int flagged = 0;
  int stray = 0;
  bit good = 1'b1;

  // DROPS before and after the pulses
  wait_words(SETTLE_WORDS);
  check_probe(when);
  for (int pass = 0; pass < 2; pass++) begin
    for (int c = 0; c < CHANNELS; c++)
      set_transfer(c, 1'b0, drops_addr(c));
    burst(CHANNELS);
    for (int c = 0; c < CHANNELS; c++) begin
      if (burst_error[c] || !burst_done[c])
        fail($sformatf("%s: read of DROPS %0d failed", when, c));
      drops[pass][c] = burst_rdata[c][15:0];
    end
    if (pass == 0) begin
      first = hit_count;
      send_pulses(PULSED);
      wait_words(OBSERVE_WORDS);
    end
  end

  // hits by channel, amplitude and cut
  for (int c = 0; c < CHANNELS; c++)
    hits[c] = 0;
  for (int i = first; i < hit_count && i < HIT_MAX; i++) begin
    hit = hit_log[i];
    channel = hit_channel(hit);
    if (channel >= CHANNELS) begin
      stray++;
      continue;
    end
    hits[channel]++;
    amplitude = int'($signed(hit[37:26]));
    if (amplitude == full_scale)
      full++;
    else if (amplitude == half_scale)
      halved++;
    else
      other++;
    if (hit[61])
      accepted++;
    else
      rejected++;
    if (hit[62] || hit[63])
      flagged++;
  end
  // verdict
  for (int c = 0; c < CHANNELS; c++) begin
    hit_mask[c] = hits[c] > 0;
    drop_mask[c] = drops[1][c] != drops[0][c];
    triggered[c] = hit_mask[c] || drop_mask[c];
    if (hits[c] != int'(set_triggers(expected, c)) || drop_mask[c])
      good = 1'b0;
  end
  if (stray > 0 || flagged > 0 || other > 0)
    good = 1'b0;
  if (set_halved(expected) ? full > 0 : halved > 0)
    good = 1'b0;
  if (set_accepts(expected) ? rejected > 0 : accepted > 0)
    good = 1'b0;

  if (good) begin
    $display("%s: both domains hold the %s set", when, set_name(expected));
    held = expected;
  end else begin
    fail($sformatf("%s: expected the %s set in both domains; the ADC domain holds %s, the core %s%s",
                   when, set_name(expected), adc_view(triggered),
                   core_view(full, halved, other, accepted, rejected, hit_mask, drop_mask),
                   stray + flagged > 0 ? $sformatf(" (%0d hits of other channels, %0d flagged)", stray, flagged) : ""));
    held = UNKNOWN;
  end
endtask

function automatic int next_set();
  return held == FIRST ? SECOND : FIRST;
endfunction

// PLAIN APPLY

int busy_length = 0;   // reads of APPLY that return 1 after a plain apply

// The APPLY write is followed by a read of APPLY in every cycle.
task automatic plain_apply(input int set, output int length);
  int item = 0;
  bit seen_idle = 1'b0;
  length = 0;
  write_set(set);
  for (int round = 0; round < 4 && !seen_idle; round++) begin
    for (int i = 0; i < BURST_MAX; i++)
      set_transfer(i, 1'b0, APPLY_ADDR);
    if (round == 0)
      set_transfer(0, 1'b1, APPLY_ADDR, 32'h1);
    burst(BURST_MAX, round > 0);
    for (int i = round == 0 ? 1 : 0; i < BURST_MAX && !seen_idle; i++) begin
      if (burst_error[i] || !burst_done[i] || burst_cycles[i] != 1)
        fail($sformatf("APPLY read %0d during the apply: error %0d, %0d cycles", item, burst_error[i], burst_cycles[i]));
      if (burst_rdata[i][0])
        length++;
      else
        seen_idle = 1'b1;
      item++;
    end
  end
  if (!seen_idle)
    fail($sformatf("APPLY still reads 1 %0d cycles after the apply", length));
endtask

// DOMAIN RESETS

localparam int NO_DOMAIN = 0;
localparam int CORE = 1;
localparam int ADC = 2;

localparam int      HRESET_CYCLES = 20;        // 100 ns, the minimum
localparam int      HRESET_LONG_CYCLES = 40;   // holds a whole domain reset inside it
localparam realtime DOMAIN_NS = 110.0;
localparam realtime LATE_NS = 150.0;

string domain_name [3] = '{"", "rst_core_n", "rst_adc_n"};

realtime last_adc_edge = 0.0;
bit      domain_released = 1'b1;

always @(posedge clk_adc) last_adc_edge = $realtime;

// A reset edge is kept 50 ps clear of the core and ADC edges, so that no
// simulator has to order the two within one time step.
task automatic clear_of_edges();
  realtime core_position = $realtime - last_core_edge;
  realtime adc_position = $realtime - last_adc_edge;
  if (core_position < 0.05 || core_position > core_period_ns - 0.05
      || adc_position < 0.05 || adc_position > ADC_PERIOD_NS - 0.05)
    #0.2;
endtask

task automatic set_domain_reset(input int domain, input logic level);
  clear_of_edges();
  if (domain == CORE)
    rst_core_n = level;
  else if (domain == ADC)
    rst_adc_n = level;
endtask

function automatic logic [2:0] domain_mask(input int domain);
  return domain == CORE ? 3'b001 : 3'b010;
endfunction

// Started when hresetn falls. A late release comes after hresetn rises,
// an early one inside the long hresetn.
task automatic domain_side(input int domain, input bit assert_now, input bit late, input realtime held_since);
  realtime cut_at = $realtime;
  realtime asserted_at = held_since;
  realtime release_at;
  if (assert_now) begin
    #(real'(next_random(4000)) / 1000.0);
    set_domain_reset(domain, 1'b0);
    asserted_at = $realtime;
  end
  if (late) begin
    wait (hresetn);
    #(LATE_NS);
  end else begin
    release_at = asserted_at + DOMAIN_NS;
    if (release_at < cut_at + 30.0)
      release_at = cut_at + 30.0;
    #(release_at - $realtime);
  end
  set_domain_reset(domain, 1'b1);
  domain_released = 1'b1;
endtask

// COMPLETION AFTER HRESETN

localparam int POLL = 0;
localparam int STAGED_WRITE = 1;
localparam int APPLY_WRITE = 2;
localparam int REFERENCE_READ = 3;
localparam int POLL_READS = 16;
localparam int COMPLETION_CYCLES = 8;
localparam int HELD_LOAD_CYCLES = 28;   // a reference access holds the core load
localparam int WRITE_CYCLES = COMPLETION_CYCLES + 2;   // hreadyout is registered, so one cycle more

string access_name [4] = '{"reads", "a CTRL write", "an APPLY write", "a reference read"};

// The first access goes out in the first cycle after hresetn rises, and
// reads of APPLY and STATUS alternate behind it in every cycle. Cycle 1 is
// that first cycle. A read in cycle c shows the state of that cycle, so
// busy must read 1 up to the end of the completion and 0 after it. With a
// domain still in reset the reads are judged only up to its release,
// because its own reload after that may show busy again.
task automatic check_completion(input bit resend, input int first_access, input logic [31:0] ctrl,
                                input logic [1:0] in_reset, input string when);
  realtime released_at = $realtime;
  int valid_cycles = in_reset != 2'b00 ? int'(LATE_NS / AHB_PERIOD_NS) - 1 : 1000;
  int bound = first_access == REFERENCE_READ ? HELD_LOAD_CYCLES : COMPLETION_CYCLES;
  int cycle;
  int first_read = -1;
  int last_busy = 0;
  bit first_busy = 1'b0;
  bit seen_idle = 1'b0;
  bit busy;

  for (int round = 0; round < POLL_READS / BURST_MAX; round++) begin
    for (int i = 0; i < BURST_MAX; i++)
      set_transfer(i, 1'b0, i % 2 == 0 ? APPLY_ADDR : STATUS_ADDR);
    if (round == 0 && first_access == STAGED_WRITE)
      set_transfer(0, 1'b1, CTRL_ADDR, ctrl);
    else if (round == 0 && first_access == APPLY_WRITE)
      set_transfer(0, 1'b1, APPLY_ADDR, 32'h1);
    else if (round == 0 && first_access == REFERENCE_READ)
      set_transfer(0, 1'b0, ref_addr(0, 21));
    cycle = int'(($realtime - released_at) / AHB_PERIOD_NS);
    burst(BURST_MAX, 1'b1);

    for (int i = 0; i < BURST_MAX; i++) begin
      cycle += burst_cycles[i];
      if (burst_error[i] || !burst_done[i]) begin
        fail($sformatf("%s: transfer in cycle %0d after hresetn rose failed", when, cycle));
        continue;
      end

      // first access
      if (round == 0 && i == 0 && first_access != POLL) begin
        if (first_access == REFERENCE_READ) begin
          if (burst_rdata[0] !== reference_point(21))
            fail($sformatf("%s: the reference read returned 0x%08h, expected 0x%08h", when, burst_rdata[0],
                           reference_point(21)));
          $display("%s: the reference read took %0d cycles", when, burst_cycles[0]);
        end else if (resend) begin
          if (burst_cycles[0] < 2 || burst_cycles[0] > WRITE_CYCLES)
            fail($sformatf("%s: %s in the first cycle after hresetn took %0d cycles during the completion, expected 2 to %0d",
                           when, access_name[first_access], burst_cycles[0], WRITE_CYCLES));
          $display("%s: %s waited %0d cycles", when, access_name[first_access], burst_cycles[0]);
        end else if (burst_cycles[0] != 1) begin
          fail($sformatf("%s: %s in the first cycle after hresetn took %0d cycles with no completion",
                         when, access_name[first_access], burst_cycles[0]));
        end
        continue;
      end

      // reads
      if (burst_cycles[i] != 1)
        fail($sformatf("%s: read in cycle %0d after hresetn rose took %0d cycles", when, cycle, burst_cycles[i]));
      if (cycle > valid_cycles)
        continue;
      busy = burst_addr[i] == STATUS_ADDR ? burst_rdata[i][2] : burst_rdata[i][0];
      if (burst_addr[i] == STATUS_ADDR && burst_rdata[i][1:0] != in_reset)
        fail($sformatf("%s: STATUS reads 0x%08h in cycle %0d after hresetn rose, expected [1:0] = %0d",
                       when, burst_rdata[i], cycle, in_reset));
      if (first_read < 0) begin
        first_read = cycle;
        first_busy = busy;
      end
      if (busy && seen_idle)
        fail($sformatf("%s: APPLY or STATUS[2] shows busy again in cycle %0d after hresetn rose", when, cycle));
      if (busy)
        last_busy = cycle;
      else
        seen_idle = 1'b1;
    end
  end

  // The APPLY write starts an apply of its own, which the next read shows.
  if (first_access == APPLY_WRITE) begin
    if (!first_busy)
      fail($sformatf("%s: the apply does not show busy right after the APPLY write", when));
    return;
  end

  // A write waits for the whole completion, so no read after it is busy.
  if (first_access == STAGED_WRITE && last_busy > 0)
    fail($sformatf("%s: busy reads 1 in cycle %0d, after the CTRL write that waited for the completion",
                   when, last_busy));
  if (first_access == POLL && first_busy != resend)
    fail($sformatf("%s: the first read after hresetn shows the apply %s, expected %s",
                   when, first_busy ? "busy" : "idle", resend ? "busy until the completion" : "idle"));
  if (last_busy > bound)
    fail($sformatf("%s: the apply is busy up to cycle %0d after hresetn rose, at most %0d",
                   when, last_busy, bound));
  if (first_access == POLL && resend)
    $display("%s: the completion took %0d cycles", when, last_busy);
  else if (first_access == REFERENCE_READ && last_busy > 0)
    $display("%s: busy reads 1 up to cycle %0d", when, last_busy);
  else if (first_access == REFERENCE_READ)
    $display("%s: no read after the reference read shows busy", when);
endtask

// HELD DOMAIN

// A plain apply with one domain in reset. APPLY must not wait for it, so the
// length is that of the other domain's part.
task automatic held_apply(input int domain, input int set, output int length, input string when);
  set_domain_reset(domain, 1'b0);
  #(DOMAIN_NS);
  plain_apply(set, length);
  list_add(STATUS_ADDR, 32'(domain_mask(domain)), 32'h7);
  flush_list(1'b0, {when, ", with the domain in reset"});
  set_domain_reset(domain, 1'b1);
endtask

// APPLY CUT BY HRESETN

// An APPLY write of the next set, with hresetn asserted at an hclk offset
// of its crossing: offset 0 is the cycle of the write's data phase, offset k
// the k-th cycle after it. Up to hresetn, APPLY is read in every cycle, and
// the read that meets hresetn shows what the crossing was.
task automatic cut_apply(input int offset, input int domain, input bit domain_early, input bit domain_late,
                         input int first_access, output int expected, output string when);
  int from = held;
  int to = next_set();
  bit busy_at_reset = 1'b0;
  bit seen_idle = 1'b0;
  bit resend;
  bit probe;
  int hold_cycles;
  int core_length = 0;
  logic [1:0] in_reset = '0;
  logic [7:0] enables_before;
  logic [7:0] enables_after;
  logic [31:0] value;
  realtime early_at = 0.0;

  // trial name
  when = $sformatf("%s to %s, hresetn at offset %0d", set_name(from), set_name(to), offset);
  if (domain != NO_DOMAIN) begin
    when = {when, ", ", domain_name[domain]};
    if (domain_early)
      when = {when, " over the apply"};
    else
      when = {when, " asserted with hresetn"};
    if (domain_late)
      when = {when, ", released after hresetn"};
    else
      when = {when, ", released inside hresetn"};
  end
  if (first_access != POLL)
    when = $sformatf("%s, %s first", when, access_name[first_access]);
  stage = when;

  // With rst_adc_n asserted together with hresetn, the busy read at the
  // offset cannot tell whether the core part was still crossing. The core
  // part is measured just before, on the held set, with the ADC domain in
  // reset. The core edges keep or slowly move their place against hclk, so
  // the length holds for the trial.
  if (domain == ADC && domain_late && !domain_early) begin
    held_apply(ADC, from, core_length, {when, ", core part"});
    wait_idle(STATUS_ADDR, 32'h3, 80, {when, ", core part, domains"});
    wait_idle(APPLY_ADDR, 32'h1, 40, {when, ", core part, apply"});
    $display("%s: the core part reads busy for %0d cycles", when, core_length);
  end

  // staged registers
  if (domain != NO_DOMAIN && domain_early) begin
    set_domain_reset(domain, 1'b0);
    early_at = $realtime;
    #(DOMAIN_NS);
  end
  write_set(to);

  // write and reads up to hresetn
  // Four hclk cycles take every phase of clk_adc against hclk, so the
  // write starts in a random one of them.
  while (bus_busy)
    @(negedge hclk);
  bus_busy = 1'b1;
  repeat (1 + next_random(4))
    @(negedge hclk);
  bus_address(1'b1, APPLY_ADDR);
  @(negedge hclk);
  if (!hreadyout)
    fail($sformatf("%s: APPLY write had wait states", when));
  hwdata = 32'h1;
  if (offset == 0) begin
    bus_idle();
  end else begin
    bus_address(1'b0, APPLY_ADDR);
    for (int cycle = 1; cycle <= offset; cycle++) begin
      @(negedge hclk);
      hwdata = $urandom;
      value = hrdata;
      if (!hreadyout || hresp)
        fail($sformatf("%s: APPLY read %0d had a wait state or ERROR", when, cycle));
      if (cycle == 1 && !value[0])
        fail($sformatf("%s: APPLY reads 0 right after the APPLY write", when));
      if (value[0] && seen_idle)
        fail($sformatf("%s: APPLY reads 1 again in cycle %0d", when, cycle));
      seen_idle = seen_idle || !value[0];
      if (cycle == offset) begin
        busy_at_reset = value[0];
        bus_idle();
      end
    end
  end

  // hresetn
  hresetn = 1'b0;
  if (domain != NO_DOMAIN) begin
    domain_released = 1'b0;
    fork
      domain_side(domain, !domain_early, domain_late, early_at);
    join_none
  end
  hold_cycles = domain != NO_DOMAIN && !domain_late ? HRESET_LONG_CYCLES : HRESET_CYCLES;
  repeat (hold_cycles)
    @(negedge hclk);
  hresetn = 1'b1;
  bus_busy = 1'b0;

  // completion
  // A domain whose reset ended inside hresetn is always reloaded. A domain
  // still in reset is never waited for. With rst_core_n asserted together
  // with hresetn, the busy read at the offset still stands for the ADC part,
  // which outlasts the core part.
  if (domain != NO_DOMAIN && !domain_late)
    resend = 1'b1;
  else if (domain == ADC && !domain_early)
    resend = offset >= 1 && offset <= core_length;
  else
    resend = busy_at_reset;
  if (domain != NO_DOMAIN && domain_late)
    in_reset = domain_mask(domain);
  enables_before = set_enables(from);
  enables_after = set_enables(offset == 0 ? from : to);
  probe = (domain == NO_DOMAIN || domain == CORE && !domain_late) && first_access != APPLY_WRITE
          && enables_before[0] && enables_after[0];
  if (probe)
    fork
      send_probe();
    join_none
  check_completion(resend, first_access, 32'(set_enables(to)), in_reset, when);

  // settled state
  wait (domain_released);
  wait_idle(STATUS_ADDR, 32'h3, 80, {when, ", domains"});
  wait_idle(APPLY_ADDR, 32'h1, 40, {when, ", apply"});
  list_add(CTRL_ADDR, first_access == STAGED_WRITE ? 32'(set_enables(to)) : 32'h0, 32'hFFFF);
  list_add(AMP_CUT_ADDR, 32'h07FF_0040, 32'h0FFF_0FFF);
  list_add(thresh_addr(1), 32'(OPEN_THRESHOLD), 32'hFFF);
  list_add(thresh_addr(2), 32'(OPEN_THRESHOLD), 32'hFFF);
  list_add(tap_addr(1, 2), 32'(default_tap(1, 2)), 32'h3FF);
  flush_list(1'b0, {when, ", staged registers"});
  expected = first_access == APPLY_WRITE ? DEFAULTS : offset == 0 ? from : to;
endtask

// A domain held in reset through a plain apply.
task automatic apply_while_held(input int domain, output int expected, output string when);
  int length;
  expected = next_set();
  when = $sformatf("%s to %s, %s over the apply", set_name(held), set_name(expected), domain_name[domain]);
  stage = when;
  held_apply(domain, expected, length, when);
  $display("%s: APPLY read 1 for %0d cycles", when, length);
endtask

// All three resets together for the minimum length return every domain to
// the defaults.
task automatic all_resets(output int expected, output string when);
  expected = DEFAULTS;
  when = $sformatf("%s to default, all resets together", set_name(held));
  stage = when;
  @(negedge hclk);
  rst_core_n = 1'b0;
  rst_adc_n = 1'b0;
  hresetn = 1'b0;
  repeat (HRESET_CYCLES)
    @(negedge hclk);
  rst_core_n = 1'b1;
  rst_adc_n = 1'b1;
  hresetn = 1'b1;
endtask

// Both domain resets inside one hresetn, one after the other. STATUS never
// shows both domains in reset at once, so the applied settings must stay
// and both domains reload the held set.
localparam realtime TURN_GAP_NS = 60.0;   // beyond the 7 cycles that STATUS lags a release

task automatic resets_in_turn(output int expected, output string when);
  expected = held;
  when = $sformatf("%s kept, rst_core_n and then rst_adc_n inside hresetn", set_name(held));
  stage = when;
  while (bus_busy)
    @(negedge hclk);
  bus_busy = 1'b1;
  @(negedge hclk);
  hresetn = 1'b0;
  #(TURN_GAP_NS);
  set_domain_reset(CORE, 1'b0);
  #(DOMAIN_NS);
  set_domain_reset(CORE, 1'b1);
  #(TURN_GAP_NS);
  set_domain_reset(ADC, 1'b0);
  #(DOMAIN_NS);
  set_domain_reset(ADC, 1'b1);
  #(TURN_GAP_NS);
  @(negedge hclk);
  hresetn = 1'b1;
  bus_busy = 1'b0;
  check_completion(1'b1, POLL, 32'h0, 2'b00, when);
  list_add(CTRL_ADDR, 32'h0, 32'hFFFF);
  flush_list(1'b0, {when, ", staged registers"});
endtask

// TRIALS

localparam int PLAIN = 0;
localparam int CUT = 1;
localparam int HELD = 2;
localparam int ALL_RESETS = 3;
localparam int IN_TURN = 4;
localparam int TRIAL_MAX = 48;

int trial_kind [TRIAL_MAX];
int trial_offset [TRIAL_MAX];
int trial_domain [TRIAL_MAX];
bit trial_early [TRIAL_MAX];
bit trial_late [TRIAL_MAX];
int trial_access [TRIAL_MAX];
int trial_count = 0;

function automatic void add_trial(input int kind, input int offset = 0, input int domain = NO_DOMAIN,
                                  input bit early = 1'b0, input bit late = 1'b0, input int access = POLL);
  trial_kind[trial_count] = kind;
  trial_offset[trial_count] = offset;
  trial_domain[trial_count] = domain;
  trial_early[trial_count] = early;
  trial_late[trial_count] = late;
  trial_access[trial_count] = access;
  trial_count++;
endfunction

// hresetn at every offset from the APPLY write's data phase to two cycles
// after APPLY first reads 0. The second pass meets each offset with the
// apply in the other direction.
function automatic void plan_sweep();
  for (int pass = 0; pass < 2; pass++)
    for (int offset = 0; offset <= busy_length + 2; offset++)
      add_trial(CUT, offset);
endfunction

// A domain held in reset through an apply, and through an hresetn that
// falls during the apply or after it. Then the resets of the whole unit.
function automatic void plan_domain();
  for (int domain = CORE; domain <= ADC; domain++) begin
    add_trial(HELD, 0, domain);
    add_trial(CUT, busy_length + 3, domain, 1'b1, 1'b1);
    add_trial(CUT, 1, domain, 1'b1, 1'b1);
    add_trial(CUT, 2 + next_random(busy_length), domain, 1'b1, 1'b1);
  end
  add_trial(IN_TURN);
  add_trial(ALL_RESETS);
  add_trial(PLAIN);
endfunction

// A domain reset asserted with hresetn at each offset and released after
// it, then the first access after hresetn.
function automatic void plan_mixed();
  for (int offset = 0; offset <= busy_length + 1; offset++) begin
    add_trial(CUT, offset, CORE, 1'b0, 1'b1);
    add_trial(CUT, offset, ADC, 1'b0, 1'b1);
  end
  add_trial(CUT, 1, NO_DOMAIN, 1'b0, 1'b0, APPLY_WRITE);
  add_trial(PLAIN);
  add_trial(CUT, busy_length + 3, NO_DOMAIN, 1'b0, 1'b0, APPLY_WRITE);
  add_trial(PLAIN);
  add_trial(CUT, 1, NO_DOMAIN, 1'b0, 1'b0, STAGED_WRITE);
  add_trial(CUT, 1 + busy_length / 2, NO_DOMAIN, 1'b0, 1'b0, STAGED_WRITE);
  add_trial(CUT, busy_length, CORE, 1'b0, 1'b1, STAGED_WRITE);
  add_trial(CUT, 1, ADC, 1'b0, 1'b1, STAGED_WRITE);
  add_trial(CUT, 1, NO_DOMAIN, 1'b0, 1'b0, REFERENCE_READ);
  add_trial(CUT, busy_length + 1, ADC, 1'b0, 1'b1, APPLY_WRITE);
  add_trial(PLAIN);
endfunction

// A domain reset that ends while hresetn is still asserted.
function automatic void plan_inside();
  for (int domain = CORE; domain <= ADC; domain++) begin
    add_trial(CUT, 0, domain, 1'b0, 1'b0);
    add_trial(CUT, 1, domain, 1'b0, 1'b0);
    add_trial(CUT, 2 + next_random(busy_length), domain, 1'b0, 1'b0);
    add_trial(CUT, busy_length + 3, domain, 1'b0, 1'b0);
    add_trial(CUT, 2, domain, 1'b1, 1'b0);
    add_trial(CUT, busy_length + 3, domain, 1'b1, 1'b0);
  end
  add_trial(CUT, 0, CORE, 1'b0, 1'b0, APPLY_WRITE);
  add_trial(PLAIN);
endfunction

string test_name = "sweep";

task automatic plan_run();
  if (test_name == "sweep")
    plan_sweep();
  else if (test_name == "domain")
    plan_domain();
  else if (test_name == "mixed")
    plan_mixed();
  else if (test_name == "inside")
    plan_inside();
  else
    fail($sformatf("no test %s", test_name));
endtask

// After a failed observation the domains hold an unknown mix, so a plain
// apply of the first set goes before the next trial.
task automatic run_trials();
  int expected;
  int length;
  int kind;
  bit planned = 1'b0;
  bit restoring = 1'b0;
  string when;
  for (int t = 0; t < trial_count; t++) begin
    kind = trial_kind[t];
    if (held == UNKNOWN && t > 0) begin
      if (restoring) begin
        fail("a plain apply leaves the domains in an unknown state");
        return;
      end
      restoring = 1'b1;
      kind = PLAIN;
      t--;
    end else begin
      restoring = 1'b0;
    end
    // trial
    case (kind)
      CUT: cut_apply(trial_offset[t], trial_domain[t], trial_early[t], trial_late[t], trial_access[t],
                     expected, when);
      HELD: apply_while_held(trial_domain[t], expected, when);
      ALL_RESETS: all_resets(expected, when);
      IN_TURN: resets_in_turn(expected, when);
      default: begin
        expected = held == FIRST ? SECOND : FIRST;
        when = $sformatf("%s to %s, plain apply", set_name(held), set_name(expected));
        stage = when;
        plain_apply(expected, length);
      end
    endcase

    // The first plain apply measures how long APPLY reads 1, and the
    // run's trials follow it.
    if (!planned) begin
      planned = 1'b1;
      busy_length = length;
      $display("APPLY reads 1 for %0d cycles after a plain apply", busy_length);
      plan_run();
    end
    wait_idle(STATUS_ADDR, 32'h3, 80, {when, ", domains"});
    observe(expected, when);
  end
endtask

// MAIN

initial begin
  int seed;
  void'($value$plusargs("test=%s", test_name));
  if ($value$plusargs("seed=%d", seed))
    random_state ^= 32'(seed) * 32'h9E37_79B9;
  $display("test %s", test_name);
  watchdog_ns = 150000.0;

  // setup
  stage = "setup";
  power_up_reset();
  start_source();
  for (int c = 0; c < CHANNELS; c++) begin
    for (int point = 0; point < 32; point++)
      list_add(ref_addr(c, point), reference_point(point));
    flush_list(1'b1, "reference");
  end

  add_trial(PLAIN);
  run_trials();

  // counters
  stage = "checks";
  source_running = 1'b0;
  #200;
  for (int c = 0; c < 8; c++)
    list_add(overflows_addr(c), 32'h0, 32'hFFFF);
  list_add(HITS_ADDR, 32'(hit_count - hits_before_core_release));
  flush_list(1'b0, "at the end");
  finish_bench();
end

endmodule
