`timescale 1ns / 1ps

module parkes_ctu_power_tb;

`include "parkes_ctu_harness.svh"
`include "parkes_ctu_more.svh"

string test_name = "hold";

// RANDOM CHOICES

int unsigned random_state = 32'h5BE0_CD19;

function automatic int unsigned next_random(input int unsigned range);
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state % range;
endfunction

task automatic random_wait(input int max_ps);
  #(real'(next_random(max_ps)) / 1000.0);
endtask

// PULSES AND REFERENCES

localparam int PLAIN = 0;
localparam int BUMP = 1;
localparam int PULSE_WORDS = 6;
localparam int PULSE_GAP_MIN = 8;      // words from one pulse start to the next on a channel

// The bump pulse rises again by 30 on its eleventh sample, after the peak.
// That passes the default rise threshold of 40 and is flagged under 20.
function automatic int shape_sample(input int shape, input int index);
  if (shape == BUMP && index == 10)
    return 1630;
  return pulse_sample(index);
endfunction

// Each channel correlates against the pulse itself shifted by its own number
// of points, so the peak lags of the channels spread from 0 to 8 and both
// edge lags come up.
function automatic int reference_shift(input int channel);
  case (channel)
    0: return -10;
    1: return -6;
    2: return -4;
    3: return -2;
    4: return 0;
    5: return -8;
    6: return -12;
    default: return 4;
  endcase
endfunction

function automatic logic [31:0] reference_point(input int channel, input int point);
  int position = point + reference_shift(channel) + 16;   // kept positive for the division
  int sample = position / 4 - 2;
  int step = position % 4;
  int value = (pulse_sample(sample) * (4 - step) + pulse_sample(sample + 1) * step) / 16;
  return 32'(value) << 20;
endfunction

// ENGINE MODEL

// Core settings stay at their defaults in every test.
localparam int AMP_MIN = 64;
localparam int AMP_MAX = 2047;
localparam int CF_POS = 10;

function automatic logic [63:0] model_hit(input int channel, input int window [13], input int coarse_first,
                                          input int offset, input bit pileup);
  int points [40];
  int top [32];
  longint correlation [9];
  longint total;
  longint numerator;
  longint denominator;
  longint remainder;
  longint divisor;
  longint peak;
  int acc;
  int value;
  int amplitude;
  int anchor = -1;
  int lag = 0;
  int fraction = 0;
  int quotient = 0;
  int shift = 0;
  bit edge_flag = 1'b0;
  bit accepted;
  logic [25:0] time_stamp;

  // interpolated points
  for (int point = 0; point < 40; point++) begin
    acc = 0;
    for (int tap = 0; tap < 4; tap++)
      acc += default_tap(point % 4, tap) * window[point / 4 + tap];
    value = (acc + 256) >>> 9;
    points[point] = value > 2047 ? 2047 : value < -2048 ? -2048 : value;
  end
  amplitude = points[0];
  for (int point = 1; point < 40; point++)
    if (points[point] > amplitude)
      amplitude = points[point];
  if (amplitude > 0)
    for (int point = 0; point < 40 && anchor < 0; point++)
      if (2 * points[point] >= amplitude)
        anchor = point;

  // correlation and peak lag
  for (int point = 0; point < 32; point++)
    top[point] = int'($signed(reference_point(channel, point)) >>> 20);
  for (int candidate = 0; candidate < 9; candidate++) begin
    total = 0;
    for (int point = 0; point < 32; point++)
      total += longint'(points[point + candidate]) * longint'(top[point]);
    correlation[candidate] = longint'(int'(total));
  end
  for (int candidate = 1; candidate < 9; candidate++)
    if (correlation[candidate] > correlation[lag])
      lag = candidate;

  // parabolic fit
  if (lag == 0 || lag == 8) begin
    edge_flag = 1'b1;
  end else begin
    numerator = correlation[lag + 1] - correlation[lag - 1];
    denominator = 2 * (2 * correlation[lag] - correlation[lag - 1] - correlation[lag + 1]);
    if (denominator != 0) begin
      while ((denominator >>> shift) >= 65536)
        shift++;
      remainder = (numerator < 0 ? -numerator : numerator) >>> shift;
      divisor = denominator >>> shift;
      for (int step = 0; step < 6; step++) begin
        remainder = remainder <<< 1;
        quotient = quotient << 1;
        if (remainder >= divisor) begin
          remainder -= divisor;
          quotient |= 1;
        end
      end
      if (quotient > 32)
        quotient = 32;
      fraction = numerator > 0 ? quotient : -quotient;
    end
  end

  // record fields
  time_stamp = 26'((longint'(coarse_first) <<< 10) + 256 * offset + 64 * (lag - 4) + fraction);
  peak = correlation[lag] >>> 13;
  if (peak > 32767)
    peak = 32767;
  else if (peak < -32768)
    peak = -32768;
  accepted = amplitude >= AMP_MIN && amplitude <= AMP_MAX && !pileup && !edge_flag
          && anchor >= CF_POS && anchor - CF_POS <= 8;
  return {edge_flag, pileup, accepted, 3'(channel), 4'(lag), 16'(peak), 12'(amplitude), time_stamp};
endfunction

// EXPECTED RECORDS

localparam int EXPECT_MAX = 2048;
localparam int EXCUSE_MAX = 16;

logic [63:0] expect_record [8][EXPECT_MAX];
realtime     expect_capture [8][EXPECT_MAX];   // edge that captures the word holding s[n+8]
int          expect_count [8];
realtime     excuse_from [EXCUSE_MAX];
realtime     excuse_to [EXCUSE_MAX];
int          excuse_count = 0;

initial
  for (int c = 0; c < 8; c++)
    expect_count[c] = 0;

task automatic expect_add(input int channel, input logic [63:0] record, input realtime capture);
  if (expect_count[channel] >= EXPECT_MAX) begin
    fail($sformatf("bench: more than %0d records expected on channel %0d", EXPECT_MAX, channel));
    return;
  end
  expect_record[channel][expect_count[channel]] = record;
  expect_capture[channel][expect_count[channel]] = capture;
  expect_count[channel]++;
endtask

// A record captured inside a window may be lost, and if it comes it must
// still be the model's.
task automatic excuse(input realtime from, input realtime to);
  if (excuse_count >= EXCUSE_MAX) begin
    fail("bench: too many reset windows");
    return;
  end
  excuse_from[excuse_count] = from;
  excuse_to[excuse_count] = to;
  excuse_count++;
endtask

function automatic bit excused(input realtime capture);
  for (int i = 0; i < excuse_count; i++)
    if (capture >= excuse_from[i] && capture <= excuse_to[i])
      return 1'b1;
  return 1'b0;
endfunction

function automatic int expected_total();
  int total = 0;
  for (int c = 0; c < 8; c++)
    total += expect_count[c];
  return total;
endfunction

// FRONT-END MODEL

localparam int HISTORY = 32;
localparam int ACQUIRE_WORDS = 64;
localparam int RELOAD_WORDS = 12;
localparam int SETTLE_WORDS = 300;      // a pulse taken into the baseline has decayed to 0 by then

bit          front_enabled [8];
int          front_threshold [8];
int          front_shift = 4;
int          front_margin = 20;
int          front_rise = 40;
int          front_acquire [8];            // words of baseline acquisition left
int          front_unsure [8];             // words until the baseline is known again
bit          front_polluted [8];           // pulsed while disabled or in reset
logic [19:0] front_state [8];
longint      front_next_allowed [8];
longint      front_window_end [8];
longint      front_crossing [8];           // crossing whose record waits for s[n+8], -1 for none
int          front_crossing_baseline [8];
int          front_history [8][HISTORY];
longint      word_number = 0;
longint      sync_word = 0;
bit          coarse_known = 1'b0;
bit          front_in_reset = 1'b1;

function automatic int history(input int channel, input longint index);
  return index < 0 ? 0 : front_history[channel][int'(index % HISTORY)];
endfunction

task automatic clear_front_end(input int channel);
  front_state[channel] = '0;
  front_next_allowed[channel] = 0;
  front_window_end[channel] = -1;
  front_crossing[channel] = -1;
endtask

initial
  for (int c = 0; c < 8; c++) begin
    front_enabled[c] = 1'b0;
    front_threshold[c] = 100;
    front_acquire[c] = 0;
    front_unsure[c] = 0;
    front_polluted[c] = 1'b0;
    clear_front_end(c);
    for (int i = 0; i < HISTORY; i++)
      front_history[c][i] = 0;
  end

function automatic bit model_pileup(input int channel, input longint crossing, input int baseline);
  int threshold = front_threshold[channel];
  longint last = crossing + 8;
  longint peak = -1;
  bit flagged = 1'b0;

  // second crossing
  for (longint index = crossing + 1; index <= last; index++)
    if (history(channel, index - 1) - baseline <= threshold && history(channel, index) - baseline > threshold)
      flagged = 1'b1;

  // second rise after the peak
  for (longint index = crossing; index < last && peak < 0; index++)
    if (history(channel, index + 1) <= history(channel, index))
      peak = index;
  if (peak >= 0)
    for (longint index = peak + 1; index <= last; index++)
      if (history(channel, index) - history(channel, index - 1) > front_rise)
        flagged = 1'b1;

  // tail before the crossing
  for (longint index = crossing - 4; index < crossing - 1; index++)
    if (history(channel, index) - baseline > front_margin)
      flagged = 1'b1;
  return flagged;
endfunction

task automatic post_trigger(input int channel, input realtime capture);
  longint first_sample = front_crossing[channel] - 4;
  int baseline = front_crossing_baseline[channel];
  int window [13];
  int coarse_first;
  bit pileup;
  for (int j = 0; j < 13; j++)
    window[j] = history(channel, first_sample + j) - baseline;
  pileup = model_pileup(channel, front_crossing[channel], baseline);
  if (!coarse_known)
    fail($sformatf("bench: a record of channel %0d is due before the coarse time is known", channel));
  coarse_first = int'((first_sample / 4 - sync_word) & 64'hFFFF);
  expect_add(channel, model_hit(channel, window, coarse_first, int'(first_sample % 4), pileup), capture);
  front_crossing[channel] = -1;
endtask

task automatic model_word(input int channel, input int samples [4], input realtime capture);
  longint first = 4 * word_number;
  longint index;
  longint difference;
  int baseline;
  int sum = 0;
  bit quiet = 1'b1;

  for (int p = 0; p < 4; p++)
    front_history[channel][int'((first + p) % HISTORY)] = samples[p];
  if (!front_enabled[channel])
    return;
  if (front_unsure[channel] > 0) begin
    front_unsure[channel]--;
    if (front_acquire[channel] > 0)
      front_acquire[channel]--;
    if (front_unsure[channel] == 0)
      clear_front_end(channel);
    return;
  end
  if (front_crossing[channel] >= 0 && front_crossing[channel] + 8 < first + 4)
    post_trigger(channel, capture);

  // first crossing of the word
  baseline = int'(front_state[channel] >> 8);
  if (front_acquire[channel] == 0)
    for (int p = 0; p < 4; p++) begin
      index = first + p;
      if (index < front_next_allowed[channel])
        continue;
      if (samples[p] - baseline > front_threshold[channel]
          && history(channel, index - 1) - baseline <= front_threshold[channel]) begin
        front_next_allowed[channel] = index + 9;
        front_window_end[channel] = index + 8;
        if (index >= 4) begin
          front_crossing[channel] = index;
          front_crossing_baseline[channel] = baseline;
        end
        break;
      end
    end

  // baseline update
  for (int p = 0; p < 4; p++) begin
    sum += samples[p];
    if (samples[p] - baseline > front_threshold[channel])
      quiet = 1'b0;
  end
  if (front_acquire[channel] > 0 || quiet && front_window_end[channel] < first) begin
    difference = (longint'(sum) <<< 6) - longint'(front_state[channel]);
    front_state[channel] = 20'(longint'(front_state[channel]) + (difference >>> front_shift));
  end
  if (front_acquire[channel] > 0)
    front_acquire[channel]--;
endtask

// SETTINGS OF THE ADC DOMAIN

logic [7:0] staged_enable = '0;
logic [7:0] applied_enable = '0;
int         staged_threshold [8];
int         staged_shift = 4;
int         staged_margin = 20;
int         staged_rise = 40;

task automatic stage_defaults();
  staged_enable = '0;
  for (int c = 0; c < 8; c++)
    staged_threshold[c] = 100;
  staged_shift = 4;
  staged_margin = 20;
  staged_rise = 40;
endtask

initial
  stage_defaults();

task automatic write_enables(input logic [7:0] channels);
  write_okay(CTRL_ADDR, 32'(channels));
  staged_enable = channels;
endtask

task automatic write_threshold(input int channel, input int value);
  write_okay(thresh_addr(channel), 32'(value));
  staged_threshold[channel] = value;
endtask

task automatic write_front_end(input int shift, input int margin);
  write_okay(FE_CFG_ADDR, 32'(margin) << 16 | 32'(shift));
  staged_shift = shift;
  staged_margin = margin;
endtask

task automatic write_rise(input int value);
  write_okay(RISE_ADDR, 32'(value));
  staged_rise = value;
endtask

// The model takes an apply when APPLY reads 0 again. A channel that it
// enables acquires the baseline from then on, the latest it can start.
task automatic take_applied();
  for (int c = 0; c < 8; c++) begin
    if (staged_enable[c] && !front_enabled[c]) begin
      front_enabled[c] = 1'b1;
      front_acquire[c] = ACQUIRE_WORDS + 2;
      front_unsure[c] = front_polluted[c] ? SETTLE_WORDS : 0;
      front_polluted[c] = 1'b0;
      clear_front_end(c);
    end else if (!staged_enable[c]) begin
      front_enabled[c] = 1'b0;
      front_crossing[c] = -1;
    end
    front_threshold[c] = staged_threshold[c];
  end
  applied_enable = staged_enable;
  front_shift = staged_shift;
  front_margin = staged_margin;
  front_rise = staged_rise;
endtask

task automatic apply_settings();
  write_okay(APPLY_ADDR, 32'h1);
  wait_apply();
  take_applied();
endtask

// ADC SOURCE

logic [2:0] adc_reset_copy = 3'b000;   // the three-flop synchronizer of the ADC domain
bit         pulse_request [8];
int         pulse_request_shape [8];
int         pulse_shape [8];
int         pulse_age [8];
int         pulses_sent [8];
int         pedestal [8];
bit         sync_request = 1'b0;

initial
  for (int c = 0; c < 8; c++) begin
    pulse_request[c] = 1'b0;
    pulse_shape[c] = PLAIN;
    pulse_age[c] = 1000;
    pulses_sent[c] = 0;
    pedestal[c] = 0;
  end

always @(posedge clk_adc) adc_reset_copy = {adc_reset_copy[1:0], rst_adc_n};

task automatic note_pulse(input int channel, input bit in_reset);
  if (pulse_age[channel] < PULSE_GAP_MIN)
    fail($sformatf("bench: pulses of channel %0d start %0d words apart", channel, pulse_age[channel]));
  if (in_reset || !front_enabled[channel])
    front_polluted[channel] = 1'b1;
  else if (front_acquire[channel] > 0)
    front_unsure[channel] = SETTLE_WORDS;
  else if (front_unsure[channel] > 0)
    fail($sformatf("bench: pulse on channel %0d while its baseline is not known", channel));
  pulses_sent[channel]++;
endtask

// Words change at the falling edge. The model follows the front ends word by
// word; a word is lost to the reset when the synchronizer copy shows the
// reset at the edge that captures it.
always @(negedge clk_adc) begin
  logic [383:0] word;
  int samples [4];
  bit in_reset;
  realtime capture;
  word = '0;
  capture = $realtime + ADC_PERIOD_NS / 2.0;
  in_reset = !adc_reset_copy[2];

  // reset and reload
  if (in_reset) begin
    for (int c = 0; c < 8; c++) begin
      clear_front_end(c);
      front_enabled[c] = 1'b0;
      front_acquire[c] = 0;
      front_unsure[c] = 0;
    end
    coarse_known = 1'b0;
  end else if (front_in_reset) begin
    for (int c = 0; c < 8; c++)
      if (applied_enable[c]) begin
        front_enabled[c] = 1'b1;
        front_acquire[c] = RELOAD_WORDS + ACQUIRE_WORDS + 2;
        front_unsure[c] = front_polluted[c] ? SETTLE_WORDS : 0;
        front_polluted[c] = 1'b0;
      end
  end
  front_in_reset = in_reset;

  if (sync_request) begin
    sync_request = 1'b0;
    adc_sync = 1'b1;
    if (!in_reset) begin
      sync_word = word_number;
      coarse_known = 1'b1;
    end
  end else begin
    adc_sync = 1'b0;
  end

  // samples of each channel
  for (int c = 0; c < 8; c++) begin
    if (pulse_request[c]) begin
      pulse_request[c] = 1'b0;
      note_pulse(c, in_reset);
      pulse_shape[c] = pulse_request_shape[c];
      pulse_age[c] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      samples[p] = pedestal[c];
      if (pulse_age[c] < PULSE_WORDS)
        samples[p] += shape_sample(pulse_shape[c], 4 * pulse_age[c] + p);
      word[48 * c + 12 * p +: 12] = 12'(samples[p]);
    end
    if (pulse_age[c] < 1000)
      pulse_age[c]++;
    if (in_reset)
      for (int p = 0; p < 4; p++)
        samples[p] = 0;
    model_word(c, samples, capture);
  end
  adc_data = word;
  word_number++;
end

task automatic send_pulse(input int channel, input int shape = PLAIN);
  pulse_request_shape[channel] = shape;
  pulse_request[channel] = 1'b1;
endtask

task automatic send_sync();
  sync_request = 1'b1;
  wait (!sync_request);
endtask

function automatic bit front_ends_settled();
  for (int c = 0; c < 8; c++)
    if (front_enabled[c] && (front_acquire[c] > 0 || front_unsure[c] > 0 || front_state[c] != '0
                             || front_crossing[c] >= 0))
      return 1'b0;
  return 1'b1;
endfunction

// Waits until every enabled baseline is back at 0 with no acquisition left,
// so that an apply meets each front end at a fixed point of both settings.
task automatic wait_settled(input string when);
  for (int words = 0; words < 2000; words++) begin
    if (front_ends_settled())
      return;
    @(negedge clk_adc);
  end
  fail($sformatf("bench: %s, the baselines have not settled after 2000 words", when));
endtask

// LINK MONITOR

// While hit_valid is low, hit_data must be the last record that hit_ready
// took, and 0 from a core reset until the first record leaves. Edges at
// which the core logic is in reset are not judged. The harness's port
// monitor checks that an offered record stays until it is taken.
logic [63:0] link_last = '0;
logic [63:0] link_data = '0;
bit          link_valid = 1'b0;
bit          ready_at_edge = 1'b0;
int          idle_cycles = 0;
int          idle_after_reset = 0;

always @(posedge clk_core) ready_at_edge = hit_ready;

always @(negedge clk_core) begin
  if (monitor_on && !$isunknown(hit_valid)) begin
    if (reset_at_edge) begin
      link_last = '0;
    end else begin
      if (link_valid && ready_at_edge)
        link_last = link_data;
      if (!hit_valid) begin
        idle_cycles++;
        if (link_last == '0)
          idle_after_reset++;
        if (!link_valid && hit_data !== link_data)
          fail($sformatf("hit_data changed from %h to %h while hit_valid stayed low", link_data, hit_data));
        else if (hit_data !== link_last)
          fail($sformatf("hit_data is %h with hit_valid low; the last record that left is %h", hit_data, link_last));
      end
    end
  end
  link_valid = hit_valid === 1'b1;
  link_data = hit_data;
end

// LINK CONTROL

task automatic wait_offer(input string when);
  for (int cycle = 0; cycle < 2000; cycle++) begin
    @(negedge clk_core);
    if (hit_valid === 1'b1)
      return;
  end
  fail($sformatf("%s: no record offered within 2000 core cycles", when));
endtask

// Records come about 90 core cycles after a pulse, so the link is taken as
// drained after 300 cycles with none.
task automatic settle_link();
  wait_words(PULSE_WORDS);
  last_hit_cycle = core_cycles;
  while (core_cycles - last_hit_cycle < 300 || hit_valid === 1'b1)
    @(posedge clk_core);
endtask

task automatic hold_ready(input int mode, input int cycles);
  ready_mode = mode;
  repeat (cycles)
    @(posedge clk_core);
endtask

// RESETS

realtime last_adc_edge = 0.0;

always @(posedge clk_adc) last_adc_edge = $realtime;

// Reset edges stay 50 ps away from core and ADC edges, so that no simulator
// has to order the two in one time step.
task automatic clear_of_edges();
  realtime core_position = $realtime - last_core_edge;
  realtime adc_position = $realtime - last_adc_edge;
  if (core_position < 0.05 || core_position > core_period_ns - 0.05
      || adc_position < 0.05 || adc_position > ADC_PERIOD_NS - 0.05)
    #0.2;
endtask

localparam realtime RESET_NS = 100.0;          // the minimum of each reset
localparam realtime SURVIVE_NS = 20.0;         // copies of the core release reach the ADC side by then
localparam realtime STATUS_LAG_NS = 25.0;      // STATUS[0] shows the core in reset up to 4 hclk cycles longer

task automatic core_reset(output realtime asserted, output realtime released);
  clear_of_edges();
  rst_core_n = 1'b0;
  asserted = $realtime;
  #(RESET_NS);
  clear_of_edges();
  rst_core_n = 1'b1;
  released = $realtime;
endtask

task automatic ahb_reset();
  @(negedge hclk);
  hresetn = 1'b0;
  repeat (int'(RESET_NS / AHB_PERIOD_NS))
    @(negedge hclk);
  hresetn = 1'b1;
  stage_defaults();
endtask

// Eight reference reads back to back from the first hclk falling edge after
// a release. An address phase sampled while STATUS may still show the core
// in reset may get ERROR; every other read must return the point.
task automatic reference_reads(input realtime released, input bit core_released, input string when);
  int sampled_cycle = 0;
  int refused = 0;
  realtime started;
  realtime sampled;
  @(negedge hclk);
  started = $realtime;
  for (int i = 0; i < 8; i++)
    set_transfer(i, 1'b0, ref_addr(i, (5 * i + 3) % 32));
  ahb_burst(8, 1'b1);
  for (int i = 0; i < 8; i++) begin
    sampled = started + AHB_PERIOD_NS / 2.0 + AHB_PERIOD_NS * sampled_cycle;
    if (!burst_done[i]) begin
      fail($sformatf("%s: reference read %0d did not end", when, i));
    end else if (burst_error[i]) begin
      refused++;
      if (!core_released || sampled - released > STATUS_LAG_NS)
        fail($sformatf("%s: reference read %0d, sampled %0.1f ns after the release, got ERROR",
                       when, i, sampled - released));
    end else if (burst_rdata[i] !== reference_point(i, (5 * i + 3) % 32)) begin
      fail($sformatf("%s: reference %0d.%0d reads 0x%08h, written 0x%08h", when, i, (5 * i + 3) % 32,
                     burst_rdata[i], reference_point(i, (5 * i + 3) % 32)));
    end
    sampled_cycle += burst_cycles[i];
  end
  $display("%s: reference reads from %0.1f ns after the release, %0d of 8 refused", when, started - released, refused);
endtask

// SETUP

task automatic write_references();
  int item = 0;
  for (int index = 0; index < 256; index++) begin
    set_transfer(item, 1'b1, ref_addr(index / 32, index % 32), reference_point(index / 32, index % 32));
    item++;
    if (item == BURST_MAX || index == 255) begin
      ahb_burst(item);
      for (int i = 0; i < item; i++)
        if (burst_error[i] || !burst_done[i])
          fail($sformatf("reference write to 0x%03h failed", burst_addr[i]));
      item = 0;
    end
  end
endtask

task automatic setup_block(input logic [7:0] channels);
  stage = "setup";
  power_up_reset();
  write_references();
  send_sync();
  write_enables(channels);
  apply_settings();
  wait_settled("setup");
endtask

// TRAFFIC

bit traffic_paused = 1'b0;
bit traffic_stop = 1'b0;
bit traffic_done = 1'b0;
int traffic_sent = 0;
int traffic_shape [8];

initial
  for (int c = 0; c < 8; c++)
    traffic_shape[c] = PLAIN;

// Pulses go round the channels of the mask, one every spacing words. With
// bursts, eight of every 32 come a word sooner.
task automatic run_traffic(input logic [7:0] channels, input int pulses, input int spacing, input bit bursts);
  int channel = 0;
  traffic_done = 1'b0;
  for (int i = 0; i < pulses && !traffic_stop; i++) begin
    while (traffic_paused)
      @(negedge clk_adc);
    while (!channels[channel])
      channel = (channel + 1) % 8;
    send_pulse(channel, traffic_shape[channel]);
    channel = (channel + 1) % 8;
    traffic_sent++;
    wait_words(bursts && i % 32 >= 24 ? spacing - 1 : spacing);
  end
  traffic_done = 1'b1;
endtask

// The engine takes an event every 37 core cycles. The spacing is the
// fewest words that still give it 38.
function automatic int full_rate_spacing();
  return int'($ceil(38.0 * core_period_ns / ADC_PERIOD_NS));
endfunction

// CHECKS

task automatic check_records();
  int line [8];
  int received [8];
  int found;
  int channel;
  int skipped = 0;
  int lost = 0;
  int checked = 0;
  for (int c = 0; c < 8; c++) begin
    line[c] = 0;
    received[c] = 0;
  end

  // A record must be the next expected one of its channel, or follow only
  // expected ones that a reset window excuses.
  for (int i = 0; i < hit_count && i < HIT_MAX; i++) begin
    channel = hit_channel(hit_log[i]);
    received[channel]++;
    found = -1;
    for (int j = line[channel]; j < expect_count[channel] && found < 0; j++) begin
      if (hit_log[i] === expect_record[channel][j])
        found = j;
      else if (!excused(expect_capture[channel][j]))
        break;
    end
    if (found < 0) begin
      fail($sformatf("channel %0d: record %h (number %0d) is not the expected %h", channel, hit_log[i],
                     received[channel] - 1, line[channel] < expect_count[channel]
                     ? expect_record[channel][line[channel]] : 64'h0));
    end else begin
      skipped += found - line[channel];
      line[channel] = found + 1;
      checked++;
    end
  end

  // records never received
  for (int c = 0; c < 8; c++)
    for (int j = line[c]; j < expect_count[c]; j++)
      if (excused(expect_capture[c][j])) begin
        skipped++;
      end else begin
        lost++;
        if (lost <= 8)
          fail($sformatf("channel %0d: expected record %h (captured %0.1f ns) was not received",
                         c, expect_record[c][j], expect_capture[c][j]));
      end
  if (lost > 8)
    fail($sformatf("%0d expected records were not received", lost));
  $display("%0d records checked against the model, %0d expected in reset windows not received",
           checked, skipped);
  for (int c = 0; c < 8; c++)
    if (pulses_sent[c] > 0)
      $display("channel %0d: %0d pulses, %0d records expected, %0d received",
               c, pulses_sent[c], expect_count[c], received[c]);
endtask

task automatic check_counters();
  logic [31:0] hits;
  read_okay(HITS_ADDR, hits);
  if (hits != 32'(hit_count - hits_before_core_release))
    fail($sformatf("HITS reads %0d, %0d records were taken since the core reset", hits,
                   hit_count - hits_before_core_release));
  for (int c = 0; c < 8; c++) begin
    expect_read(drops_addr(c), 32'h0, 32'hFFFF, "at the end,");
    expect_read(overflows_addr(c), 32'h0, 32'hFFFF, "at the end,");
    expect_read(folds_addr(c), 32'h0, 32'hFFFF, "at the end,");
  end
endtask

task automatic check_link(input int least_idle);
  $display("hit_data judged in %0d idle core cycles, %0d of them before the first record after a core reset",
           idle_cycles, idle_after_reset);
  if (idle_cycles < least_idle)
    fail($sformatf("hit_data judged in only %0d idle core cycles", idle_cycles));
endtask

task automatic drain();
  traffic_stop = 1'b1;
  wait (traffic_done);
  ready_mode = READY_ALWAYS;
  settle_link();
endtask

// HOLD

localparam logic [7:0] HOLD_CHANNELS = 8'h0F;
localparam int         HOLD_ROUNDS = 6;
localparam int         HOLD_BACKLOG = 8;         // records queued behind hit_ready low

task automatic run_hold();
  realtime asserted;
  realtime released;
  setup_block(HOLD_CHANNELS);

  for (int round = 0; round < HOLD_ROUNDS; round++) begin
    // taken at once
    stage = $sformatf("hold, round %0d, taken at once", round);
    ready_mode = READY_ALWAYS;
    send_pulse(0);
    settle_link();
    hold_ready(READY_RANDOM, 100 + next_random(200));

    // offered with hit_ready low
    stage = $sformatf("hold, round %0d, offered while hit_ready is low", round);
    ready_mode = READY_LOW;
    send_pulse(1);
    wait_offer(stage);
    hold_ready(READY_LOW, 20 + next_random(300));
    ready_mode = READY_ALWAYS;
    settle_link();

    // two records close together
    stage = $sformatf("hold, round %0d, two records", round);
    ready_mode = READY_RANDOM;
    send_pulse(2);
    wait_words(PULSE_GAP_MIN + next_random(8));
    send_pulse(3, BUMP);
    settle_link();

    // a backlog drained through the hit FIFO
    stage = $sformatf("hold, round %0d, backlog in the hit FIFO", round);
    ready_mode = READY_LOW;
    @(negedge clk_adc);
    for (int pulse = 0; pulse < HOLD_BACKLOG; pulse++) begin
      send_pulse(pulse % 4, pulse % 4 == 3 ? BUMP : PLAIN);
      wait_words(3);
    end
    hold_ready(READY_LOW, 300 + next_random(300));
    ready_mode = READY_RANDOM;
    settle_link();

    case (round % 3)
      0: begin
        stage = $sformatf("hold, round %0d, hresetn with the link idle", round);
        ahb_reset();
        hold_ready(READY_RANDOM, 200);
      end
      1: begin
        stage = $sformatf("hold, round %0d, core reset under an offered record", round);
        ready_mode = READY_LOW;
        send_pulse(0);
        wait_offer(stage);
        hold_ready(READY_LOW, 5 + next_random(50));
        core_reset(asserted, released);
        excuse(asserted - 400.0, released + SURVIVE_NS);
        wait_status(3'b001, 3'b000, 200.0, "core domain out of reset");
        hold_ready(READY_RANDOM, 200 + next_random(200));
      end
      default: begin
        stage = $sformatf("hold, round %0d, core reset with the link idle", round);
        hold_ready(READY_RANDOM, next_random(100));
        core_reset(asserted, released);
        excuse(asserted - 400.0, released + SURVIVE_NS);
        wait_status(3'b001, 3'b000, 200.0, "core domain out of reset");
        hold_ready(READY_RANDOM, 200 + next_random(200));
      end
    endcase
  end

  // ADC reset while idle
  stage = "hold, ADC reset with the link idle";
  send_pulse(1);
  settle_link();
  clear_of_edges();
  rst_adc_n = 1'b0;
  #(RESET_NS);
  clear_of_edges();
  rst_adc_n = 1'b1;
  wait_words(8);
  send_sync();
  wait_settled(stage);
  for (int c = 0; c < 4; c++) begin
    send_pulse(c);
    wait_words(PULSE_GAP_MIN);
  end
  settle_link();
  check_link(2000);
endtask

// STALL

localparam logic [7:0] STALL_CHANNELS = 8'h3F;
localparam int         STALL_PULSES = 300;
localparam int         FILL_LEVEL = 60;          // records waiting in the hit FIFO before hit_ready rises

int ready_stretches = 0;
int ready_longest = 0;
bit ready_varying = 1'b0;

// Holds hit_ready low until HITS runs FILL_LEVEL records ahead of those taken.
task automatic fill_hit_fifo();
  logic [31:0] hits;
  int waiting = 0;
  realtime started = $realtime;
  longint first_cycle = core_cycles;
  ready_mode = READY_LOW;
  while (waiting < FILL_LEVEL && $realtime - started < 5000.0) begin
    read_okay(HITS_ADDR, hits);
    waiting = int'(hits) - (hit_count - hits_before_core_release);
  end
  ready_mode = READY_ALWAYS;
  $display("hit_ready low for %0d core cycles, until %0d records waited", core_cycles - first_cycle, waiting);
  if (waiting < FILL_LEVEL)
    fail($sformatf("only %0d records waited after 5000 ns with hit_ready low", waiting));
  if (int'(core_cycles - first_cycle) > ready_longest)
    ready_longest = int'(core_cycles - first_cycle);
endtask

// Low stretches of 1 to 40 core cycles, one in twelve of 200 to 1000, and
// one that fills the hit FIFO a third of the way through.
task automatic vary_ready();
  int low;
  bit filled = 1'b0;
  while (ready_varying) begin
    if (!filled && traffic_sent >= STALL_PULSES / 3) begin
      fill_hit_fifo();
      filled = 1'b1;
    end
    low = next_random(12) == 0 ? 200 + next_random(801) : 1 + next_random(40);
    hold_ready(READY_LOW, low);
    hold_ready(READY_ALWAYS, 1 + next_random(40));
    ready_stretches++;
    if (low > ready_longest)
      ready_longest = low;
  end
  ready_mode = READY_ALWAYS;
  if (!filled)
    fail("the traffic ended before the hit FIFO was filled");
endtask

task automatic run_stall();
  int spacing = full_rate_spacing();
  setup_block(STALL_CHANNELS);
  stage = "stall, traffic";
  $display("a pulse every %0d words, %0.1f core cycles", spacing, spacing * ADC_PERIOD_NS / core_period_ns);
  ready_varying = 1'b1;
  fork
    run_traffic(STALL_CHANNELS, STALL_PULSES, spacing, 1'b1);
    vary_ready();
  join_none
  wait (traffic_done);
  ready_varying = 1'b0;
  stage = "stall, drain";
  drain();
  $display("%0d low stretches of hit_ready, the longest %0d core cycles", ready_stretches, ready_longest);
  if (expected_total() < STALL_PULSES)
    fail($sformatf("bench: only %0d records expected for %0d pulses", expected_total(), STALL_PULSES));
  check_link(1000);
endtask

// APPLY

localparam logic [7:0] APPLY_CHANNELS = 8'h1F;
localparam int         PEDESTAL = 60;            // below the threshold, so the baseline follows it
localparam int         PEDESTAL_WORDS = 8;
localparam int         ROUND_MAX = 12;

string       round_name [ROUND_MAX];
int          round_first_hit [ROUND_MAX];
int          round_end_hit [ROUND_MAX];
int          round_first_expected [ROUND_MAX][8];
int          round_end_expected [ROUND_MAX][8];
int          round_count = 0;

// Each front end holds its own copy of the global settings, so every
// pulsed channel must show each of them. The bump pulses sit on a pedestal
// that starts 8 words before the first of them: the baseline has not caught
// up, which puts the step into x[0] to x[2] above the default pre-trigger
// margin and makes the records follow the base shift. A round takes 19
// words, so one begun right after an apply lies inside its 64 words.
task automatic apply_round(input string when);
  int round = round_count;
  int received;
  stage = when;
  wait_settled(when);
  round_name[round] = when;
  round_first_hit[round] = hit_count;
  for (int c = 0; c < 8; c++)
    round_first_expected[round][c] = expect_count[c];

  for (int c = 0; c < 5; c++)
    pedestal[c] = PEDESTAL;
  wait_words(PEDESTAL_WORDS);
  for (int c = 0; c < 5; c++) begin
    send_pulse(c, BUMP);
    wait_words(1);
  end
  wait_words(PULSE_WORDS);
  for (int c = 0; c < 5; c++)
    pedestal[c] = 0;
  settle_link();

  round_end_hit[round] = hit_count;
  for (int c = 0; c < 8; c++)
    round_end_expected[round][c] = expect_count[c];
  round_count++;
  for (int c = 0; c < 5; c++) begin
    received = 0;
    for (int i = round_first_hit[round]; i < hit_count && i < HIT_MAX; i++)
      if (hit_channel(hit_log[i]) == c)
        received++;
    if (received != round_end_expected[round][c] - round_first_expected[round][c])
      fail($sformatf("%s: channel %0d gave %0d records, expected %0d", when, c, received,
                     round_end_expected[round][c] - round_first_expected[round][c]));
    expect_read(drops_addr(c), 32'h0, 32'hFFFF, {when, ","});
  end
  wait_settled(when);
endtask

// What the model expects of a channel in a round: its record without the
// coarse time, or none.
function automatic string round_view(input int round, input int channel);
  if (round_end_expected[round][channel] == round_first_expected[round][channel])
    return "no record";
  return $sformatf("%h", hit_shape(expect_record[channel][round_first_expected[round][channel]]));
endfunction

// A bench check that the setting of the round shows on each channel of the
// mask at all.
task automatic expect_change(input logic [7:0] channels, input string what);
  int earlier = round_count - 2;
  int later = round_count - 1;
  for (int c = 0; c < 8; c++)
    if (channels[c] && round_view(earlier, c) == round_view(later, c))
      fail($sformatf("bench: %s does not change the record of channel %0d (%s)", what, c, round_view(later, c)));
    else if (channels[c])
      $display("%s: channel %0d goes from %s to %s", what, c, round_view(earlier, c), round_view(later, c));
endtask

task automatic rewrite_applied();
  write_okay(CTRL_ADDR, 32'(applied_enable));
  write_front_end(front_shift, front_margin);
  write_rise(front_rise);
  write_okay(AMP_CUT_ADDR, 32'(AMP_MAX) << 16 | 32'(AMP_MIN));
  write_okay(REF_CFG_ADDR, 32'h0A06_0400);
  for (int c = 0; c < 8; c++)
    write_threshold(c, front_threshold[c]);
  write_taps(1'b0);
  staged_enable = applied_enable;
endtask

// The records of a round, channel by channel, against those of an earlier
// round, without their coarse times.
task automatic compare_rounds(input int earlier, input int later);
  int round [2];
  int index [2];
  logic [63:0] record [2];
  round[0] = earlier;
  round[1] = later;
  for (int c = 0; c < 5; c++) begin
    for (int side = 0; side < 2; side++)
      index[side] = round_first_hit[round[side]];
    forever begin
      for (int side = 0; side < 2; side++) begin
        while (index[side] < round_end_hit[round[side]] && hit_channel(hit_log[index[side]]) != c)
          index[side]++;
        record[side] = index[side] < round_end_hit[round[side]] ? hit_log[index[side]] : 64'h0;
      end
      if (index[0] >= round_end_hit[round[0]] && index[1] >= round_end_hit[round[1]])
        break;
      if (index[0] >= round_end_hit[round[0]] || index[1] >= round_end_hit[round[1]]
          || hit_shape(record[0]) !== hit_shape(record[1])) begin
        fail($sformatf("%s: channel %0d gave %h, before it %h", round_name[later], c, record[1], record[0]));
        break;
      end
      index[0]++;
      index[1]++;
    end
  end
endtask

task automatic run_apply();
  setup_block(APPLY_CHANNELS);
  apply_round("defaults");

  // channel enable
  write_enables(8'h17);
  apply_settings();
  apply_round("channel 3 disabled");
  expect_change(8'h08, "disabling channel 3");
  write_enables(8'h1F);
  apply_settings();
  stage = "channel 3 acquiring after its enable";
  wait_words(20);
  send_pulse(3);
  apply_round("channel 3 enabled again");
  expect_change(8'h08, "enabling channel 3");

  // channel thresholds
  write_threshold(1, 350);
  apply_settings();
  apply_round("threshold of channel 1 at 350");
  expect_change(8'h02, "threshold 350");
  write_threshold(2, 2047);
  apply_settings();
  apply_round("threshold of channel 2 above the pulse");
  expect_change(8'h04, "threshold 2047");
  write_threshold(1, 1000);
  apply_settings();
  apply_round("threshold of channel 1 at 1000");
  expect_change(8'h02, "threshold 1000");

  // pre-trigger margin
  write_front_end(4, 400);
  apply_settings();
  apply_round("pre-trigger margin 400");
  expect_change(8'h1B, "pre-trigger margin 400");

  // base shift
  write_front_end(2, 400);
  apply_settings();
  apply_round("base shift 2");
  expect_change(8'h1B, "base shift 2");

  // rise threshold
  write_rise(20);
  apply_settings();
  apply_round("rise threshold 20");
  expect_change(8'h1B, "rise threshold 20");

  // same values again
  rewrite_applied();
  apply_settings();
  apply_round("the same values applied again");
  compare_rounds(round_count - 2, round_count - 1);
  check_link(1000);
endtask

// RESET

localparam int RESET_SPACING = 12;       // words between pulses, below the engine's rate
localparam int UNTIL_STOPPED = 1 << 30;

// Two thresholds move the crossing, one of them far enough for the tail
// flag, and channel 7 carries the bump pulse under a rise threshold of 20,
// so the reload after the ADC reset shows in the records.
task automatic reset_settings();
  write_threshold(5, 350);
  write_threshold(6, 1000);
  write_rise(20);
  traffic_shape[7] = BUMP;
endtask

task automatic triggers_after_release();
  for (int c = 0; c < 8; c++) begin
    @(negedge clk_adc);
    send_pulse(c, traffic_shape[c]);
  end
endtask

task automatic core_reset_in_traffic();
  realtime stalled;
  realtime asserted;
  realtime released;
  stage = "core reset in mid-traffic";
  random_wait(200000);
  ready_mode = READY_LOW;
  stalled = $realtime;
  random_wait(200000);
  #150;
  clear_of_edges();
  rst_core_n = 1'b0;
  asserted = $realtime;
  $display("rst_core_n falls at %0.1f ns with hit_valid %b, hit_ready low for %0.1f ns",
           asserted, hit_valid, asserted - stalled);

  // New pulses stop 40 ns before the release, so that the triggers sent
  // right after it keep their gap on every channel.
  #(RESET_NS - 40.0);
  traffic_paused = 1'b1;
  #(asserted + RESET_NS - $realtime);
  clear_of_edges();
  rst_core_n = 1'b1;
  released = $realtime;

  // Records offered or queued from the stall on go with the reset.
  excuse(stalled - 200.0, released + SURVIVE_NS);
  stage = "first cycles after the core reset";
  fork
    triggers_after_release();
    reference_reads(released, 1'b1, "after rst_core_n");
  join
  ready_mode = READY_RANDOM;
  wait_words(PULSE_GAP_MIN + 4);
  traffic_paused = 1'b0;
endtask

task automatic adc_reset_in_traffic();
  realtime asserted;
  realtime released;
  stage = "ADC reset in mid-traffic";
  random_wait(200000);
  clear_of_edges();
  rst_adc_n = 1'b0;
  asserted = $realtime;
  #(RESET_NS - 40.0);
  traffic_paused = 1'b1;
  #(asserted + RESET_NS - $realtime);
  clear_of_edges();
  rst_adc_n = 1'b1;
  released = $realtime;

  // A record still queued at the fall is lost. One captured 60 ns earlier
  // has been granted, since the traffic leaves the engine idle between
  // events, and must complete. The triggers after the release fall in the
  // reload or the acquisition, so none of them may give a record.
  excuse(asserted - 60.0, released);
  stage = "first cycles after the ADC reset";
  fork
    begin
      @(negedge clk_adc);
      send_pulse(0, traffic_shape[0]);
      wait_words(4);
      send_pulse(3, traffic_shape[3]);
      wait_words(12);
      send_pulse(6, traffic_shape[6]);
    end
    reference_reads(released, 1'b0, "after rst_adc_n");
    begin
      wait_words(8);
      send_sync();
    end
  join
  wait_status(3'b010, 3'b000, 200.0, "ADC domain out of reset");
  wait_settled(stage);
  traffic_paused = 1'b0;
endtask

task automatic run_reset();
  power_up_reset();
  write_references();
  send_sync();
  reset_settings();
  write_enables(8'hFF);
  apply_settings();
  wait_settled("setup");

  stage = "reset, traffic";
  ready_mode = READY_RANDOM;
  fork
    run_traffic(8'hFF, UNTIL_STOPPED, RESET_SPACING, 1'b0);
  join_none
  #4000;
  core_reset_in_traffic();
  #4000;
  adc_reset_in_traffic();
  #3000;
  stage = "reset, drain";
  drain();
  check_link(1000);
endtask

// MAIN

initial begin
  int seed;
  void'($value$plusargs("test=%s", test_name));
  if ($value$plusargs("seed=%d", seed))
    random_state ^= 32'(seed) * 32'h9E37_79B9;
  $display("test %s", test_name);
  watchdog_ns = 100000.0;
  case (test_name)
    "hold": run_hold();
    "stall": run_stall();
    "apply": run_apply();
    "reset": run_reset();
    default: begin
      fail($sformatf("no test %s", test_name));
      finish_bench();
    end
  endcase
  stage = "checks";
  check_records();
  check_counters();
  finish_bench();
end

endmodule
