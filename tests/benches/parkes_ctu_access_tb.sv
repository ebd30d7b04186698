`timescale 1ns / 1ps

module parkes_ctu_access_tb;

`include "parkes_ctu_harness.svh"
`include "parkes_ctu_more.svh"

string test_name = "firstwrite";

// RANDOM CHOICES

int unsigned random_state = 32'h3C6E_F372;

function automatic int unsigned next_random(input int unsigned range);
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state % range;
endfunction

// POINT VALUES

// The low part is the complement of the top repeated, so that a point made
// of pieces of two values shows in every bit.
function automatic logic [31:0] point_pattern(input int tag, input int index);
  logic [11:0] top;
  top = 12'(index * 1637 + tag * 2897) ^ 12'(tag << 4);
  return {top, ~{top[7:0], top}};
endfunction

// RESETS

localparam realtime RESET_NS = 100.0;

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

// FIRST WRITES AFTER A CORE RESET

localparam int         WRITE_CHANNEL = 5;
localparam logic [7:0] WRITE_ENABLES = 8'h20;
localparam int         FIRST_WRITES = 6;
localparam int         RELEASE_STEPS = 20;         // release moments over one hclk cycle
localparam int         HELD_STEPS = 12;            // core releases inside hresetn, 2.5 ns apart

logic [31:0] stored [32];
int          written_back = 0;
int          refused_at_once = 0;
int          refused_after = 0;

// The channel's points, written while it is disabled.
task automatic seed_write_channel();
  for (int point = 0; point < 32; point++) begin
    stored[point] = point_pattern(0, 32 * WRITE_CHANNEL + point);
    write_okay(ref_addr(WRITE_CHANNEL, point), stored[point]);
  end
endtask

// hclk edges since the given moment, the one at it included.
int hclk_edges = 0;
realtime count_from = 0.0;

always @(posedge hclk)
  if ($realtime >= count_from)
    hclk_edges++;

task automatic start_count(input realtime moment);
  count_from = moment;
  hclk_edges = 0;
endtask

// Writes to the enabled channel back to back from the falling edge the
// caller is at, after an APPLY write or a reference read of the channel
// when lead asks for one. Each write must get ERROR and leave its point as
// it was.
localparam int NO_LEAD = 0;
localparam int APPLY_LEAD = 1;
localparam int READ_LEAD = 2;

string lead_names [3] = '{"", " behind an APPLY write", " behind a read"};

task automatic first_writes(input string when, input int tag, input int lead, input bit staged_lost);
  int first = 0;
  int point [BURST_MAX];
  int sampled;

  // After hresetn the staged enables are 0, so the APPLY needs CTRL first.
  if (lead == APPLY_LEAD && staged_lost) begin
    set_transfer(first, 1'b1, CTRL_ADDR, 32'(WRITE_ENABLES));
    first++;
  end
  if (lead == APPLY_LEAD) begin
    set_transfer(first, 1'b1, APPLY_ADDR, 32'h1);
    first++;
  end else if (lead == READ_LEAD) begin
    set_transfer(first, 1'b0, ref_addr(WRITE_CHANNEL, tag % 32));
    first++;
  end
  for (int i = first; i < first + FIRST_WRITES; i++) begin
    point[i] = (7 * i + tag) % 32;
    set_transfer(i, 1'b1, ref_addr(WRITE_CHANNEL, point[i]), point_pattern(tag + 1, point[i]));
  end
  sampled = hclk_edges + 1;
  ahb_burst(first + FIRST_WRITES, 1'b1);
  for (int i = 0; i < first + FIRST_WRITES; i++) begin
    if (i > 0)
      sampled += burst_cycles[i - 1];
    if (!burst_done[i]) begin
      fail($sformatf("%s: access %0d%0s to 0x%03h did not end", when, i, lead_names[lead], burst_addr[i]));
    end else if (i < first) begin
      if (!burst_write[i] && !burst_error[i] && burst_rdata[i] !== stored[tag % 32])
        fail($sformatf("%s: reference %0d.%0d reads 0x%08h, written 0x%08h", when, WRITE_CHANNEL, tag % 32,
                       burst_rdata[i], stored[tag % 32]));
    end else if (!burst_error[i]) begin
      written_back++;
      fail($sformatf("%s: write %0d%0s to 0x%03h of enabled channel %0d, address phase at hclk edge %0d after the release, got OKAY after %0d cycles",
                     when, i, lead_names[lead], burst_addr[i], WRITE_CHANNEL, sampled, burst_cycles[i]));
      stored[point[i]] = burst_wdata[i];
    end else if (burst_cycles[i] == 2) begin
      refused_at_once++;
    end else begin
      refused_after++;
    end
  end
  wait_status(3'b001, 3'b000, 200.0, "core domain out of reset");
  for (int i = first; i < first + FIRST_WRITES; i++)
    expect_read(ref_addr(WRITE_CHANNEL, point[i]), stored[point[i]], 32'hFFFF_FFFF,
                $sformatf("%s: after write %0d%0s, reference", when, i, lead_names[lead]));
endtask

// rst_core_n alone, released at each quarter nanosecond of an hclk cycle.
// The burst starts 0 to 5 hclk cycles after the release, so that its
// first access meets the cycle in which STATUS[0] clears.
task automatic release_alone(input int step, input int lead);
  @(posedge hclk);
  #(1.0 + 0.5 * real'(next_random(8)));
  clear_of_edges();
  rst_core_n = 1'b0;
  #(RESET_NS);
  @(posedge hclk);
  #(AHB_PERIOD_NS * real'(step % RELEASE_STEPS) / real'(RELEASE_STEPS));
  clear_of_edges();
  rst_core_n = 1'b1;
  start_count($realtime);
  @(negedge hclk);
  repeat (step % 6)
    @(negedge hclk);
  first_writes($sformatf("release %0d", step), step, lead, 1'b0);
endtask

// rst_core_n released while hresetn is low, so that the core takes the
// applied settings only once hresetn has risen.
task automatic release_inside(input int step, input int lead);
  @(negedge hclk);
  hresetn = 1'b0;
  clear_of_edges();
  rst_core_n = 1'b0;
  #(RESET_NS);
  #(2.5 * real'(step));
  clear_of_edges();
  rst_core_n = 1'b1;
  #(2.5 * real'(HELD_STEPS - step));
  repeat (6)
    @(negedge hclk);
  hresetn = 1'b1;
  start_count($realtime);
  first_writes($sformatf("hresetn step %0d", step), step + 3, lead, 1'b1);

  // hresetn returned the staged enables to 0, which the next APPLY would take.
  write_okay(CTRL_ADDR, 32'(WRITE_ENABLES));
endtask

task automatic run_firstwrite();
  stage = "first writes, setup";
  power_up_reset();
  seed_write_channel();
  write_okay(CTRL_ADDR, 32'(WRITE_ENABLES));
  apply_now();

  for (int lead = NO_LEAD; lead <= READ_LEAD; lead++) begin
    for (int step = 0; step < 2 * RELEASE_STEPS; step++) begin
      stage = $sformatf("first writes, release %0d%0s", step, lead_names[lead]);
      release_alone(step, lead);
    end
    for (int step = 0; step <= HELD_STEPS; step++) begin
      stage = $sformatf("first writes, hresetn step %0d%0s", step, lead_names[lead]);
      release_inside(step, lead);
    end
  end

  stage = "first writes, checks";
  for (int point = 0; point < 32; point++)
    expect_read(ref_addr(WRITE_CHANNEL, point), stored[point], 32'hFFFF_FFFF, "after the resets, reference");
  $display("first writes: %0d refused at once, %0d refused after the crossing, %0d accepted",
           refused_at_once, refused_after, written_back);
  if (refused_after == 0)
    fail("bench: no write reached the core's channel check");
endtask

// READS AT THE 32-CYCLE RULE

// Channel 2 folds, and the events of channels 3 and 4 prefetch just before
// its write-back and refill its store slot just after it, which keeps the
// read port asked for 34 or 35 core cycles in a row. A read that arrives at
// the start of that stretch reaches the 32-cycle rule while the refill still
// wants the port. No stretch that ends in write-back writes is longer than
// 32 cycles, so from the ports the rule never meets a pending write-back
// write. The pulse offsets are those that give the longest stretch at each
// grade.
localparam int         FOLD_CHANNEL = 2;
localparam int         FETCH_CHANNEL = 3;
localparam int         REFILL_CHANNEL = 4;
localparam int         READ_CHANNEL = 6;       // disabled, holds its written points
localparam logic [7:0] TRAFFIC_ENABLES = 8'h1C;
localparam int         CF_POS = 16;
localparam int         WEIGHT = 1;
localparam int         TARGETS [2] = '{1024, 1536};
localparam int         SEED_SPREAD = 1 << 26;
localparam int         ENABLE_WORDS = 90;
localparam int         FORCED_EDGES = 12;      // hclk edges swept after the first pulse
localparam int         TRIAL_WORDS = 150;

int fetch_offset = 13;                         // words after the folding pulse at 1.0 GHz, 11 at 1.2 GHz; +fetch_offset=
int refill_offset = 20;                        // 17 at 1.2 GHz; +refill_offset=
int first_edge = 15;                           // first hclk edge of the sweep, 12 at 1.2 GHz; +first_edge=
int read_point = 0;
int read_lengths [32];                         // reads across the fold by hclk cycles

function automatic logic [31:0] ref_cfg_value(input int target);
  return 32'(CF_POS) << 24 | 32'(WEIGHT) << 16 | 32'(target);
endfunction

// The largest point of the learned reference changes in both parts at
// every fold while the target alternates.
function automatic int largest_point();
  int best = 0;
  for (int point = 1; point < 32; point++)
    if ($signed(learned_point(point, CF_POS, TARGETS[0])) > $signed(learned_point(best, CF_POS, TARGETS[0])))
      best = point;
  return best;
endfunction

task automatic seed_traffic_channels();
  longint spread;
  for (int c = FOLD_CHANNEL; c <= REFILL_CHANNEL; c++)
    for (int point = 0; point < 32; point++) begin
      spread = longint'(next_random(32'(2 * SEED_SPREAD))) - longint'(SEED_SPREAD);
      write_okay(ref_addr(c, point), 32'(longint'($signed(learned_point(point, CF_POS, TARGETS[0]))) + spread));
    end
  for (int point = 0; point < 32; point++)
    write_okay(ref_addr(READ_CHANNEL, point), point_pattern(7, 32 * READ_CHANNEL + point));
endtask

// The start of an ADC word that lies bucket nanoseconds, rounded down,
// after a falling hclk edge, so that the sweep steps by 1 ns against the
// hclk grid.
realtime last_hclk_fall = 0.0;

always @(negedge hclk) last_hclk_fall = $realtime;

task automatic word_at_phase(input int bucket, output realtime start);
  real phase;
  for (int word = 0; word < 16; word++) begin
    @(posedge clk_adc);
    start = $realtime + ADC_PERIOD_NS / 2.0;
    phase = start - last_hclk_fall;
    phase = phase - AHB_PERIOD_NS * $floor(phase / AHB_PERIOD_NS);
    if (int'($floor(phase)) == bucket)
      return;
  end
  fail($sformatf("bench: no ADC word %0d ns after an hclk edge", bucket));
endtask

task automatic trial_pulses();
  send_pulses(8'(1 << FOLD_CHANNEL));
  for (int word = 1; word <= refill_offset; word++) begin
    wait_words(1);
    if (word == fetch_offset)
      send_pulses(8'(1 << FETCH_CHANNEL));
    if (word == refill_offset)
      send_pulses(8'(1 << REFILL_CHANNEL));
  end
endtask

int          quiet_cycles = 0;
int          longest_cycles = 0;
int          fold_reads_old = 0;
int          fold_reads_new = 0;
logic [63:0] steady_hits [8];
bit          steady_seen [8];

// The events of the two channels that do not learn see the same reference
// and pulse in every trial, so their records must not change.
task automatic check_steady_hits(input int first, input string when);
  int c;
  for (int i = first; i < hit_count && i < HIT_MAX; i++) begin
    c = hit_channel(hit_log[i]);
    if (c == FOLD_CHANNEL)
      continue;
    if (c != FETCH_CHANNEL && c != REFILL_CHANNEL)
      fail($sformatf("%s: hit %h of channel %0d, which has no pulse", when, hit_log[i], c));
    else if (!steady_seen[c]) begin
      steady_hits[c] = hit_shape(hit_log[i]);
      steady_seen[c] = 1'b1;
    end else if (hit_shape(hit_log[i]) !== steady_hits[c])
      fail($sformatf("%s: channel %0d hit %h, earlier trials %h", when, c, hit_shape(hit_log[i]), steady_hits[c]));
  end
endtask

// One read at the given hclk edge after the first pulse, of channel 6 or
// of the folding channel's largest point. The latter must read whole from
// before or after the fold.
task automatic forced_trial(input int edge_count, input int bucket, input bit of_fold);
  logic [31:0] prior;
  logic [31:0] later;
  logic [31:0] data;
  logic [31:0] expected;
  logic [11:0] address;
  realtime start;
  int length;
  int first = hit_count;
  string when = $sformatf("edge %0d, %0d ns", edge_count, bucket);

  address = of_fold ? ref_addr(FOLD_CHANNEL, read_point) : ref_addr(READ_CHANNEL, read_point);
  expected = point_pattern(7, 32 * READ_CHANNEL + read_point);
  read_okay(address, prior);
  quiet_cycles = burst_cycles[0] > quiet_cycles ? burst_cycles[0] : quiet_cycles;

  word_at_phase(bucket, start);
  fork
    trial_pulses();
    begin
      repeat (edge_count)
        @(negedge hclk);
      set_transfer(0, 1'b0, address);
      ahb_burst(1, 1'b1);
    end
  join
  data = burst_rdata[0];
  length = burst_cycles[0];
  if (length > longest_cycles)
    longest_cycles = length;
  read_lengths[length < 32 ? length : 31]++;
  if (!burst_done[0] || burst_error[0])
    fail($sformatf("%s: read of 0x%03h across the fold failed", when, address));
  wait_words(TRIAL_WORDS);
  read_okay(address, later);

  if (!of_fold) begin
    if (data !== expected)
      fail($sformatf("%s: reference %0d.%0d reads 0x%08h across the fold, written 0x%08h", when, READ_CHANNEL,
                     read_point, data, expected));
  end else if (prior[31:20] == later[31:20] || prior[19:0] == later[19:0]) begin
    fail($sformatf("%s: bench: the fold moved point %0d from 0x%08h to 0x%08h, not in both parts", when,
                   read_point, prior, later));
  end else if (data === prior) begin
    fold_reads_old++;
  end else if (data === later) begin
    fold_reads_new++;
  end else begin
    fail($sformatf("%s: reference %0d.%0d reads 0x%08h across its fold, neither 0x%08h before it nor 0x%08h after it",
                   when, FOLD_CHANNEL, read_point, data, prior, later));
  end
  $display("%s: read of channel %0d took %0d hclk cycles", when, of_fold ? FOLD_CHANNEL : READ_CHANNEL, length);
  if (hit_count - first != 3)
    fail($sformatf("%s: %0d hits for the three pulses", when, hit_count - first));
  check_steady_hits(first, when);
endtask

// A read waits at most 32 core cycles for the port and 16 more for a
// write-back of its channel, which adds at most bound_extra hclk cycles to
// a quiet read.
task automatic run_forced();
  int target = 0;
  int rule_extra = int'($floor(32.0 * core_period_ns / AHB_PERIOD_NS));
  int bound_extra = int'($ceil(48.0 * core_period_ns / AHB_PERIOD_NS)) + 1;
  string lengths = "";

  if (core_period_ns < 0.9) begin
    fetch_offset = 11;
    refill_offset = 17;
    first_edge = 12;
  end
  void'($value$plusargs("fetch_offset=%d", fetch_offset));
  void'($value$plusargs("refill_offset=%d", refill_offset));
  void'($value$plusargs("first_edge=%d", first_edge));
  read_point = largest_point();
  for (int c = 0; c < 8; c++)
    steady_seen[c] = 1'b0;
  for (int length = 0; length < 32; length++)
    read_lengths[length] = 0;

  stage = "forced reads, setup";
  power_up_reset();
  start_source();
  write_okay(REF_CFG_ADDR, ref_cfg_value(TARGETS[0]));
  seed_traffic_channels();
  write_okay(CTRL_ADDR, 32'(1 << FOLD_CHANNEL) << 8 | 32'(TRAFFIC_ENABLES));
  apply_now();
  wait_words(ENABLE_WORDS);

  for (int edge_count = first_edge; edge_count < first_edge + FORCED_EDGES; edge_count++)
    for (int bucket = 0; bucket < 5; bucket++) begin
      stage = $sformatf("forced reads, edge %0d, %0d ns", edge_count, bucket);
      // The fold moves the point half way to the other target's reference.
      target = 1 - target;
      write_okay(REF_CFG_ADDR, ref_cfg_value(TARGETS[target]));
      apply_now();
      forced_trial(edge_count, bucket, 1'b0);
      forced_trial(edge_count, bucket, 1'b1);
    end

  stage = "forced reads, checks";
  for (int length = 0; length < 32; length++)
    if (read_lengths[length] > 0)
      lengths = {lengths, $sformatf(" %0d x %0d", read_lengths[length], length)};
  $display("forced reads: quiet reads take %0d hclk cycles, reads across a fold took%0s", quiet_cycles, lengths);
  $display("forced reads: %0d reads of the folding channel before its fold, %0d after it", fold_reads_old, fold_reads_new);
  $display("FIGURE longest_read_cycles %0d", longest_cycles);
  if (longest_cycles > quiet_cycles + bound_extra)
    fail($sformatf("a read across a fold took %0d hclk cycles, %0d more than a quiet read, where 48 core cycles give %0d",
                   longest_cycles, longest_cycles - quiet_cycles, bound_extra));
  if (longest_cycles < quiet_cycles + rule_extra)
    fail($sformatf("bench: no read across a fold waited as long as the 32-cycle rule allows (%0d hclk cycles, quiet %0d)",
                   longest_cycles, quiet_cycles));
  if (fold_reads_old == 0 || fold_reads_new == 0)
    fail("bench: the reads of the folding channel do not fall on both sides of its fold");
endtask

// TEST ENABLE PULSES

// A clock gate takes its enable while its clock is low and holds it through
// the high phase, so a scan_en pulse that spans a falling clk_core edge and
// no rising edge of any clock must load no register. The pulses are kept
// 50 ps clear of every rising edge.
localparam realtime PULSE_LEAD = 0.1;          // before and after the falling edge
localparam int      PULSE_PASSES = 3;

bit      pulses_on = 1'b0;
int      pulses_sent = 0;
int      pulses_skipped = 0;
realtime last_hclk_edge = 0.0;

always @(posedge hclk) last_hclk_edge = $realtime;

function automatic bit clear_of_rising(input realtime last, input real period, input realtime start, input realtime stop);
  return start - last > 0.05 && last + period - stop > 0.05;
endfunction

task automatic run_pulses();
  realtime start;
  while (pulses_on) begin
    @(posedge clk_core);
    #(core_period_ns / 2.0 - PULSE_LEAD);
    start = $realtime;
    if (clear_of_rising(last_hclk_edge, AHB_PERIOD_NS, start, start + 2.0 * PULSE_LEAD)
        && clear_of_rising(last_adc_edge, ADC_PERIOD_NS, start, start + 2.0 * PULSE_LEAD)) begin
      scan_en = 1'b1;
      #(2.0 * PULSE_LEAD);
      scan_en = 1'b0;
      pulses_sent++;
    end else begin
      pulses_skipped++;
    end
  end
endtask

// Every point of every channel written and read back with a pulse at
// nearly every falling core edge, each pass with other values.
task automatic run_glitch();
  int misses = 0;
  logic [31:0] expected;

  stage = "pulses, setup";
  power_up_reset();
  pulses_on = 1'b1;
  fork
    run_pulses();
  join_none

  for (int pass = 0; pass < PULSE_PASSES; pass++) begin
    stage = $sformatf("pulses, pass %0d", pass);
    for (int first = 0; first < 256; first += BURST_MAX) begin
      for (int i = 0; i < BURST_MAX; i++)
        set_transfer(i, 1'b1, ref_addr((first + i) / 32, (first + i) % 32), point_pattern(pass, first + i));
      ahb_burst(BURST_MAX);
      for (int i = 0; i < BURST_MAX; i++)
        if (!burst_done[i] || burst_error[i])
          fail($sformatf("pass %0d: write to 0x%03h failed", pass, burst_addr[i]));
    end
    for (int c = 0; c < 8; c++)
      for (int first = 0; first < 32; first += BURST_MAX) begin
        for (int i = 0; i < BURST_MAX; i++)
          set_transfer(i, 1'b0, ref_addr(c, first + i));
        ahb_burst(BURST_MAX);
        for (int i = 0; i < BURST_MAX; i++) begin
          expected = point_pattern(pass, 32 * c + first + i);
          if (!burst_done[i] || burst_error[i]) begin
            fail($sformatf("pass %0d: read of 0x%03h failed", pass, burst_addr[i]));
          end else if (burst_rdata[i] !== expected) begin
            misses++;
            fail($sformatf("pass %0d: reference %0d.%0d reads 0x%08h with scan_en pulses, written 0x%08h",
                           pass, c, first + i, burst_rdata[i], expected));
          end
        end
      end
  end

  stage = "pulses, checks";
  pulses_on = 1'b0;
  expect_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "after the pulses,");
  $display("pulses: %0d passes over the 256 points, %0d pulses, %0d falling edges left out near a rising edge, %0d reads differ",
           PULSE_PASSES, pulses_sent, pulses_skipped, misses);
  if (pulses_sent < 2 * pulses_skipped)
    fail("bench: too many falling edges left without a pulse");
endtask

// MAIN

initial begin
  int seed;
  void'($value$plusargs("test=%s", test_name));
  if ($value$plusargs("seed=%d", seed))
    random_state ^= 32'(seed) * 32'h9E37_79B9;
  $display("test %s", test_name);
  watchdog_ns = 300000.0;
  case (test_name)
    "firstwrite": run_firstwrite();
    "glitch": run_glitch();
    "forced": run_forced();
    default: fail($sformatf("no test %s", test_name));
  endcase
  finish_bench();
end

endmodule
