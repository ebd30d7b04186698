`timescale 1ns / 1ps

module parkes_ctu_reference_tb;

`include "parkes_ctu_harness.svh"
`include "parkes_ctu_more.svh"

string test_name = "readback";

// RANDOM CHOICES

int unsigned random_state = 32'h6A09_E667;

function automatic int unsigned next_random(input int unsigned range);
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state % range;
endfunction

// POINT PARTS

// The correlator reads bits 31:20 of a point, the rest is the low part.
function automatic logic [11:0] point_top(input logic [31:0] value);
  return value[31:20];
endfunction

function automatic logic [19:0] point_low(input logic [31:0] value);
  return value[19:0];
endfunction

// A point's top lies at bits 12k to 12k+11 of the channel's first 6 words
// and its low part at bits 20k to 20k+19 of the other 10, so a cut
// write-back can leave each piece that falls in one word old or new.
function automatic bit parts_old_or_new(input logic [31:0] value, input logic [31:0] prior, input logic [31:0] later,
                                        input int point);
  logic [31:0] mask [16];
  int word;
  for (int w = 0; w < 16; w++)
    mask[w] = '0;
  for (int b = 0; b < 32; b++) begin
    if (b >= 20)
      word = (12 * point + b - 20) / 64;
    else
      word = 6 + (20 * point + b) / 64;
    mask[word][b] = 1'b1;
  end
  for (int w = 0; w < 16; w++)
    if (((value ^ prior) & mask[w]) !== '0 && ((value ^ later) & mask[w]) !== '0)
      return 1'b0;
  return 1'b1;
endfunction

// ENGINE MODEL

// Every pulse is the harness's fixed pulse, so every window is the same and
// a hit depends only on the reference that its event correlates against.
// The weight shift of 1 moves each point half way to the pulse at a fold,
// which changes both parts of a point that starts far from it.
localparam int AMP_MIN = 64;
localparam int AMP_MAX = 2047;
localparam int CF_POS = 16;               // keeps the peak of a seeded reference at lags 3 to 6
localparam int TARGET = 1024;
localparam int WEIGHT = 1;
localparam logic [31:0] REF_CFG_VALUE = 32'(CF_POS) << 24 | 32'(WEIGHT) << 16 | 32'(TARGET);
localparam int MODEL_COARSE = 1000;      // any window time; hit_shape leaves it out
localparam int SEED_SPREAD = 1 << 28;    // a seed lies within this of the learned point

int pulse_points [40];
int pulse_peak = 0;
int pulse_anchor = 0;

initial begin
  for (int point = 0; point < 40; point++)
    pulse_points[point] = pulse_point(point);
  pulse_peak = pulse_amplitude();
  while (2 * pulse_points[pulse_anchor] < pulse_peak)
    pulse_anchor++;
end

function automatic void model_event(input logic [31:0] reference [32], input int channel, output logic [63:0] hit,
                                    output bit accepted, output logic [31:0] updated [32]);
  longint correlation [9];
  longint total;
  longint numerator;
  longint denominator;
  longint remainder;
  longint divisor;
  longint peak;
  longint gain;
  longint scaled;
  longint current;
  int lag = 0;
  int fraction = 0;
  int quotient = 0;
  int shift = 0;
  int offset = pulse_anchor - CF_POS;
  bit edge_flag = 1'b0;
  logic [25:0] time_stamp;

  // correlation and peak lag
  for (int candidate = 0; candidate < 9; candidate++) begin
    total = 0;
    for (int point = 0; point < 32; point++)
      total += longint'(pulse_points[point + candidate]) * longint'($signed(reference[point]) >>> 20);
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

  // record
  time_stamp = 26'((longint'(MODEL_COARSE) <<< 10) + 64 * (lag - 4) + fraction);
  peak = correlation[lag] >>> 13;
  if (peak > 32767)
    peak = 32767;
  else if (peak < -32768)
    peak = -32768;
  accepted = pulse_peak >= AMP_MIN && pulse_peak <= AMP_MAX && !edge_flag
          && offset >= 0 && offset <= 8;
  hit = {edge_flag, 1'b0, accepted, 3'(channel), 4'(lag), 16'(peak), 12'(pulse_peak), time_stamp};

  // fold
  gain = (longint'(TARGET) * 4096) / pulse_peak;
  if (gain > 65535)
    gain = 65535;
  for (int point = 0; point < 32; point++) begin
    updated[point] = reference[point];
    if (accepted) begin
      scaled = (longint'(pulse_points[point + offset]) * gain) <<< 8;
      if (scaled > 64'sh7FFF_FFFF)
        scaled = 64'sh7FFF_FFFF;
      else if (scaled < -64'sh8000_0000)
        scaled = -64'sh8000_0000;
      current = longint'($signed(reference[point]));
      updated[point] = 32'(current + ((scaled - current) >>> WEIGHT));
    end
  end
endfunction

// REFERENCE STATE OF THE MODEL

localparam int VERSION_MAX = 256;

logic [31:0] model_ref [8][32];
logic [31:0] versions [8][VERSION_MAX][32];   // each channel's reference from its last seed on, one a fold
int          version_count [8];
int          model_folds [8];                 // since the last core reset
int          model_hits [8];
bit          last_folded [8];
logic [7:0]  learning = '0;
int          hits_absorbed = 0;
int          stale_checked = 0;
int          stale_differ = 0;

initial
  for (int c = 0; c < 8; c++) begin
    version_count[c] = 0;
    model_folds[c] = 0;
    model_hits[c] = 0;
    last_folded[c] = 1'b0;
    for (int point = 0; point < 32; point++)
      model_ref[c][point] = '0;
  end

task automatic start_versions(input int channel);
  for (int point = 0; point < 32; point++)
    versions[channel][0][point] = model_ref[channel][point];
  version_count[channel] = 1;
  last_folded[channel] = 1'b0;
endtask

task automatic push_version(input int channel);
  if (version_count[channel] >= VERSION_MAX) begin
    fail($sformatf("bench: more than %0d folds of channel %0d since its seed", VERSION_MAX, channel));
    return;
  end
  for (int point = 0; point < 32; point++)
    versions[channel][version_count[channel]][point] = model_ref[channel][point];
  version_count[channel]++;
endtask

// Each hit taken since the last call, in order, against the model of its
// channel, which then folds when the event is accepted and its channel
// learns. A hit is also judged against the reference before the previous
// fold, to show that the runs would see an event that did not wait for
// its channel's write-back.
task automatic absorb_hits();
  logic [63:0] expected;
  logic [63:0] stale;
  logic [31:0] updated [32];
  logic [31:0] previous [32];
  logic [31:0] unused [32];
  bit accepted;
  bit stale_accepted;
  int c;
  for (int i = hits_absorbed; i < hit_count && i < HIT_MAX; i++) begin
    c = hit_channel(hit_log[i]);
    model_event(model_ref[c], c, expected, accepted, updated);
    if (hit_shape(hit_log[i]) !== hit_shape(expected))
      fail($sformatf("channel %0d: hit %0d is %h, the model's %h", c, model_hits[c], hit_log[i], expected));
    if (last_folded[c] && version_count[c] >= 2) begin
      for (int point = 0; point < 32; point++)
        previous[point] = versions[c][version_count[c] - 2][point];
      model_event(previous, c, stale, stale_accepted, unused);
      stale_checked++;
      if (hit_shape(stale) !== hit_shape(expected))
        stale_differ++;
    end
    last_folded[c] = accepted && learning[c];
    if (last_folded[c]) begin
      for (int point = 0; point < 32; point++)
        model_ref[c][point] = updated[point];
      push_version(c);
      model_folds[c]++;
    end
    model_hits[c]++;
  end
  hits_absorbed = hit_count;
endtask

// AHB BURSTS OF REFERENCE ACCESSES

task automatic write_points(input int channel, input logic [31:0] values [32]);
  for (int first = 0; first < 32; first += BURST_MAX) begin
    for (int i = 0; i < BURST_MAX; i++)
      set_transfer(i, 1'b1, ref_addr(channel, first + i), values[first + i]);
    ahb_burst(BURST_MAX);
    for (int i = 0; i < BURST_MAX; i++)
      if (!burst_done[i] || burst_error[i])
        fail($sformatf("reference write to 0x%03h of disabled channel %0d failed", burst_addr[i], channel));
  end
endtask

task automatic read_points(input int channel, output logic [31:0] values [32]);
  for (int first = 0; first < 32; first += BURST_MAX) begin
    for (int i = 0; i < BURST_MAX; i++)
      set_transfer(i, 1'b0, ref_addr(channel, first + i));
    ahb_burst(BURST_MAX);
    for (int i = 0; i < BURST_MAX; i++) begin
      values[first + i] = burst_rdata[i];
      if (!burst_done[i] || burst_error[i])
        fail($sformatf("reference read of 0x%03h failed", burst_addr[i]));
    end
  end
endtask

task automatic check_reference_all(input string when);
  logic [31:0] values [32];
  int misses = 0;
  for (int c = 0; c < 8; c++) begin
    read_points(c, values);
    for (int point = 0; point < 32; point++)
      if (values[point] !== model_ref[c][point]) begin
        misses++;
        fail($sformatf("%s reference %0d.%0d reads 0x%08h, the model's 0x%08h", when, c, point,
                       values[point], model_ref[c][point]));
      end
  end
  $display("%s every point of the 8 channels read, %0d differ from the model", when, misses);
endtask

// SEEDS

// A seed lies near the learned point, so that events stay off the edge lags,
// with random top and low bits.
function automatic logic [31:0] seed_point(input int point);
  longint spread = longint'(next_random(32'(2 * SEED_SPREAD))) - longint'(SEED_SPREAD);
  return 32'(longint'($signed(learned_point(point, CF_POS, TARGET))) + spread);
endfunction

// The channel must be disabled in the core domain.
task automatic seed_channel(input int channel);
  logic [31:0] values [32];
  for (int point = 0; point < 32; point++)
    values[point] = seed_point(point);
  write_points(channel, values);
  for (int point = 0; point < 32; point++)
    model_ref[channel][point] = values[point];
  start_versions(channel);
endtask

// SETTINGS

localparam int ENABLE_WORDS = 90;        // reload and baseline acquisition after an enable

logic [7:0] enabled = '0;

task automatic set_channels(input logic [7:0] channels, input logic [7:0] learns);
  write_okay(CTRL_ADDR, 32'(learns) << 8 | 32'(channels));
  apply_now();
  if ((channels & ~enabled) != '0)
    wait_words(ENABLE_WORDS);
  enabled = channels;
  learning = learns;
endtask

task automatic setup_block(input logic [7:0] channels, input logic [7:0] learns);
  stage = "setup";
  power_up_reset();
  start_source();
  write_okay(REF_CFG_ADDR, REF_CFG_VALUE);
  for (int c = 0; c < 8; c++)
    seed_channel(c);
  set_channels(channels, learns);
endtask

// Reseeds one channel: it is disabled, written while idle and enabled again.
task automatic reseed_channel(input int channel);
  settle_quietly();
  set_channels(enabled & ~8'(1 << channel), learning);
  seed_channel(channel);
  set_channels(enabled | 8'(1 << channel), learning);
endtask

// A pulse on the channels of the mask, starting at a falling ADC edge whose
// time is returned. With a phase, that edge lies within a tenth of a core
// cycle of it against the core clock, so that the record arrives in the core
// at the same cycle from the pulse each time.
// The harness starts the core clock at 0.13 ns.
function automatic real core_phase(input realtime moment);
  real cycles = (moment - 0.13) / core_period_ns;
  return cycles - $floor(cycles);
endfunction

task automatic pulse_at_next_word(input logic [7:0] channels, output realtime start, input real phase = -1.0);
  real distance;
  for (int word = 0; word < 64; word++) begin
    @(posedge clk_adc);
    start = $realtime + ADC_PERIOD_NS / 2.0;
    distance = core_phase(start) - phase;
    distance = distance - $floor(distance + 0.5);
    if (phase < 0.0 || (distance < 0.1 && distance > -0.1))
      break;
  end
  send_pulses(channels);
  @(negedge clk_adc);
endtask

task automatic settle_quietly();
  last_hit_cycle = core_cycles;
  while (core_cycles - last_hit_cycle < 600)
    @(posedge clk_core);
endtask

// COUNTERS

// Without a core reset in the run, every pulse gives a hit or is counted as
// a drop or an overflow, and FOLDS counts the model's folds.
task automatic check_counters(input bit accounting);
  logic [31:0] hits;
  logic [31:0] drops;
  logic [31:0] overflows;
  logic [31:0] folds;
  int expected;
  read_okay(HITS_ADDR, hits);
  if (hits != 32'(hit_count - hits_before_core_release))
    fail($sformatf("HITS reads %0d, %0d records were taken", hits, hit_count - hits_before_core_release));
  for (int c = 0; c < 8; c++) begin
    read_okay(drops_addr(c), drops);
    read_okay(overflows_addr(c), overflows);
    read_okay(folds_addr(c), folds);
    expected = model_folds[c] > 65535 ? 65535 : model_folds[c];
    $display("channel %0d: %0d pulses, %0d hits, DROPS %0d, OVERFLOWS %0d, FOLDS %0d (model %0d)",
             c, source_sent[c], model_hits[c], drops[15:0], overflows[15:0], folds[15:0], expected);
    if (int'(folds[15:0]) != expected)
      fail($sformatf("channel %0d: FOLDS %0d, the model folded %0d events", c, folds[15:0], expected));
    if (accounting && model_hits[c] + int'(drops[15:0]) + int'(overflows[15:0]) != source_sent[c])
      fail($sformatf("channel %0d: %0d hits + %0d drops + %0d overflows is not %0d pulses",
                     c, model_hits[c], drops[15:0], overflows[15:0], source_sent[c]));
  end
  if (stale_checked > 0)
    $display("%0d of %0d hits after a fold differ from those of the reference before that fold",
             stale_differ, stale_checked);
endtask

// READBACK

localparam int READ_CHANNEL = 2;
localparam int READ_PHASES = 2;
localparam int READ_PASSES = 3;          // reads of all 32 points a phase
localparam int READ_SPACING = 12;        // words between pulses of a channel
localparam int READ_LOG_MAX = 256;
localparam int WRITE_EVERY = 8;          // a refused write to the learning channel every so many reads

int          read_log_point [READ_LOG_MAX];
logic [31:0] read_log_value [READ_LOG_MAX];
int          read_log_count = 0;
bit          reads_done = 1'b0;

// The read channel pulses every READ_SPACING words, faster than its folds
// can follow, and one of the other channels in turn half way between.
task automatic readback_traffic();
  int other = 0;
  while (!reads_done) begin
    send_pulses(8'(1 << READ_CHANNEL));
    wait_words(READ_SPACING / 2);
    other = (other + 1) % 8;
    if (other == READ_CHANNEL)
      other = (other + 1) % 8;
    send_pulses(8'(1 << other));
    wait_words(READ_SPACING / 2);
  end
endtask

task automatic readback_reads();
  logic [31:0] data;
  logic error;
  int reads = 0;
  for (int pass = 0; pass < READ_PASSES; pass++)
    for (int point = 0; point < 32; point++) begin
      ahb_read(ref_addr(READ_CHANNEL, point), data, error);
      if (error)
        fail($sformatf("read of reference %0d.%0d got ERROR during traffic", READ_CHANNEL, point));
      else if (read_log_count < READ_LOG_MAX) begin
        read_log_point[read_log_count] = point;
        read_log_value[read_log_count] = data;
        read_log_count++;
      end
      reads++;
      if (reads % WRITE_EVERY == 0) begin
        ahb_write(ref_addr(READ_CHANNEL, (point + 7) % 32), $urandom, error);
        if (!error)
          fail($sformatf("write to reference %0d.%0d of an enabled channel was accepted", READ_CHANNEL,
                         (point + 7) % 32));
      end
    end
  reads_done = 1'b1;
endtask

// Each read must be a value that its point held, at a fold no earlier than
// that of the point's previous read.
task automatic check_read_log(input int phase);
  int last [32];
  int found;
  int top_version;
  int low_version;
  int between = 0;
  bit seen [VERSION_MAX];
  int distinct = 0;
  int folds = version_count[READ_CHANNEL] - 1;
  for (int point = 0; point < 32; point++)
    last[point] = 0;
  for (int j = 0; j < VERSION_MAX; j++)
    seen[j] = 1'b0;
  for (int i = 0; i < read_log_count; i++) begin
    int point = read_log_point[i];
    found = -1;
    for (int j = last[point]; j < version_count[READ_CHANNEL] && found < 0; j++)
      if (read_log_value[i] === versions[READ_CHANNEL][j][point])
        found = j;
    if (found >= 0) begin
      last[point] = found;
      if (!seen[found])
        distinct++;
      seen[found] = 1'b1;
      if (found > 0 && found < folds)
        between++;
      continue;
    end
    top_version = -1;
    low_version = -1;
    for (int j = 0; j < version_count[READ_CHANNEL]; j++) begin
      if (top_version < 0 && point_top(read_log_value[i]) === point_top(versions[READ_CHANNEL][j][point]))
        top_version = j;
      if (low_version < 0 && point_low(read_log_value[i]) === point_low(versions[READ_CHANNEL][j][point]))
        low_version = j;
    end
    if (top_version >= 0 && low_version >= 0)
      fail($sformatf("phase %0d: reference %0d.%0d read 0x%08h, a mix of the top after fold %0d and the low part after fold %0d",
                     phase, READ_CHANNEL, point, read_log_value[i], top_version, low_version));
    else
      fail($sformatf("phase %0d: reference %0d.%0d read 0x%08h, not a value of the point after fold %0d or later",
                     phase, READ_CHANNEL, point, read_log_value[i], last[point]));
  end
  $display("phase %0d: %0d reads of channel %0d during %0d folds, %0d values of the reference seen, %0d reads between the first and last",
           phase, read_log_count, READ_CHANNEL, folds, distinct, between);
  if (folds < 8)
    fail($sformatf("bench: phase %0d folded channel %0d only %0d times during the reads", phase, READ_CHANNEL, folds));
  if (distinct < 3)
    fail($sformatf("bench: phase %0d reads saw only %0d values of the reference", phase, distinct));
endtask

// Single folds of the read channel, each with one read of a point timed at
// random across the fold's write-back, and a pulse on another channel whose
// event prefetches meanwhile. The point is chosen so that the fold changes
// both of its parts, and a read must return it whole, before or after.
localparam int AIM_READS = 192;
localparam int AIM_LEAD = 40;            // core cycles before the hit where reads may start
localparam int AIM_LAG = 24;             // and after it

task automatic aimed_reads();
  logic [63:0] expected;
  logic [31:0] folded [32];
  logic [31:0] data;
  logic error;
  bit accepted;
  realtime start;
  realtime calibration_start;
  realtime latency = 0.0;
  realtime target;
  int first;
  int point;
  int other;
  int prior_count = 0;
  int folded_count = 0;
  int reseeds = 0;

  stage = "readback, calibration";
  settle_quietly();
  absorb_hits();
  first = hit_count;
  pulse_at_next_word(8'(1 << READ_CHANNEL), start);
  calibration_start = start;
  for (int cycle = 0; cycle < 2000 && hit_count == first; cycle++)
    @(negedge clk_core);
  if (hit_count == first)
    fail("no hit for the calibration pulse");
  else
    latency = hit_offered[first] - start;
  settle_quietly();
  absorb_hits();

  for (int read = 0; read < AIM_READS; read++) begin
    stage = $sformatf("readback, aimed read %0d", read);
    point = read % 32;
    for (int attempt = 0; attempt < 8; attempt++) begin
      model_event(model_ref[READ_CHANNEL], READ_CHANNEL, expected, accepted, folded);
      if (accepted && point_top(folded[point]) != point_top(model_ref[READ_CHANNEL][point])
          && point_low(folded[point]) != point_low(model_ref[READ_CHANNEL][point]))
        break;
      reseed_channel(READ_CHANNEL);
      reseeds++;
    end
    other = (READ_CHANNEL + 1 + int'(next_random(7))) % 8;
    pulse_at_next_word(8'(1 << READ_CHANNEL), start, core_phase(calibration_start));
    wait_words(int'(next_random(3)));
    send_pulses(8'(1 << other));
    target = start + latency + (real'(next_random(100 * (AIM_LEAD + AIM_LAG))) / 100.0 - AIM_LEAD) * core_period_ns;
    if (target > $realtime)
      #(target - $realtime);
    ahb_read(ref_addr(READ_CHANNEL, point), data, error);
    if (error)
      fail($sformatf("read of reference %0d.%0d got ERROR during a fold", READ_CHANNEL, point));
    else if (data === model_ref[READ_CHANNEL][point])
      prior_count++;
    else if (data === folded[point])
      folded_count++;
    else if (point_top(data) === point_top(model_ref[READ_CHANNEL][point]) && point_low(data) === point_low(folded[point]))
      fail($sformatf("reference %0d.%0d read 0x%08h during a fold, the top before it (0x%08h) and the low part after it (0x%08h)",
                     READ_CHANNEL, point, data, model_ref[READ_CHANNEL][point], folded[point]));
    else if (point_top(data) === point_top(folded[point]) && point_low(data) === point_low(model_ref[READ_CHANNEL][point]))
      fail($sformatf("reference %0d.%0d read 0x%08h during a fold, the top after it (0x%08h) and the low part before it (0x%08h)",
                     READ_CHANNEL, point, data, folded[point], model_ref[READ_CHANNEL][point]));
    else
      fail($sformatf("reference %0d.%0d read 0x%08h during a fold, neither 0x%08h before it nor 0x%08h after it",
                     READ_CHANNEL, point, data, model_ref[READ_CHANNEL][point], folded[point]));
    wait_words(30);
    absorb_hits();
  end
  $display("aimed reads: %0d of the point before the fold, %0d after it, %0d reseeds of channel %0d",
           prior_count, folded_count, reseeds, READ_CHANNEL);
  if (prior_count < AIM_READS / 8 || folded_count < AIM_READS / 8)
    fail("bench: the aimed reads do not fall on both sides of the write-back");
endtask

task automatic run_readback();
  setup_block(8'hFF, 8'hFF);
  for (int phase = 0; phase < READ_PHASES; phase++) begin
    stage = $sformatf("readback, phase %0d", phase);
    if (phase > 0)
      reseed_channel(READ_CHANNEL);
    read_log_count = 0;
    reads_done = 1'b0;
    fork
      readback_traffic();
      readback_reads();
    join
    settle_hits();
    absorb_hits();
    check_read_log(phase);
  end
  aimed_reads();
  stage = "readback, checks";
  check_reference_all("after the readback,");
  check_counters(1'b1);
endtask

// BACK TO BACK

localparam int SINGLE_CHANNEL = 4;
localparam int SINGLE_PULSES = 6;
localparam int SINGLE_SPACING = 8;       // words, the closest pulses of a channel
localparam int FULL_PULSES = 64;
localparam int FULL_SKIP = 8;            // hits left out at each end of the full-rate stretch

real workload_interval = 37.0;           // the workload run's interval in core cycles at both grades; +workload_interval=

task automatic single_burst(input string what, output real interval);
  int first = hit_count;
  int count = 0;
  longint previous = 0;
  longint longest = 0;
  longint total = 0;
  stage = $sformatf("back to back, %s", what);
  for (int pulse = 0; pulse < SINGLE_PULSES; pulse++) begin
    send_pulses(8'(1 << SINGLE_CHANNEL));
    wait_words(SINGLE_SPACING);
  end
  settle_hits();
  for (int i = first; i < hit_count && i < HIT_MAX; i++) begin
    if (hit_channel(hit_log[i]) != SINGLE_CHANNEL)
      continue;
    if (count > 0) begin
      total += hit_cycle[i] - previous;
      if (hit_cycle[i] - previous > longest)
        longest = hit_cycle[i] - previous;
    end
    previous = hit_cycle[i];
    count++;
  end
  interval = count > 1 ? real'(total) / real'(count - 1) : 0.0;
  $display("%s: %0d hits of channel %0d for %0d pulses %0d words apart, %0.2f core cycles apart, at most %0d",
           what, count, SINGLE_CHANNEL, SINGLE_PULSES, SINGLE_SPACING, interval, longest);
  if (count < 4)
    fail($sformatf("%s: only %0d hits of channel %0d", what, count, SINGLE_CHANNEL));
  absorb_hits();
endtask

// Pulses go round the eight channels faster than the engine takes events,
// and the interval is taken between the hits of the middle of the stretch.
task automatic full_burst(input string what, output real interval);
  int spacing = int'($floor(34.0 * core_period_ns / ADC_PERIOD_NS));
  int first = hit_count;
  int count;
  stage = $sformatf("full rate, %s", what);
  for (int pulse = 0; pulse < FULL_PULSES; pulse++) begin
    send_pulses(8'(1 << (pulse % 8)));
    wait_words(spacing);
  end
  settle_hits();
  count = hit_count - first;
  if (count < 3 * FULL_SKIP) begin
    fail($sformatf("%s: only %0d hits for %0d pulses", what, count, FULL_PULSES));
    interval = 0.0;
  end else begin
    interval = real'(hit_cycle[first + count - 1 - FULL_SKIP] - hit_cycle[first + FULL_SKIP])
             / real'(count - 1 - 2 * FULL_SKIP);
  end
  $display("%s: %0d hits for %0d pulses %0d words apart (%0.1f core cycles), %0.2f core cycles apart",
           what, count, FULL_PULSES, spacing, spacing * ADC_PERIOD_NS / core_period_ns, interval);
  absorb_hits();
endtask

task automatic run_backtoback();
  real single_folding;
  real single_plain;
  real full_folding;
  real full_plain;
  void'($value$plusargs("workload_interval=%f", workload_interval));
  setup_block(8'hFF, 8'hFF);

  single_burst("one channel folding", single_folding);
  set_channels(8'hFF, 8'hFF & ~8'(1 << SINGLE_CHANNEL));
  single_burst("one channel without learning", single_plain);
  set_channels(8'hFF, 8'hFF);
  full_burst("eight channels folding", full_folding);
  set_channels(8'hFF, 8'h00);
  full_burst("eight channels without learning", full_plain);
  set_channels(8'hFF, 8'hFF);
  full_burst("eight channels folding again", full_folding);

  stage = "back to back, checks";
  $display("FIGURE channel_fold_interval_cycles %0.2f", single_folding);
  $display("FIGURE channel_plain_interval_cycles %0.2f", single_plain);
  $display("FIGURE fold_interval_cycles %0.2f", full_folding);
  $display("FIGURE plain_interval_cycles %0.2f", full_plain);
  if (full_folding > workload_interval + 0.05)
    fail($sformatf("events that fold come %0.2f core cycles apart at the full rate, the workload's %0.2f",
                   full_folding, workload_interval));
  if (full_folding > full_plain + 0.05)
    fail($sformatf("events that fold come %0.2f core cycles apart at the full rate, %0.2f without learning",
                   full_folding, full_plain));
  if (stale_differ == 0)
    fail("bench: no hit would show an event that did not wait for the write-back");
  check_reference_all("after the bursts,");
  check_counters(1'b1);
endtask

// RESETS

localparam int      RESET_CHANNEL = 5;
localparam int      WRITE_CHANNEL = 7;          // disabled, written in the first cycles after each reset
localparam int      SWEEP_STEPS = 4;            // offsets a core cycle
localparam int      SWEEP_TAIL = 6;             // core cycles with every point new that end the sweep

int sweep_lead = 16;                            // core cycles before the hit where the sweep starts; +sweep_lead=
int sweep_cycles = 48;                          // +sweep_cycles=
localparam realtime RESET_NS = 100.0;
localparam realtime STATUS_LAG_NS = 25.0;

realtime last_adc_edge = 0.0;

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

// True when every point changes in both its parts at the next fold.
function automatic bit fold_changes_all(input logic [31:0] prior [32], input logic [31:0] folded [32]);
  for (int point = 0; point < 32; point++)
    if (point_top(prior[point]) == point_top(folded[point]) || point_low(prior[point]) == point_low(folded[point]))
      return 1'b0;
  return 1'b1;
endfunction

// Reads and writes back to back from the first falling hclk edge after the
// release, a read first or a write first. An address phase sampled while
// STATUS may still show the core in reset may get ERROR, and a refused write
// leaves its point as it was.
task automatic first_accesses(input realtime released, input logic [31:0] prior [32], input logic [31:0] folded [32],
                              input bit write_first, output int refused);
  int sampled_cycle = 0;
  int point;
  realtime started;
  realtime sampled;
  refused = 0;
  @(negedge hclk);
  started = $realtime;
  for (int i = 0; i < BURST_MAX; i++)
    if (i % 2 == int'(write_first))
      set_transfer(i, 1'b0, ref_addr(RESET_CHANNEL, (7 * i + 3) % 32));
    else
      set_transfer(i, 1'b1, ref_addr(WRITE_CHANNEL, (5 * i + next_random(32)) % 32), $urandom);
  ahb_burst(BURST_MAX, 1'b1);
  for (int i = 0; i < BURST_MAX; i++) begin
    sampled = started + AHB_PERIOD_NS / 2.0 + AHB_PERIOD_NS * sampled_cycle;
    point = int'(burst_addr[i][6:2]);
    if (!burst_done[i]) begin
      fail($sformatf("access %0d to 0x%03h after the core reset did not end", i, burst_addr[i]));
    end else if (burst_error[i]) begin
      refused++;
      if (sampled - released > STATUS_LAG_NS)
        fail($sformatf("access %0d to 0x%03h, sampled %0.1f ns after the release, got ERROR",
                       i, burst_addr[i], sampled - released));
    end else if (burst_write[i]) begin
      model_ref[WRITE_CHANNEL][point] = burst_wdata[i];
    end else if (!parts_old_or_new(burst_rdata[i], prior[point], folded[point], point)) begin
      fail($sformatf("reference %0d.%0d reads 0x%08h after the core reset, a piece of one word neither of 0x%08h before the fold nor of 0x%08h after it",
                     RESET_CHANNEL, point, burst_rdata[i], prior[point], folded[point]));
    end
    sampled_cycle += burst_cycles[i];
  end
endtask

task automatic run_resets();
  logic [31:0] prior [32];
  logic [31:0] folded [32];
  logic [31:0] values [32];
  logic [63:0] expected;
  bit accepted;
  realtime start;
  realtime calibration_start;
  realtime latency = 0.0;
  realtime asserted;
  realtime released;
  int first;
  int renewed;
  int mixed;
  int mixed_total = 0;
  int refused;
  int first_outcome = -1;
  int partial = 0;
  int tail = 0;
  int offsets = 0;
  int hits_seen;
  bit count_seen [33];
  string counts = "";

  void'($value$plusargs("sweep_lead=%d", sweep_lead));
  void'($value$plusargs("sweep_cycles=%d", sweep_cycles));
  for (int renewed_points = 0; renewed_points <= 32; renewed_points++)
    count_seen[renewed_points] = 1'b0;
  setup_block(8'(1 << RESET_CHANNEL), 8'(1 << RESET_CHANNEL));

  // CALIBRATION
  stage = "resets, calibration";
  first = hit_count;
  pulse_at_next_word(8'(1 << RESET_CHANNEL), start);
  calibration_start = start;
  for (int cycle = 0; cycle < 2000 && hit_count == first; cycle++)
    @(negedge clk_core);
  if (hit_count == first) begin
    fail("no hit for the calibration pulse");
  end else begin
    latency = hit_offered[first] - start;
    $display("calibration: hit offered %0.2f ns after the first word of the pulse", latency);
  end
  settle_quietly();
  absorb_hits();
  read_points(RESET_CHANNEL, values);
  for (int point = 0; point < 32; point++)
    if (values[point] !== model_ref[RESET_CHANNEL][point])
      fail($sformatf("after a fold with no reset, reference %0d.%0d reads 0x%08h, the model's 0x%08h",
                     RESET_CHANNEL, point, values[point], model_ref[RESET_CHANNEL][point]));

  // SWEEP
  // The offset moves by a quarter of a core cycle. At 1.2 GHz the pulse can
  // only be placed within a tenth of a cycle of the calibration's phase, and
  // a reset edge near a clock edge is moved by 0.2 ns.
  for (int step = -sweep_lead * SWEEP_STEPS; step < (sweep_cycles - sweep_lead) * SWEEP_STEPS
       && tail < SWEEP_TAIL * SWEEP_STEPS; step++) begin
    real offset = real'(step) / real'(SWEEP_STEPS);
    stage = $sformatf("resets, offset %0.2f", offset);
    for (int attempt = 0; attempt < 8; attempt++) begin
      model_event(model_ref[RESET_CHANNEL], RESET_CHANNEL, expected, accepted, folded);
      if (accepted && fold_changes_all(model_ref[RESET_CHANNEL], folded))
        break;
      reseed_channel(RESET_CHANNEL);
    end
    for (int point = 0; point < 32; point++)
      prior[point] = model_ref[RESET_CHANNEL][point];

    first = hit_count;
    pulse_at_next_word(8'(1 << RESET_CHANNEL), start, core_phase(calibration_start));
    if (start + latency + offset * core_period_ns > $realtime)
      #(start + latency + offset * core_period_ns - $realtime);
    clear_of_edges();
    rst_core_n = 1'b0;
    asserted = $realtime;
    #(RESET_NS);
    clear_of_edges();
    rst_core_n = 1'b1;
    released = $realtime;
    first_accesses(released, prior, folded, step % 2 != 0, refused);
    wait_status(3'b001, 3'b000, 200.0, "core domain out of reset");

    // A cut write-back leaves each piece of a point that lies in one word
    // from before the fold or after it.
    read_points(RESET_CHANNEL, values);
    renewed = 0;
    mixed = 0;
    for (int point = 0; point < 32; point++)
      if (values[point] === folded[point])
        renewed++;
      else if (values[point] !== prior[point] && parts_old_or_new(values[point], prior[point], folded[point], point))
        mixed++;
      else if (values[point] !== prior[point])
        fail($sformatf("offset %0.2f: reference %0d.%0d reads 0x%08h, a piece of one word neither of 0x%08h before the fold nor of 0x%08h after it",
                       offset, RESET_CHANNEL, point, values[point], prior[point], folded[point]));

    // A hit of the event may have left before the reset.
    hits_seen = 0;
    for (int i = first; i < hit_count && i < HIT_MAX; i++) begin
      hits_seen++;
      if (hit_channel(hit_log[i]) != RESET_CHANNEL || hit_shape(hit_log[i]) !== hit_shape(expected))
        fail($sformatf("offset %0.2f: hit %h, the model's %h", offset, hit_log[i], expected));
    end
    if (hits_seen > 1)
      fail($sformatf("offset %0.2f: %0d hits for one pulse", offset, hits_seen));
    hits_absorbed = hit_count;

    $display("offset %0.2f: rst_core_n at %0.2f ns after the pulse, %0d of 32 points new, %0d in part, hit %0s, %0d of %0d first accesses refused (%0s first)",
             offset, asserted - start, renewed, mixed, hits_seen > 0 ? "taken" : "lost", refused, BURST_MAX,
             step % 2 != 0 ? "write" : "read");
    for (int point = 0; point < 32; point++)
      model_ref[RESET_CHANNEL][point] = values[point];
    start_versions(RESET_CHANNEL);
    for (int c = 0; c < 8; c++)
      model_folds[c] = 0;
    if (first_outcome < 0)
      first_outcome = renewed;
    if ((renewed > 0 && renewed < 32) || mixed > 0)
      partial++;
    mixed_total += mixed;
    count_seen[renewed] = 1'b1;
    tail = renewed == 32 ? tail + 1 : 0;
    offsets++;
  end

  stage = "resets, checks";
  for (int renewed_points = 0; renewed_points <= 32; renewed_points++)
    if (count_seen[renewed_points])
      counts = {counts, $sformatf(" %0d", renewed_points)};
  $display("%0d offsets a quarter of a core cycle apart, %0d of them cut the write-back", offsets, partial);
  $display("points new after a reset:%0s", counts);
  $display("points new in part after a reset: %0d", mixed_total);
  $display("FIGURE reset_offsets %0d", offsets);
  if (first_outcome != 0)
    fail($sformatf("bench: the sweep starts with %0d points already new", first_outcome));
  if (tail < SWEEP_TAIL * SWEEP_STEPS)
    fail($sformatf("bench: the sweep ended before %0d core cycles of offsets left every point new", SWEEP_TAIL));
  if (partial == 0)
    fail("no reset of the sweep left the write-back cut short");

  // A fold with no reset after the sweep
  absorb_hits();
  pulse_at_next_word(8'(1 << RESET_CHANNEL), start);
  settle_hits();
  absorb_hits();
  check_reference_all("after the sweep,");
  check_counters(1'b0);
endtask

// POINTS

localparam int POINT_PASSES = 6;

// The low part is the complement of the top repeated, so each of its bits
// differs from the top bit in the same place of a 12-bit part.
function automatic logic [31:0] split_pattern(input int pass, input int index);
  logic [11:0] top;
  case (pass % 3)
    0: top = 12'(index * 1637 + pass * 2897) ^ 12'(index << 5);
    1: top = 12'(1) << (index % 12);
    default: top = 12'(index) ^ 12'hA50;
  endcase
  if (pass % 2 == 1)
    top = ~top;
  return {top, ~{top[7:0], top}};
endfunction

task automatic run_points();
  int index;
  int item;
  int misses = 0;
  logic [31:0] expected;
  logic [31:0] data;
  logic [31:0] values [32];
  logic error;

  stage = "points, setup";
  power_up_reset();

  // Every point of every channel in each pass, in turns upwards and
  // downwards, so that a write that reaches a neighbour shows.
  for (int pass = 0; pass < POINT_PASSES; pass++) begin
    stage = $sformatf("points, pass %0d", pass);
    item = 0;
    for (int step = 0; step < 256; step++) begin
      index = pass % 2 == 0 ? step : 255 - step;
      set_transfer(item, 1'b1, ref_addr(index / 32, index % 32), split_pattern(pass, index));
      item++;
      if (item == BURST_MAX) begin
        ahb_burst(item);
        for (int i = 0; i < item; i++)
          if (!burst_done[i] || burst_error[i])
            fail($sformatf("write to 0x%03h failed", burst_addr[i]));
        item = 0;
      end
    end
    for (int c = 0; c < 8; c++) begin
      read_points(c, values);
      for (int point = 0; point < 32; point++) begin
        expected = split_pattern(pass, 32 * c + point);
        if (values[point] !== expected) begin
          misses++;
          fail($sformatf("pass %0d: reference %0d.%0d reads 0x%08h, written 0x%08h", pass, c, point,
                         values[point], expected));
        end
      end
    end
  end

  // Each point written and read at once, its neighbours then unchanged.
  stage = "points, one at a time";
  for (index = 0; index < 256; index++) begin
    set_transfer(0, 1'b1, ref_addr(index / 32, index % 32), ~split_pattern(0, index));
    set_transfer(1, 1'b0, ref_addr(index / 32, index % 32));
    ahb_burst(2);
    if (burst_error[0] || burst_error[1] || !burst_done[1])
      fail($sformatf("write and read of 0x%03h failed", burst_addr[0]));
    else if (burst_rdata[1] !== ~split_pattern(0, index)) begin
      misses++;
      fail($sformatf("reference %0d.%0d reads 0x%08h just after the write of 0x%08h", index / 32, index % 32,
                     burst_rdata[1], ~split_pattern(0, index)));
    end
  end
  for (int c = 0; c < 8; c++) begin
    read_points(c, values);
    for (int point = 0; point < 32; point++)
      if (values[point] !== ~split_pattern(0, 32 * c + point)) begin
        misses++;
        fail($sformatf("reference %0d.%0d reads 0x%08h after the writes of its neighbours, written 0x%08h",
                       c, point, values[point], ~split_pattern(0, 32 * c + point)));
      end
  end

  // An enabled channel refuses the write.
  stage = "points, enabled channel";
  write_okay(CTRL_ADDR, 32'h0000_0008);
  apply_now();
  for (int point = 0; point < 32; point += 5) begin
    ahb_write(ref_addr(3, point), split_pattern(1, point), error);
    if (!error)
      fail($sformatf("write to reference 3.%0d of an enabled channel was accepted", point));
    read_okay(ref_addr(3, point), data);
    if (data !== ~split_pattern(0, 96 + point))
      fail($sformatf("reference 3.%0d reads 0x%08h after a refused write, written before 0x%08h", point, data,
                     ~split_pattern(0, 96 + point)));
  end
  write_okay(CTRL_ADDR, 32'h0);
  apply_now();
  write_okay(ref_addr(3, 0), split_pattern(1, 0));
  expect_read(ref_addr(3, 0), split_pattern(1, 0), 32'hFFFF_FFFF, "after the channel was disabled again,");
  $display("%0d passes over the 256 points and one write and read a point, %0d reads differ", POINT_PASSES, misses);
endtask

// MAIN

initial begin
  int seed;
  void'($value$plusargs("test=%s", test_name));
  if ($value$plusargs("seed=%d", seed))
    random_state ^= 32'(seed) * 32'h9E37_79B9;
  $display("test %s", test_name);
  watchdog_ns = 900000.0;
  case (test_name)
    "readback": run_readback();
    "backtoback": run_backtoback();
    "resets": run_resets();
    "points": run_points();
    default: fail($sformatf("no test %s", test_name));
  endcase
  finish_bench();
end

endmodule
