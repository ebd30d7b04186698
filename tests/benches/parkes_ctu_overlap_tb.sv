`timescale 1ns / 1ps

module parkes_ctu_overlap_tb;

`include "parkes_ctu_harness.svh"
`include "parkes_ctu_more.svh"

string test_name = "resend";

// RANDOM CHOICES

int unsigned random_state = 32'h6A09_E667;

function automatic int unsigned next_random(input int unsigned range);
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state % range;
endfunction

// SETTING SETS

localparam int FIRST = 0;
localparam int SECOND = 1;
localparam int DEFAULTS = 2;
localparam int UNKNOWN = -1;

localparam int          CHANNELS = 7;                 // channel 7 stays disabled
localparam logic [7:0]  PULSED = 8'h7F;
localparam logic [11:0] OPEN_THRESHOLD = 12'd100;
localparam logic [11:0] SHUT_THRESHOLD = 12'd2047;   // above the 1800 peak of the pulse
localparam int          CF_POS = 10;

string set_names [3] = '{"first", "second", "default"};

function automatic string set_name(input int set);
  return set == UNKNOWN ? "unknown" : set_names[set];
endfunction

// Channel 0 shows the taps and amplitude cut of the core, channels 1 and 2
// the thresholds of the ADC domain, and channels 3 and 4 the enables of
// both domains. Channels 5 and 6 carry the traffic and are on in both sets.
function automatic logic [7:0] set_enables(input int set);
  case (set)
    FIRST:   return 8'h6F;
    SECOND:  return 8'h77;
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

function automatic bit set_accepts(input int set);
  int amplitude = expected_amplitude(set_halved(set));
  logic [31:0] cut = set_amp_cut(set);
  int anchor = 0;
  while (2 * shaped_point(anchor, set_halved(set)) < amplitude)
    anchor++;
  return amplitude >= int'(cut[11:0]) && amplitude <= int'(cut[27:16])
      && anchor - CF_POS >= 0 && anchor - CF_POS <= 8;
endfunction

// Three points around 21 keep the correlation peak on lag 4, clear of the
// edge lags, for both tap sets.
function automatic logic [31:0] reference_point(input int point);
  return point == 21 ? 32'(64) << 20 : point == 20 || point == 22 ? 32'(32) << 20 : 32'h0;
endfunction

// BUS

// Every transfer goes through one process, since the simulator builds a
// copy of a timed task at each call and the bus master is the largest.
localparam int SEQ_MAX = 64;

bit          bus_request = 1'b0;
int          bus_items = 0;
bit          bus_at_edge = 1'b0;
bit          bus_sequence = 1'b0;

logic        seq_write [SEQ_MAX];
logic [11:0] seq_addr [SEQ_MAX];
logic [31:0] seq_wdata [SEQ_MAX];
logic [31:0] seq_rdata [SEQ_MAX];
bit          seq_error [SEQ_MAX];
bit          seq_done [SEQ_MAX];
int          seq_end [SEQ_MAX];      // falling edge, from the start, that sees the data phase end
int          seq_cycles [SEQ_MAX];
realtime     seq_sampled [SEQ_MAX];  // rising edge that takes the address phase
int          seq_count = 0;
realtime     last_hclk_rise = 0.0;

function automatic void seq_add(input bit write, input logic [11:0] address, input logic [31:0] data = '0);
  seq_write[seq_count] = write;
  seq_addr[seq_count] = address;
  seq_wdata[seq_count] = data;
  seq_count++;
endfunction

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

// Runs the queued items back to back from the current falling edge, the
// first address phase at once. The caller holds the bus.
task automatic run_sequence();
  int count = seq_count;
  int active = -1;
  int pending = 0;
  int next = 1;
  int edges = 0;
  bit take;
  logic [31:0] data = '0;
  for (int i = 0; i < count; i++) begin
    seq_done[i] = 1'b0;
    seq_error[i] = 1'b0;
    seq_rdata[i] = '0;
    seq_end[i] = -1;
    seq_cycles[i] = 0;
  end
  seq_count = 0;
  bus_address(seq_write[0], seq_addr[0]);
  seq_sampled[0] = last_hclk_rise + AHB_PERIOD_NS;
  while (pending >= 0 || active >= 0) begin
    if (!hresetn) begin
      bus_idle();
      break;
    end
    if (active >= 0) begin
      seq_cycles[active]++;
      if (hreadyout) begin
        seq_done[active] = 1'b1;
        seq_error[active] = hresp;
        seq_rdata[active] = hrdata;
        seq_end[active] = edges;
        if (!hresp && !seq_write[active] && $isunknown(hrdata))
          fail($sformatf("read of 0x%03h returned unknown bits", seq_addr[active]));
      end else if (seq_cycles[active] >= hang_cycles) begin
        fail($sformatf("access to 0x%03h hangs after %0d hclk cycles", seq_addr[active], seq_cycles[active]));
        bus_idle();
        break;
      end
    end
    take = hreadyout;
    if (take) begin
      active = pending;
      data = active >= 0 && seq_write[active] ? seq_wdata[active] : $urandom;
      if (next < count) begin
        pending = next;
        next++;
      end else begin
        pending = -1;
      end
    end
    @(negedge hclk);
    edges++;
    if (take) begin
      hwdata = data;
      if (pending >= 0) begin
        bus_address(seq_write[pending], seq_addr[pending]);
        seq_sampled[pending] = last_hclk_rise + AHB_PERIOD_NS;
      end else begin
        bus_idle();
      end
    end
  end
endtask

initial
  forever begin
    wait (bus_request);
    if (bus_sequence)
      run_sequence();
    else
      ahb_burst(bus_items, bus_at_edge);
    bus_request = 1'b0;
  end

task automatic burst(input int items, input bit at_edge = 1'b0);
  bus_items = items;
  bus_at_edge = at_edge;
  bus_sequence = 1'b0;
  bus_request = 1'b1;
  wait (!bus_request);
endtask

// The caller holds bus_busy and is at a falling edge of hclk.
task automatic sequence_now();
  bus_sequence = 1'b1;
  bus_request = 1'b1;
  wait (!bus_request);
endtask

task automatic hold_bus();
  while (bus_busy)
    @(negedge hclk);
  bus_busy = 1'b1;
  @(negedge hclk);
endtask

task automatic release_bus();
  bus_busy = 1'b0;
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

task automatic read_word(input logic [11:0] address, output logic [31:0] data);
  set_transfer(0, 1'b0, address);
  burst(1);
  data = burst_rdata[0];
  if (burst_error[0] || !burst_done[0])
    fail($sformatf("read of 0x%03h got ERROR", address));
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

task automatic wait_idle(input logic [11:0] address, input logic [31:0] mask, input int polls, input string when);
  logic [31:0] data;
  for (int poll = 0; poll < polls; poll++) begin
    read_word(address, data);
    if ((data & mask) == '0)
      return;
  end
  fail($sformatf("%s: 0x%03h still reads 0x%08h after %0d polls", when, address, data, polls));
endtask

// RESETS

localparam int      HRESET_CYCLES = 20;     // 100 ns, the minimum
localparam realtime DOMAIN_NS = 100.0;      // the minimum of a domain reset
localparam int      COMPLETION_CYCLES = 8;
localparam int      HELD_LOAD_CYCLES = 28;
localparam realtime CORE_LAG_NS = 25.0;     // STATUS[0] shows the core in reset up to 4 hclk cycles longer
localparam realtime ADC_LAG_NS = 40.0;      // STATUS[1], up to 7 cycles

localparam int NO_DOMAIN = 0;
localparam int CORE = 1;
localparam int ADC = 2;

string domain_name [3] = '{"", "rst_core_n", "rst_adc_n"};

realtime last_adc_edge = 0.0;
realtime core_low_from = 0.0;
realtime core_low_to = 0.0;      // 0 while rst_core_n is low
realtime adc_low_from = 0.0;
realtime adc_low_to = 0.0;

always @(posedge clk_adc) last_adc_edge = $realtime;

// Reset edges stay 50 ps clear of core and ADC edges, so that no simulator
// has to order the two within one time step.
task automatic clear_of_edges();
  realtime core_position = $realtime - last_core_edge;
  realtime adc_position = $realtime - last_adc_edge;
  if (core_position < 0.05 || core_position > core_period_ns - 0.05
      || adc_position < 0.05 || adc_position > ADC_PERIOD_NS - 0.05)
    #0.2;
endtask

task automatic set_domain_reset(input int domain, input logic level);
  clear_of_edges();
  if (domain == CORE) begin
    rst_core_n = level;
    if (!level) begin
      core_low_from = $realtime;
      core_low_to = 0.0;
    end else begin
      core_low_to = $realtime;
    end
  end else if (domain == ADC) begin
    rst_adc_n = level;
    if (!level) begin
      adc_low_from = $realtime;
      adc_low_to = 0.0;
    end else begin
      adc_low_to = $realtime;
    end
  end
endtask

function automatic logic [2:0] domain_mask(input int domain);
  return domain == CORE ? 3'b001 : 3'b010;
endfunction

// Whether a domain access whose address phase was taken at the given edge
// may get ERROR: its domain was in reset then, or left it less than the
// STATUS lag before.
function automatic bit error_allowed(input logic [11:0] address, input realtime sampled, input realtime ended);
  if (is_core_register(address))
    return core_low_from <= ended && (core_low_to == 0.0 || core_low_to + CORE_LAG_NS >= sampled);
  if (is_adc_register(address))
    return adc_low_from <= ended && (adc_low_to == 0.0 || adc_low_to + ADC_LAG_NS >= sampled);
  return 1'b0;
endfunction

// STATUS MODEL

// Copies of the domain resets as STATUS shows them: three flops in the
// domain, two in hclk. Each hclk edge keeps the value that STATUS shows
// after it, and while hresetn is low the edges count the run of cycles in
// which STATUS would show both domains in reset.
localparam int STATUS_DEPTH = 256;

logic [2:0] core_chain = 3'b111;
logic [2:0] adc_chain = 3'b111;
logic [1:0] core_copy = 2'b11;
logic [1:0] adc_copy = 2'b11;
realtime    status_edge [STATUS_DEPTH];
logic [1:0] status_shown [STATUS_DEPTH];
int         status_edges = 0;
int         both_run = 0;
int         both_longest = 0;
int         both_edges = 0;
int         edges_after_both = 0;   // hresetn edges after the first one with both shown
bit         four_then_more = 1'b0;  // four in a row, and hresetn still asserted at the next edge

always @(posedge clk_core) core_chain = {core_chain[1:0], !rst_core_n};
always @(posedge clk_adc) adc_chain = {adc_chain[1:0], !rst_adc_n};

always @(posedge hclk) begin
  last_hclk_rise = $realtime;
  if (!hresetn) begin
    if (both_edges > 0)
      edges_after_both++;
    if (both_run >= 4)
      four_then_more = 1'b1;
    if (core_copy[1] && adc_copy[1]) begin
      both_run++;
      both_edges++;
      if (both_run > both_longest)
        both_longest = both_run;
    end else begin
      both_run = 0;
    end
  end else begin
    both_run = 0;
  end
  core_copy = {core_copy[0], core_chain[2]};
  adc_copy = {adc_copy[0], adc_chain[2]};
  status_edge[status_edges % STATUS_DEPTH] = $realtime;
  status_shown[status_edges % STATUS_DEPTH] = {adc_copy[1], core_copy[1]};
  status_edges++;
end

// STATUS[1:0] as the bench's copy has it after the rising edge at the
// given time, or x when that edge is no longer kept.
function automatic logic [1:0] status_after(input realtime at);
  for (int back = 1; back <= STATUS_DEPTH && back <= status_edges; back++) begin
    int index = (status_edges - back) % STATUS_DEPTH;
    if (status_edge[index] < at - 0.1)
      break;
    if (status_edge[index] <= at + 0.1)
      return status_shown[index];
  end
  return 2'bxx;
endfunction

function automatic void clear_status_model();
  both_run = 0;
  both_longest = 0;
  both_edges = 0;
  edges_after_both = 0;
  four_then_more = 1'b0;
endfunction

// TRAFFIC

localparam logic [7:0] TRAFFIC = 8'h60;
localparam int         DENSE_SPACING = 4;     // each channel every 8 words, beyond the engine's rate
localparam int         LIGHT_SPACING = 12;

bit traffic_on = 1'b0;
bit traffic_running = 1'b0;
bit traffic_paused = 1'b0;
int traffic_first = 0;

task automatic run_traffic(input int spacing);
  int channel = 5;
  traffic_running = 1'b1;
  while (traffic_on) begin
    if (!traffic_paused) begin
      send_pulses(8'(1 << channel));
      channel = channel == 5 ? 6 : 5;
    end
    wait_words(spacing);
  end
  traffic_running = 1'b0;
endtask

task automatic start_traffic(input int spacing);
  traffic_first = hit_count;
  traffic_paused = 1'b0;
  traffic_on = 1'b1;
  fork
    run_traffic(spacing);
  join_none
endtask

task automatic stop_traffic();
  traffic_on = 1'b0;
  wait (!traffic_running);
  wait_words(8);
  settle_hits();
endtask

// Hits since the traffic started: only the traffic channels, no flags, and
// the amplitude and cut of an allowed set.
task automatic check_traffic(input int set_a, input int set_b, input string when);
  logic [63:0] hit;
  int amplitude;
  int seen = 0;
  bit fits;
  for (int i = traffic_first; i < hit_count && i < HIT_MAX; i++) begin
    hit = hit_log[i];
    amplitude = int'($signed(hit[37:26]));
    fits = 1'b0;
    for (int pick = 0; pick < 2; pick++) begin
      int set = pick == 0 ? set_a : set_b;
      if (set != UNKNOWN && set != DEFAULTS && amplitude == expected_amplitude(set_halved(set))
          && hit[61] == set_accepts(set))
        fits = 1'b1;
    end
    if (!TRAFFIC[hit_channel(hit)] || hit[62] || hit[63] || !fits) begin
      fail($sformatf("%s: traffic hit %h fits neither the %s nor the %s set", when, hit,
                     set_name(set_a), set_name(set_b)));
      return;
    end
    seen++;
  end
  $display("%s: %0d traffic hits, each of the %s%s set", when, seen, set_name(set_a),
           set_b == set_a ? "" : {" or the ", set_name(set_b)});
endtask

// OBSERVATION

localparam int SETTLE_WORDS = 96;     // ADC reload and baseline acquisition
localparam int OBSERVE_WORDS = 100;

int held = DEFAULTS;

// One pulse on each of channels 0 to 6. Both domains must hold the expected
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
  int full = 0;
  int halved = 0;
  int other = 0;
  int accepted = 0;
  int rejected = 0;
  int flagged = 0;
  int stray = 0;
  bit good = 1'b1;

  wait_words(SETTLE_WORDS);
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
    triggered[c] = hits[c] > 0 || drops[1][c] != drops[0][c];
    if (hits[c] != int'(set_triggers(expected, c)) || drops[1][c] != drops[0][c])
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
    fail($sformatf("%s: expected the %s set in both domains; channels 0x%02h trigger (the %s set 0x%02h), %0d full and %0d halved amplitudes, %0d accepted, %0d refused, %0d other, %0d flagged, %0d stray",
                   when, set_name(expected), triggered, set_name(expected), trigger_pattern(expected),
                   full, halved, accepted, rejected, other, flagged, stray));
    held = UNKNOWN;
  end
endtask

function automatic int next_set();
  return held == FIRST ? SECOND : FIRST;
endfunction

task automatic plain_apply(input int set, input string when);
  stage = when;
  write_set(set);
  write_okay(APPLY_ADDR, 32'h1);
  wait_idle(APPLY_ADDR, 32'h1, 40, when);
endtask

// After a failed observation the domains hold an unknown mix, so a plain
// apply goes before the next trial.
task automatic restore();
  if (held != UNKNOWN)
    return;
  plain_apply(FIRST, "restoring a known set");
  observe(FIRST, "restoring a known set");
  if (held == UNKNOWN) begin
    fail("a plain apply leaves the domains in an unknown state");
    finish_bench();
  end
endtask

// APPLY CUT BY HRESETN

// An APPLY write, a read of APPLY in the next cycle, and hresetn from the
// falling edge of that read for the minimum length. Both parts of the
// apply are still crossing, so both are sent again after the reset.
task automatic apply_cut_by_hresetn(input string when);
  hold_bus();
  // Four hclk cycles take every phase of clk_adc against hclk.
  repeat (next_random(4))
    @(negedge hclk);
  bus_address(1'b1, APPLY_ADDR);
  @(negedge hclk);
  if (!hreadyout)
    fail($sformatf("%s: the APPLY write had wait states", when));
  hwdata = 32'h1;
  bus_address(1'b0, APPLY_ADDR);
  @(negedge hclk);
  if (!hreadyout || hresp || !hrdata[0])
    fail($sformatf("%s: APPLY does not read 1 in the cycle after its write", when));
  bus_idle();
  hresetn = 1'b0;
  repeat (HRESET_CYCLES)
    @(negedge hclk);
  hresetn = 1'b1;
endtask

// Reads of APPLY and STATUS alternate; the item's end edge is its cycle
// after the release. Busy must read 1 from the first read on until the
// completion, and 0 from then on.
task automatic judge_busy_reads(input int count, input int skip, input bit check_status, input bit busy_first,
                                input int judged_to, output int last_busy, output int first_idle, input string when);
  bit busy;
  bit seen_idle = 1'b0;
  bit first = 1'b1;
  last_busy = 0;
  first_idle = -1;
  for (int i = 0; i < count; i++) begin
    if (i == skip || seq_addr[i] != APPLY_ADDR && seq_addr[i] != STATUS_ADDR)
      continue;
    if (!seq_done[i] || seq_error[i]) begin
      fail($sformatf("%s: read of 0x%03h in cycle %0d failed", when, seq_addr[i], seq_end[i]));
      continue;
    end
    if (seq_cycles[i] != 1)
      fail($sformatf("%s: read of 0x%03h in cycle %0d took %0d cycles", when, seq_addr[i], seq_end[i], seq_cycles[i]));
    if (seq_addr[i] == STATUS_ADDR && seq_rdata[i][1:0] !== status_after(seq_sampled[i]))
      fail($sformatf("%s: bench, STATUS reads 0x%08h in cycle %0d and the bench's copy has [1:0] = %b", when,
                     seq_rdata[i], seq_end[i], status_after(seq_sampled[i])));
    if (seq_end[i] > judged_to)
      continue;
    busy = seq_addr[i] == STATUS_ADDR ? seq_rdata[i][2] : seq_rdata[i][0];
    if (check_status && seq_addr[i] == STATUS_ADDR && seq_rdata[i][1:0] != 2'b00)
      fail($sformatf("%s: STATUS reads 0x%08h in cycle %0d, with both domains out of reset",
                     when, seq_rdata[i], seq_end[i]));
    if (first && busy_first && seq_end[i] == 1 && !busy)
      fail($sformatf("%s: the read in the first cycle after hresetn shows the apply idle before the resend", when));
    first = 1'b0;
    if (busy && seen_idle)
      fail($sformatf("%s: APPLY or STATUS[2] shows busy again in cycle %0d", when, seq_end[i]));
    if (busy) begin
      last_busy = seq_end[i];
    end else if (!seen_idle) begin
      seen_idle = 1'b1;
      first_idle = seq_end[i];
    end
  end
endtask

// RESEND

localparam int REFERENCE_READ = 0;
localparam int COUNTER_READ = 1;
localparam int RESEND_READS = 40;

string access_names [2] = '{"a reference read", "a counter read"};

int    resend_trials = 0;
int    resend_least = 0;            // latest busy read of any trial
int    resend_most = 0;             // latest cycle before an idle read of any trial
string resend_least_trial = "none";
string resend_most_trial = "none";
int    access_longest = 0;

// The apply to the next set is cut by hresetn, and the access to the core
// goes out the given number of cycles after the release, behind reads of
// APPLY and STATUS in every cycle.
task automatic resend_trial(input int access, input int offset, input bit dense, output int expected, output string when);
  int from = held;
  int to = next_set();
  int access_item;
  int last_busy;
  int first_idle;
  logic [31:0] expected_data;

  when = $sformatf("%s to %s, %s %0d cycles after hresetn%s", set_name(from), set_name(to), access_names[access],
                   offset, dense ? ", in dense traffic" : "");
  stage = when;
  if (dense)
    start_traffic(DENSE_SPACING);
  write_set(to);
  apply_cut_by_hresetn(when);

  // reads, the access, reads
  for (int i = 0; i < offset; i++)
    seq_add(1'b0, i % 2 == 0 ? APPLY_ADDR : STATUS_ADDR);
  access_item = seq_count;
  if (access == REFERENCE_READ) begin
    seq_add(1'b0, ref_addr(0, 21));
    expected_data = reference_point(21);
  end else begin
    seq_add(1'b0, folds_addr(0));
    expected_data = 32'h0;
  end
  for (int i = 0; i < RESEND_READS; i++)
    seq_add(1'b0, i % 2 == 0 ? APPLY_ADDR : STATUS_ADDR);
  sequence_now();
  release_bus();

  // the access
  if (!seq_done[access_item] || seq_error[access_item])
    fail($sformatf("%s: the access in cycle %0d got ERROR", when, offset + 1));
  else if (seq_rdata[access_item] !== expected_data)
    fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", when, seq_addr[access_item],
                   seq_rdata[access_item], expected_data));
  if (seq_cycles[access_item] > access_longest)
    access_longest = seq_cycles[access_item];

  // busy from the first cycle to the completion
  judge_busy_reads(access_item + 1 + RESEND_READS, access_item, 1'b1, 1'b1, 1000, last_busy, first_idle, when);
  // The access hides the cycles of its own data phase, so the completion
  // lies between the last busy read and the first idle one. Both must
  // show it within the bound.
  if (first_idle < 0)
    fail($sformatf("%s: APPLY still reads 1 in cycle %0d after hresetn rose", when, last_busy));
  else if (first_idle - 1 > HELD_LOAD_CYCLES)
    fail($sformatf("%s: the resend reads busy up to cycle %0d and idle only from cycle %0d after hresetn rose, at most %0d",
                   when, last_busy, first_idle, HELD_LOAD_CYCLES));
  $display("%s: the access took %0d cycles, busy read 1 up to cycle %0d and 0 from cycle %0d",
           when, seq_cycles[access_item], last_busy, first_idle);
  resend_trials++;
  if (last_busy > resend_least) begin
    resend_least = last_busy;
    resend_least_trial = when;
  end
  if (first_idle - 1 > resend_most) begin
    resend_most = first_idle - 1;
    resend_most_trial = when;
  end

  if (dense) begin
    stop_traffic();
    check_traffic(from, to, when);
  end
  expected = to;
endtask

// HELD DOMAIN

localparam int HELD_READS = 26;

// The domain goes into reset, the apply follows the given number of cycles
// later, and the domain is released at the minimum length while APPLY and
// STATUS are read in every cycle. APPLY must read 0 before the release.
task automatic held_trial(input int domain, input int delay, output int expected, output string when);
  int to = next_set();
  int last_busy;
  int first_idle;
  int judged_to = 0;
  bit shown = 1'b0;
  logic [2:0] mask = domain_mask(domain);
  realtime asserted;

  when = $sformatf("%s to %s, APPLY %0d cycles into %s", set_name(held), set_name(to), delay, domain_name[domain]);
  stage = when;
  write_set(to);
  hold_bus();
  #(real'(next_random(2000)) / 1000.0);
  set_domain_reset(domain, 1'b0);
  asserted = $realtime;
  fork
    begin
      #(asserted + DOMAIN_NS - $realtime);
      set_domain_reset(domain, 1'b1);
    end
  join_none
  repeat (delay)
    @(negedge hclk);
  seq_add(1'b1, APPLY_ADDR, 32'h1);
  for (int i = 0; i < HELD_READS; i++)
    seq_add(1'b0, i % 2 == 0 ? APPLY_ADDR : STATUS_ADDR);
  sequence_now();
  release_bus();
  if (!seq_done[0] || seq_error[0])
    fail($sformatf("%s: the APPLY write failed", when));

  // reads taken before the release
  for (int i = 1; i <= HELD_READS; i++)
    if (seq_sampled[i] + AHB_PERIOD_NS < asserted + DOMAIN_NS)
      judged_to = seq_end[i];
  for (int i = 1; i <= HELD_READS; i++)
    if (seq_end[i] <= judged_to && seq_addr[i] == STATUS_ADDR && seq_done[i] && !seq_error[i]) begin
      if ((seq_rdata[i][1:0] & ~mask[1:0]) != 2'b00)
        fail($sformatf("%s: STATUS reads 0x%08h with only %s asserted", when, seq_rdata[i], domain_name[domain]));
      shown = shown || seq_rdata[i][1:0] == mask[1:0];
    end
  if (!shown)
    fail($sformatf("%s: STATUS never shows %s in reset before its release", when, domain_name[domain]));
  judge_busy_reads(1 + HELD_READS, 0, 1'b0, 1'b0, judged_to, last_busy, first_idle, when);
  if (first_idle < 0)
    fail($sformatf("%s: APPLY reads 1 up to the release of %s, cycle %0d, so the apply waits for it",
                   when, domain_name[domain], judged_to));
  else
    $display("%s: APPLY read 1 up to cycle %0d after the write, 0 from cycle %0d, the release in cycle %0d",
             when, last_busy, first_idle, judged_to + 1);
  wait (rst_core_n && rst_adc_n);
  expected = to;
endtask

// ABANDONED REFERENCE WRITE

localparam int ABANDON_CHANNEL = 7;
localparam int OTHER_CHANNEL = 4;       // disabled in the first set as well

int          abandon_old = 0;
int          abandon_new = 0;
int          abandon_done = 0;
string       abandon_offsets_old = "";
string       abandon_offsets_new = "";
logic [31:0] point_value [8][32];

function automatic logic [31:0] fresh_value(input int tag);
  return {4'hA, 12'(tag), 16'(next_random(65536))};
endfunction

// Length of the data phase of a reference write left alone.
task automatic measure_write(input int point, output int length);
  logic [31:0] value = fresh_value(4095);
  set_transfer(0, 1'b1, ref_addr(ABANDON_CHANNEL, point), value);
  burst(1);
  if (burst_error[0] || !burst_done[0])
    fail($sformatf("reference write to 0x%03h of disabled channel %0d got ERROR", ref_addr(ABANDON_CHANNEL, point),
                   ABANDON_CHANNEL));
  else
    point_value[ABANDON_CHANNEL][point] = value;
  length = burst_cycles[0];
endtask

// hresetn falls at the given offset of a reference write: offset 0 with the
// address phase, offset k at the k-th falling edge of its data phase. The
// next transfers start in the first cycle after the release.
task automatic abandon_trial(input int point, input int offset, input int tag);
  int neighbour = point ^ 1;
  int other = 5;
  int ended_at = 0;
  logic [11:0] address = ref_addr(ABANDON_CHANNEL, point);
  logic [31:0] old_value = point_value[ABANDON_CHANNEL][point];
  logic [31:0] new_value = fresh_value(tag);
  logic [31:0] later_value = fresh_value(tag + 1);
  logic [31:0] other_value = fresh_value(tag + 2);
  logic [31:0] value;
  bit may_be_old;
  bit may_be_new;
  string when;

  when = $sformatf("reference write to %0d.%0d, hresetn at offset %0d", ABANDON_CHANNEL, point, offset);
  stage = when;
  hold_bus();
  bus_address(1'b1, address);
  for (int cycle = 1; cycle <= offset; cycle++) begin
    @(negedge hclk);
    hwdata = cycle == 1 ? new_value : $urandom;
    bus_idle();
    if (ended_at == 0 && hreadyout) begin
      ended_at = cycle;
      if (hresp)
        fail($sformatf("%s: the write got ERROR", when));
    end
  end
  hresetn = 1'b0;
  repeat (HRESET_CYCLES) begin
    @(negedge hclk);
    bus_idle();
  end
  hresetn = 1'b1;

  // first transfers after the release
  seq_add(1'b0, address);
  seq_add(1'b0, ref_addr(ABANDON_CHANNEL, neighbour));
  seq_add(1'b0, ref_addr(OTHER_CHANNEL, other));
  seq_add(1'b1, address, later_value);
  seq_add(1'b1, ref_addr(OTHER_CHANNEL, other), other_value);
  seq_add(1'b0, address);
  seq_add(1'b0, ref_addr(OTHER_CHANNEL, other));
  sequence_now();
  release_bus();
  for (int i = 0; i < 7; i++)
    if (!seq_done[i] || seq_error[i])
      fail($sformatf("%s: %s 0x%03h after hresetn got ERROR", when, seq_write[i] ? "write to" : "read of", seq_addr[i]));

  // the cut point
  // An address phase taken with hresetn asserted is no transfer, and a
  // write that ended before hresetn is written.
  value = seq_rdata[0];
  may_be_old = !(ended_at > 0 && ended_at < offset);
  may_be_new = offset > 0;
  if (value === new_value && may_be_new) begin
    abandon_new++;
    abandon_offsets_new = $sformatf("%s %0d", abandon_offsets_new, offset);
  end else if (value === old_value && may_be_old) begin
    abandon_old++;
    abandon_offsets_old = $sformatf("%s %0d", abandon_offsets_old, offset);
  end else begin
    fail($sformatf("%s: the point reads 0x%08h; old value 0x%08h%s, new value 0x%08h%s", when, value,
                   old_value, may_be_old ? "" : " (not allowed, the write had ended)",
                   new_value, may_be_new ? "" : " (not allowed, no transfer)"));
  end
  if (ended_at > 0 && ended_at < offset)
    abandon_done++;

  // the next accesses
  if (seq_rdata[1] !== point_value[ABANDON_CHANNEL][neighbour])
    fail($sformatf("%s: the neighbouring point %0d.%0d reads 0x%08h, expected 0x%08h", when, ABANDON_CHANNEL,
                   neighbour, seq_rdata[1], point_value[ABANDON_CHANNEL][neighbour]));
  if (seq_rdata[2] !== point_value[OTHER_CHANNEL][other])
    fail($sformatf("%s: point %0d.%0d reads 0x%08h, expected 0x%08h", when, OTHER_CHANNEL, other, seq_rdata[2],
                   point_value[OTHER_CHANNEL][other]));
  if (seq_rdata[5] !== later_value)
    fail($sformatf("%s: the point reads 0x%08h after the next write of 0x%08h", when, seq_rdata[5], later_value));
  if (seq_rdata[6] !== other_value)
    fail($sformatf("%s: point %0d.%0d reads 0x%08h after its write of 0x%08h", when, OTHER_CHANNEL, other,
                   seq_rdata[6], other_value));
  $display("%s: the point read %s after hresetn%s", when,
           value === new_value ? "the new value" : value === old_value ? "the old value" : "neither value",
           ended_at > 0 ? $sformatf(" (the data phase ended at edge %0d)", ended_at) : "");
  point_value[ABANDON_CHANNEL][point] = later_value;
  point_value[OTHER_CHANNEL][other] = other_value;
endtask

// DOMAIN RESETS AROUND HRESETN

localparam int START = 0;   // domains reset before hresetn, released inside it
localparam int END = 1;     // domains reset inside hresetn, released after it

// First transfers after a release. A domain access may get ERROR only
// while its domain is in reset or within the STATUS lag after it; an OKAY
// must carry the right data. After hresetn, with the domains running,
// APPLY and STATUS are read in every cycle behind ID and CTRL, and the
// reload must end within the completion bound.
localparam int AFTER_HRESETN = 0;
localparam int DOMAINS_HELD = 1;
localparam int AFTER_DOMAINS = 2;
localparam int POLLS = 12;

logic [31:0] first_expected [SEQ_MAX];
logic [31:0] first_mask [SEQ_MAX];

function automatic void first_add(input logic [11:0] address, input logic [31:0] data,
                                  input logic [31:0] mask = 32'hFFFF_FFFF);
  first_expected[seq_count] = data;
  first_mask[seq_count] = mask;
  seq_add(1'b0, address);
endfunction

function automatic int error_count_of(input int count);
  int errors = 0;
  for (int i = 0; i < count; i++)
    errors += seq_error[i];
  return errors;
endfunction

task automatic first_access_checks(input int kind, input string when);
  int last_busy;
  int first_idle;
  int count;
  logic [1:0] shown;
  if (kind == AFTER_DOMAINS) begin
    first_add(ref_addr(0, 21), reference_point(21));
    first_add(drops_addr(0), 32'h0);
    first_add(overflows_addr(0), 32'h0);
    first_add(ID_ADDR, ID_VALUE);
    for (int i = 0; i < POLLS; i++)
      first_add(STATUS_ADDR, 32'h0, 32'h0);
    first_add(ref_addr(0, 20), reference_point(20));
    first_add(drops_addr(0), 32'h0);
    first_add(overflows_addr(0), 32'h0);
  end else begin
    first_add(ID_ADDR, ID_VALUE);
    first_add(CTRL_ADDR, 32'h0, 32'hFFFF);
  end
  if (kind == AFTER_HRESETN) begin
    for (int i = 0; i < POLLS; i++)
      first_add(i % 2 == 0 ? APPLY_ADDR : STATUS_ADDR, 32'h0, 32'h0);
    first_add(ref_addr(0, 21), reference_point(21));
    first_add(drops_addr(0), 32'h0);
    first_add(overflows_addr(0), 32'h0);
  end
  count = seq_count;
  sequence_now();
  release_bus();
  for (int i = 0; i < count; i++) begin
    shown = status_after(seq_sampled[i]);
    if (!seq_done[i])
      fail($sformatf("%s: read of 0x%03h in cycle %0d did not end", when, seq_addr[i], seq_end[i]));
    else if ((is_core_register(seq_addr[i]) && shown[0] || is_adc_register(seq_addr[i]) && shown[1])
             && (!seq_error[i] || seq_cycles[i] != 2))
      fail($sformatf("%s: read of 0x%03h in cycle %0d, with STATUS showing its domain in reset, took %0d cycles with %s",
                     when, seq_addr[i], seq_end[i], seq_cycles[i], seq_error[i] ? "ERROR" : "OKAY"));
    else if (seq_error[i] && !error_allowed(seq_addr[i], seq_sampled[i], seq_sampled[i] + AHB_PERIOD_NS * seq_cycles[i]))
      fail($sformatf("%s: read of 0x%03h in cycle %0d got ERROR with its domain out of reset", when, seq_addr[i],
                     seq_end[i]));
    else if (!seq_error[i] && (seq_rdata[i] & first_mask[i]) !== (first_expected[i] & first_mask[i]))
      fail($sformatf("%s: read of 0x%03h in cycle %0d returned 0x%08h, expected 0x%08h", when, seq_addr[i],
                     seq_end[i], seq_rdata[i], first_expected[i]));
  end
  if (kind != AFTER_HRESETN) begin
    if (kind == AFTER_DOMAINS)
      judge_busy_reads(count, -1, 1'b0, 1'b0, 0, last_busy, first_idle, when);
    $display("%s: %0d transfers from the first cycle, %0d of them ERROR, the last ending in cycle %0d", when, count,
             error_count_of(count), seq_end[count - 1]);
    return;
  end
  judge_busy_reads(count, -1, 1'b1, 1'b0, 1000, last_busy, first_idle, when);
  if (first_idle < 0 || last_busy > COMPLETION_CYCLES)
    fail($sformatf("%s: the reload after hresetn reads busy up to cycle %0d, at most %0d", when, last_busy,
                   COMPLETION_CYCLES));
  else
    $display("%s: first transfers right, busy read 1 up to cycle %0d after hresetn rose", when, last_busy);
endtask

// The core and hclk edges keep their places against each other at both
// grades, so the domain edges move by up to 2 ns after the hclk falling
// edge, inside its cycle, to meet the synchronizers at other phases.
task automatic domains_low_for_minimum();
  realtime asserted;
  #(real'(next_random(2000)) / 1000.0);
  set_domain_reset(CORE, 1'b0);
  set_domain_reset(ADC, 1'b0);
  asserted = $realtime;
  // The ADC front ends acquire the baseline after the reset, so pulses
  // stop 40 ns before the release and start again well after it.
  #(DOMAIN_NS - 40.0);
  traffic_paused = 1'b1;
  #(asserted + DOMAIN_NS - $realtime);
  set_domain_reset(CORE, 1'b1);
  set_domain_reset(ADC, 1'b1);
endtask

// Both domain resets overlap hresetn by the given number of hclk cycles at
// the ports, at its start or at its end; at the start a negative number
// releases them before hresetn falls. Each reset lasts the minimum. The
// applied registers return to their defaults only after four consecutive
// cycles of hresetn in which STATUS would show both domains in reset, which
// the bench's copy of STATUS counts.
task automatic overlap_trial(input int side, input int overlap, output int expected, output string when);
  int from = held;
  int hresetn_fall;
  int domain_fall;
  bit spec_defaults;
  string place;

  place = $sformatf("both domain resets %s hresetn by %0d cycles at its %s",
                    overlap >= 0 ? "overlap" : "end before", overlap < 0 ? -overlap : overlap,
                    side == START ? "start" : "end");
  when = $sformatf("%s set, %s", set_name(from), place);
  stage = when;
  start_traffic(DENSE_SPACING);
  wait_words(40);
  clear_status_model();

  // edges counted in hclk falling edges
  hresetn_fall = side == START ? HRESET_CYCLES - overlap : 0;
  domain_fall = side == START ? 0 : HRESET_CYCLES - overlap;
  hold_bus();
  for (int cycle = 0; cycle <= hresetn_fall + HRESET_CYCLES; cycle++) begin
    if (cycle > 0)
      @(negedge hclk);
    if (cycle == hresetn_fall)
      hresetn = 1'b0;
    if (cycle == domain_fall)
      fork
        domains_low_for_minimum();
      join_none
  end
  hresetn = 1'b1;
  first_access_checks(side == START ? AFTER_HRESETN : DOMAINS_HELD, {when, ", first cycle after hresetn"});

  if (side == END) begin
    hold_bus();
    while (!(rst_core_n && rst_adc_n))
      @(negedge hclk);
    if ($realtime - core_low_to > AHB_PERIOD_NS || $realtime - adc_low_to > AHB_PERIOD_NS)
      fail($sformatf("%s: bench, the domains were released %0.1f ns before this edge", when, $realtime - adc_low_to));
    first_access_checks(AFTER_DOMAINS, {when, ", first cycle after the domain resets"});
  end
  wait (rst_core_n && rst_adc_n);

  spec_defaults = four_then_more;
  $display("%s: STATUS would show both domains in reset in %0d cycles of hresetn, %0d in a row, %0d more edges of hresetn after the first; %s expected",
           when, both_edges, both_longest, edges_after_both, spec_defaults ? "the defaults" : "the held set");
  expected = spec_defaults ? DEFAULTS : from;
  when = $sformatf("%s %s, %s (%0d in STATUS)", set_name(from), spec_defaults ? "to default" : "kept", place,
                   both_longest);

  // traffic again after the acquisition
  if (adc_low_to + ADC_PERIOD_NS * (SETTLE_WORDS + 4) > $realtime)
    #(adc_low_to + ADC_PERIOD_NS * (SETTLE_WORDS + 4) - $realtime);
  traffic_paused = 1'b0;
  wait_words(60);
  stop_traffic();
  check_traffic(from, from, when);
  wait_idle(STATUS_ADDR, 32'h3, 80, {when, ", domains"});
  wait_idle(APPLY_ADDR, 32'h1, 40, {when, ", apply"});
endtask

// RUNS

task automatic setup();
  stage = "setup";
  power_up_reset();
  start_source();
  for (int c = 0; c < 8; c++)
    for (int point = 0; point < 32; point++) begin
      point_value[c][point] = c >= CHANNELS ? fresh_value(c * 32 + point) : reference_point(point);
      list_add(ref_addr(c, point), point_value[c][point]);
      if (list_count == LIST_MAX)
        flush_list(1'b1, "reference");
    end
  flush_list(1'b1, "reference");
  plain_apply(FIRST, "first apply");
  observe(FIRST, "first apply");
endtask

task automatic run_resend();
  int expected;
  string when;
  for (int pass = 0; pass < 2; pass++)
    for (int access = REFERENCE_READ; access <= COUNTER_READ; access++)
      for (int offset = 0; offset <= 10; offset++) begin
        restore();
        resend_trial(access, offset, pass == 1, expected, when);
        wait_idle(STATUS_ADDR, 32'h3, 80, {when, ", domains"});
        observe(expected, when);
      end
  $display("resend worst case over %0d trials: complete in cycle %0d to %0d after hresetn rose, bound %0d",
           resend_trials, resend_least, resend_most, HELD_LOAD_CYCLES);
  $display("  latest busy read: %s", resend_least_trial);
  $display("  latest idle read: %s", resend_most_trial);
  $display("longest access after hresetn: %0d hclk cycles", access_longest);
endtask

task automatic run_held();
  int expected;
  string when;
  int delays [6] = '{0, 1, 2, 3, 5, 8};
  for (int domain = CORE; domain <= ADC; domain++)
    foreach (delays[i]) begin
      restore();
      held_trial(domain, delays[i], expected, when);
      wait_idle(STATUS_ADDR, 32'h3, 80, {when, ", domains"});
      wait_idle(APPLY_ADDR, 32'h1, 40, {when, ", apply"});
      observe(expected, when);
    end
endtask

task automatic run_abandon();
  int length;
  int longest = 0;
  int tag = 16;
  int point;
  logic [31:0] hits;

  for (int pass = 0; pass < 2; pass++) begin
    point = pass == 0 ? 10 : 11;
    stage = $sformatf("abandon, pass %0d", pass);
    if (pass == 1) begin
      clear_source_counts();
      start_traffic(LIGHT_SPACING);
    end
    for (int i = 0; i < 4; i++) begin
      measure_write(point, length);
      if (length > longest)
        longest = length;
    end
    $display("a reference write takes up to %0d data phase cycles%s", longest, pass == 1 ? " in traffic" : "");
    for (int offset = 0; offset <= longest + 1; offset++) begin
      abandon_trial(point, offset, tag);
      tag += 4;
    end
  end

  // traffic through the resets
  stop_traffic();
  check_traffic(FIRST, FIRST, "abandon");
  for (int c = 5; c <= 6; c++) begin
    int seen = 0;
    for (int i = traffic_first; i < hit_count && i < HIT_MAX; i++)
      if (hit_channel(hit_log[i]) == c)
        seen++;
    if (seen != source_sent[c])
      fail($sformatf("abandon: channel %0d gave %0d hits for %0d pulses", c, seen, source_sent[c]));
  end
  read_okay(HITS_ADDR, hits);
  if (hits != 32'(hit_count - hits_before_core_release))
    fail($sformatf("HITS reads %0d, %0d records were taken", hits, hit_count - hits_before_core_release));
  $display("abandoned reference writes: %0d read the old value (offsets%s), %0d the new one (offsets%s), %0d had ended",
           abandon_old, abandon_offsets_old, abandon_new, abandon_offsets_new, abandon_done);
  observe(FIRST, "after the abandoned writes");
endtask

task automatic run_overlap();
  int expected;
  string when;
  int offsets [6] = '{-2, -1, 0, 1, 2, 3};
  foreach (offsets[i]) begin
    restore();
    overlap_trial(START, offsets[i], expected, when);
    observe(expected, when);
    if (held == DEFAULTS) begin
      plain_apply(FIRST, "apply after the defaults");
      observe(FIRST, "apply after the defaults");
    end
  end
  // At the end the copies of STATUS come up some cycles after the ports,
  // so the longer overlaps put one to four cycles into STATUS.
  for (int overlap = 1; overlap <= 8; overlap++) begin
    restore();
    overlap_trial(END, overlap, expected, when);
    observe(expected, when);
    if (held == DEFAULTS) begin
      plain_apply(FIRST, "apply after the defaults");
      observe(FIRST, "apply after the defaults");
    end
  end

  // All three resets together give the defaults, which shows that the
  // observation tells them from the held set.
  restore();
  overlap_trial(START, HRESET_CYCLES - 2, expected, when);
  if (expected != DEFAULTS)
    fail($sformatf("bench: %s did not count four cycles", when));
  observe(expected, when);
endtask

// MAIN

initial begin
  int seed;
  void'($value$plusargs("test=%s", test_name));
  if ($value$plusargs("seed=%d", seed))
    random_state ^= 32'(seed) * 32'h9E37_79B9;
  $display("test %s", test_name);
  watchdog_ns = 300000.0;
  setup();
  case (test_name)
    "resend": run_resend();
    "abandon": run_abandon();
    "held": run_held();
    "overlap": run_overlap();
    default: fail($sformatf("no test %s", test_name));
  endcase

  stage = "checks";
  source_running = 1'b0;
  #200;
  list_add(HITS_ADDR, 32'(hit_count - hits_before_core_release));
  flush_list(1'b0, "at the end");
  finish_bench();
end

endmodule
