`timescale 1ns / 1ps

module parkes_ctu_tb;

`include "parkes_ctu_harness.svh"

// CASE FILES

localparam int WORD_MAX = 65536;
localparam int SETUP_MAX = 2048;
localparam int EXPECT_MAX = 16384;
localparam int STALL_MAX = 8;

string       test_name = "workload";
string       case_root = "tests/cases";
string       case_dir = "";
logic [31:0] counts [20];
logic [387:0] adc_words [WORD_MAX];
logic [95:0] setup_writes [SETUP_MAX];
logic [63:0] expected_hits [EXPECT_MAX];
logic [63:0] expected_alt [EXPECT_MAX];
logic [31:0] expected_ref [256];
logic [3:0]  drop_flags [EXPECT_MAX];   // 1: may be lost to a sync, 2: may age out behind a stall, 4: must age out
logic [31:0] stall_words [2 * STALL_MAX];   // first and last word of each stall
int          stall_count = 0;
int          word_count = 0;
int          setup_count = 0;
int          expected_count = 0;
int          triggers [8];
int          expected_folds [8];
int          segment_start [8];
bit          may_drop = 1'b0;
bit          has_alt = 1'b0;
bit          check_ref = 1'b0;
bit          has_drops = 1'b0;
bit          has_stall = 1'b0;

task automatic load_case(output bit loaded);
  int total = 0;
  loaded = 1'b0;
  case_dir = {case_root, "/", test_name};
  for (int i = 0; i < 20; i++)
    counts[i] = '0;
  $readmemh({case_dir, "/counts.hex"}, counts);
  word_count = int'(counts[0]);
  setup_count = int'(counts[1]);
  expected_count = int'(counts[2]);
  may_drop = counts[19][0];
  has_alt = counts[19][1];
  check_ref = counts[19][2];
  has_drops = counts[19][3];
  has_stall = counts[19][4];
  for (int c = 0; c < 8; c++) begin
    triggers[c] = int'(counts[3 + c]);
    expected_folds[c] = int'(counts[11 + c]);
    segment_start[c] = total;
    total += triggers[c];
  end
  $display("case %s: %0d words, %0d setup writes, %0d hits, flags %0h",
           test_name, word_count, setup_count, expected_count, counts[19][4:0]);

  if (word_count < 1 || word_count > WORD_MAX || setup_count > SETUP_MAX || expected_count > EXPECT_MAX) begin
    fail($sformatf("case %s does not fit the bench or is missing", test_name));
    return;
  end
  if (total != expected_count)
    fail($sformatf("counts.hex: triggers add up to %0d, not %0d", total, expected_count));

  $readmemh({case_dir, "/adc.hex"}, adc_words, 0, word_count - 1);
  if (setup_count > 0)
    $readmemh({case_dir, "/setup.hex"}, setup_writes, 0, setup_count - 1);
  if (expected_count > 0)
    $readmemh({case_dir, "/hits.hex"}, expected_hits, 0, expected_count - 1);
  if (has_alt && expected_count > 0)
    $readmemh({case_dir, "/hits_alt.hex"}, expected_alt, 0, expected_count - 1);
  if (check_ref)
    $readmemh({case_dir, "/ref.hex"}, expected_ref);
  for (int j = 0; j < expected_count; j++)
    drop_flags[j] = '0;
  if (has_drops && expected_count > 0)
    $readmemh({case_dir, "/drops.hex"}, drop_flags, 0, expected_count - 1);
  stall_count = 0;
  if (has_stall) begin
    for (int k = 0; k < 2 * STALL_MAX; k++)
      stall_words[k] = '1;
    $readmemh({case_dir, "/stall.hex"}, stall_words);
    while (stall_count < STALL_MAX && stall_words[2 * stall_count] != '1)
      stall_count++;
  end

  for (int c = 0; c < 8; c++)
    for (int j = segment_start[c]; j < segment_start[c] + triggers[c]; j++)
      if (hit_channel(expected_hits[j]) != c) begin
        fail($sformatf("hits.hex line %0d is not of channel %0d", j, c));
        break;
      end
  loaded = 1'b1;
endtask

// ADC STREAM

int      stream_word = -1;
bit      stream_done = 1'b0;
int      sync_word = 0;
realtime capture_time [WORD_MAX];
longint  saturation_start = 0;
longint  saturation_end = 0;

task automatic run_stream();
  for (int i = 0; i < word_count; i++) begin
    @(negedge clk_adc);
    adc_sync = adc_words[i][384];
    adc_data = adc_words[i][383:0];
    capture_time[i] = $realtime + ADC_PERIOD_NS / 2.0;
    stream_word = i;
    if (adc_words[i][384])
      sync_word = i;
    if (i == word_count / 10)
      saturation_start = core_cycles;
  end
  @(negedge clk_adc);
  saturation_end = core_cycles;
  adc_sync = 1'b0;
  adc_data = '0;
  stream_done = 1'b1;
endtask

// SETUP WRITES

int          setup_next = 0;
logic [31:0] ref_written [256];
bit          ref_known [256];
logic [7:0]  learn_staged = '0;
logic [7:0]  learn_applied = '0;

task automatic run_setup(input bit before_stream);
  logic [31:0] index;
  logic [31:0] address;
  logic [31:0] data;
  while (setup_next < setup_count) begin
    {index, address, data} = setup_writes[setup_next];
    if (before_stream && index != 0)
      return;
    while (index != 0 && int'(index) > stream_word && !stream_done)
      @(posedge hclk);
    if (address > 32'hFFF)
      fail($sformatf("setup.hex line %0d: address 0x%08h is outside the block", setup_next, address));
    write_okay(address[11:0], data);
    if (address[11:0] == CTRL_ADDR)
      learn_staged = data[15:8];
    if (address[11:0] >= 12'h400 && address[11:0] < 12'h800) begin
      ref_written[(address[11:0] - 12'h400) >> 2] = data;
      ref_known[(address[11:0] - 12'h400) >> 2] = 1'b1;
    end
    if (address[11:0] == APPLY_ADDR && data[0]) begin
      learn_applied = learn_staged;
      wait_apply();
    end
    setup_next++;
  end
endtask

// SATURATED TRAFFIC ACTIONS

int reads_under_traffic = 0;

task automatic reads_during_traffic();
  logic [31:0] data;
  logic [31:0] hits_seen = '0;
  int channel;
  int point;
  while (stream_word < word_count / 4)
    @(posedge hclk);
  while (stream_word < (3 * word_count) / 4 && !stream_done) begin
    channel = $urandom_range(0, 7);
    point = $urandom_range(0, 31);
    read_okay(ref_addr(channel, point), data);
    if (ref_known[32 * channel + point] && !learn_staged[channel] && data !== ref_written[32 * channel + point])
      fail($sformatf("reference %0d.%0d reads 0x%08h under traffic, written 0x%08h",
                     channel, point, data, ref_written[32 * channel + point]));
    read_okay(HITS_ADDR, data);
    if (data < hits_seen)
      fail($sformatf("HITS went back from %0d to %0d", hits_seen, data));
    hits_seen = data;
    read_okay(drops_addr(channel), data);
    read_okay(overflows_addr(channel), data);
    reads_under_traffic += 4;
    #150;
  end
  if (reads_under_traffic < 16)
    fail($sformatf("only %0d AHB reads were made under traffic", reads_under_traffic));
endtask

task automatic stall_output();
  while (stream_word < word_count / 2)
    @(posedge clk_adc);
  $display("hit_ready held low from %0.0f ns for 2000 ns", $realtime);
  ready_mode = READY_LOW;
  #2000;
  ready_mode = READY_ALWAYS;
endtask

task automatic stall_over_words();
  for (int k = 0; k < stall_count; k++) begin
    while (stream_word < int'(stall_words[2 * k]) && !stream_done)
      @(posedge clk_adc);
    $display("hit_ready held low from word %0d to word %0d, %0.0f ns",
             stall_words[2 * k], stall_words[2 * k + 1], $realtime);
    ready_mode = READY_LOW;
    while (stream_word < int'(stall_words[2 * k + 1]) && !stream_done)
      @(posedge clk_adc);
    ready_mode = READY_ALWAYS;
  end
endtask

task automatic traffic_actions();
  if (test_name == "workload")
    reads_during_traffic();
  else if (test_name == "stall")
    stall_output();
  else if (has_stall)
    stall_over_words();
endtask

// DRAIN

task automatic drain();
  while (!stream_done)
    @(posedge clk_core);
  last_hit_cycle = core_cycles;
  while (core_cycles - last_hit_cycle < 1500)
    @(posedge clk_core);
endtask

// HIT COMPARISON

function automatic bit hit_matches(input logic [63:0] hit, input int line, inout bit switched);
  logic [63:0] main_value = expected_hits[line];
  logic [63:0] alt_value = has_alt ? expected_alt[line] : main_value;
  if (switched)
    return hit === alt_value;
  if (hit === main_value)
    return 1'b1;
  if (hit === alt_value) begin
    switched = 1'b1;
    return 1'b1;
  end
  return 1'b0;
endfunction

int received [8];
int received_accepted [8];
int flagged [3];            // records flagged by a sync, by a stall, and as aged out
int flagged_received [3];

function automatic bit may_skip(input int line);
  return drop_flags[line] != 0;
endfunction

function automatic int find_hit(input logic [63:0] hit, input int from, input int to);
  for (int line = from; line < to; line++)
    if (hit === expected_hits[line])
      return line;
  return -1;
endfunction

// With drop flags, a hit must be the next expected one or follow only
// records that may be dropped. A hit found further on marks the records that
// it passes over as lost, and one found nowhere is a wrong hit, which takes
// no line so that the hits after it are still compared in step.
task automatic compare_flagged(input int c, input logic [63:0] hit, inout int line, input int end_line,
                               inout int shown);
  int found = find_hit(hit, line, end_line);
  if (found < 0) begin
    fail($sformatf("channel %0d: hit %h (number %0d) is none of the expected ones that follow",
                   c, hit, received[c] - 1));
    shown++;
    return;
  end
  for (int j = line; j < found; j++)
    if (!may_skip(j)) begin
      fail($sformatf("channel %0d hit %0d: %h was not received and may not be dropped",
                     c, j - segment_start[c], expected_hits[j]));
      shown++;
    end
  for (int k = 0; k < 3; k++)
    if (drop_flags[found][k])
      flagged_received[k]++;
  if (drop_flags[found][2]) begin
    fail($sformatf("channel %0d hit %0d: %h was granted after it must have aged out",
                   c, found - segment_start[c], hit));
    shown++;
  end
  line = found + 1;
endtask

task automatic compare_hits();
  int line;
  int end_line;
  bit switched;
  bit stopped;
  int shown;
  flagged = '{0, 0, 0};
  flagged_received = '{0, 0, 0};
  for (int j = 0; j < expected_count; j++)
    for (int k = 0; k < 3; k++)
      if (drop_flags[j][k])
        flagged[k]++;

  for (int c = 0; c < 8; c++) begin
    received[c] = 0;
    received_accepted[c] = 0;
    line = segment_start[c];
    end_line = segment_start[c] + triggers[c];
    switched = 1'b0;
    stopped = 1'b0;
    shown = 0;
    for (int i = 0; i < hit_count && i < HIT_MAX; i++) begin
      if (hit_channel(hit_log[i]) != c)
        continue;
      received[c]++;
      if (hit_log[i][61])
        received_accepted[c]++;
      if (stopped)
        continue;
      if (has_drops) begin
        compare_flagged(c, hit_log[i], line, end_line, shown);
        if (shown >= 4)
          stopped = 1'b1;
      end else if (may_drop) begin
        while (line < end_line && !hit_matches(hit_log[i], line, switched))
          line++;
        if (line == end_line) begin
          fail($sformatf("channel %0d: hit %h (number %0d) is not among the expected ones that follow",
                         c, hit_log[i], received[c] - 1));
          stopped = 1'b1;
        end
        line++;
      end else if (line == end_line) begin
        fail($sformatf("channel %0d: hit %h beyond the %0d expected", c, hit_log[i], triggers[c]));
        stopped = 1'b1;
      end else begin
        if (!hit_matches(hit_log[i], line, switched)) begin
          fail($sformatf("channel %0d hit %0d: got %h, expected %h%s", c, line - segment_start[c], hit_log[i],
                         expected_hits[line], has_alt ? $sformatf(" or %h", expected_alt[line]) : ""));
          shown++;
          if (shown >= 4)
            stopped = 1'b1;
        end
        line++;
      end
    end
    if (!may_drop && !has_drops && received[c] != triggers[c])
      fail($sformatf("channel %0d: %0d hits received, %0d expected", c, received[c], triggers[c]));
    if (has_drops && !stopped)
      for (int j = line; j < end_line; j++)
        if (!may_skip(j))
          fail($sformatf("channel %0d hit %0d: %h was not received and may not be dropped",
                         c, j - segment_start[c], expected_hits[j]));
  end
  if (has_drops)
    $display("received %0d of %0d records flagged by a sync, %0d of %0d flagged by a stall, %0d of %0d that must age out",
             flagged_received[0], flagged[0], flagged_received[1], flagged[1], flagged_received[2], flagged[2]);
endtask

task automatic check_counters();
  logic [31:0] drops;
  logic [31:0] overflows;
  logic [31:0] folds;
  logic [31:0] hits;
  int expected;
  read_okay(HITS_ADDR, hits);
  if (hits != 32'(hit_count - hits_before_core_release))
    fail($sformatf("HITS reads %0d, %0d records were taken", hits, hit_count - hits_before_core_release));
  for (int c = 0; c < 8; c++) begin
    read_okay(drops_addr(c), drops);
    read_okay(overflows_addr(c), overflows);
    read_okay(folds_addr(c), folds);
    expected = !learn_applied[c] ? 0 : received_accepted[c] > 65535 ? 65535 : received_accepted[c];
    $display("channel %0d: %0d of %0d hits, DROPS %0d, OVERFLOWS %0d, FOLDS %0d",
             c, received[c], triggers[c], drops[15:0], overflows[15:0], folds[15:0]);
    if (received[c] + int'(drops[15:0]) + int'(overflows[15:0]) != triggers[c])
      fail($sformatf("channel %0d: %0d received + %0d drops + %0d overflows is not %0d triggers",
                     c, received[c], drops[15:0], overflows[15:0], triggers[c]));
    if (int'(folds[15:0]) != expected)
      fail($sformatf("channel %0d: FOLDS %0d, expected %0d (%0d accepted hits, learning %s)",
                     c, folds[15:0], expected, received_accepted[c], learn_applied[c] ? "on" : "off"));
    if (check_ref && int'(folds[15:0]) != expected_folds[c])
      fail($sformatf("channel %0d: FOLDS %0d, expected %0d", c, folds[15:0], expected_folds[c]));
  end
endtask

task automatic check_reference();
  logic [31:0] data;
  int misses = 0;
  for (int i = 0; i < 256; i++) begin
    read_okay(ref_addr(i / 32, i % 32), data);
    if (data !== expected_ref[i]) begin
      misses++;
      if (misses <= 4)
        fail($sformatf("reference %0d.%0d reads 0x%08h, expected 0x%08h", i / 32, i % 32, data, expected_ref[i]));
    end
  end
  if (misses > 4)
    fail($sformatf("%0d reference points differ in all", misses));
endtask

// FIGURES

task automatic report_interval();
  longint first = -1;
  longint last = -1;
  int in_stretch = 0;
  real interval;
  for (int i = 0; i < hit_count && i < HIT_MAX; i++)
    if (hit_cycle[i] >= saturation_start && hit_cycle[i] <= saturation_end) begin
      if (first < 0)
        first = hit_cycle[i];
      last = hit_cycle[i];
      in_stretch++;
    end
  if (in_stretch < 2) begin
    fail("fewer than two hits in the saturated stretch");
    return;
  end
  interval = real'(last - first) / real'(in_stretch - 1);
  $display("saturated stretch: %0d hits from core cycle %0d to %0d", in_stretch, first, last);
  $display("longest counter or reference access: %0d hclk cycles over %0d accesses",
           crossing_longest, crossing_accesses);
  $display("FIGURE event_interval_cycles %0.2f", interval);
  // The ports do not show the lane count, so the build's value is printed.
  $display("FIGURE mac_lanes %0d", ctu_pkg::MAC_LANES);
endtask

task automatic report_latency();
  real worst = 0.0;
  real latency;
  real allowance = 3.0 * ADC_PERIOD_NS / core_period_ns + 3.0;
  int word;
  int worst_hit = -1;
  for (int i = 0; i < hit_count && i < HIT_MAX; i++) begin
    word = sync_word + int'(window_coarse(hit_log[i])) + 3;
    if (word < 0 || word >= word_count) begin
      fail($sformatf("hit %h maps to word %0d, outside the stream", hit_log[i], word));
      continue;
    end
    latency = (hit_offered[i] - capture_time[word]) / core_period_ns - allowance;
    if (latency > worst) begin
      worst = latency;
      worst_hit = i;
    end
  end
  if (worst_hit >= 0)
    $display("worst latency on hit %h, offered at %0.3f ns", hit_log[worst_hit], hit_offered[worst_hit]);
  $display("FIGURE latency_cycles %0.1f", worst);
  if (worst > 110.0)
    fail($sformatf("trigger-to-hit latency %0.1f core cycles, limit 110", worst));
endtask

// CASE RUN

task automatic run_case();
  bit loaded;
  load_case(loaded);
  if (!loaded)
    return;
  watchdog_ns = 60000.0 + 3.0 * ADC_PERIOD_NS * word_count;
  for (int i = 0; i < 256; i++) begin
    ref_written[i] = '0;
    ref_known[i] = 1'b0;
  end
  if (test_name == "edges" || test_name == "pileup" || test_name == "settings" || test_name == "learn")
    ready_mode = READY_RANDOM;
  else
    ready_mode = READY_ALWAYS;

  stage = "reset";
  power_up_reset();
  stage = "setup";
  run_setup(1'b1);
  stage = "stream";
  fork
    run_stream();
    run_setup(1'b0);
    traffic_actions();
  join
  if (setup_next != setup_count)
    fail($sformatf("only %0d of %0d setup writes were made", setup_next, setup_count));
  stage = "drain";
  drain();
  ready_mode = READY_ALWAYS;
  stage = "checks";
  $display("stream of %0d words ended, %0d hits taken", word_count, hit_count);

  compare_hits();
  check_counters();
  if (check_ref)
    check_reference();
  if (test_name == "workload")
    report_interval();
  if (test_name == "latency")
    report_latency();
endtask

// REGISTER RUN

logic [11:0] rw_address [32];
logic [31:0] rw_mask [32];
logic [31:0] rw_value [32];
int          rw_count = 0;

function automatic void add_rw(input logic [11:0] address, input logic [31:0] mask);
  rw_address[rw_count] = address;
  rw_mask[rw_count] = mask;
  rw_count++;
endfunction

task automatic write_all_rw(input bit complement);
  for (int i = 0; i < rw_count; i++) begin
    rw_value[i] = complement ? ~rw_value[i] : $urandom;
    write_okay(rw_address[i], rw_value[i]);
  end
endtask

task automatic check_all_rw(input string when);
  for (int i = 0; i < rw_count; i++)
    expect_read(rw_address[i], rw_value[i], rw_mask[i], when);
endtask

task automatic check_defaults(input string when);
  expect_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, when);
  expect_read(CTRL_ADDR, 32'h0000_0000, 32'h0000_FFFF, when);
  expect_read(APPLY_ADDR, 32'h0, 32'h1, when);
  expect_read(FE_CFG_ADDR, 32'h0014_0004, 32'h0FFF_000F, when);
  expect_read(RISE_ADDR, 32'h0000_0028, 32'h0000_0FFF, when);
  expect_read(AMP_CUT_ADDR, 32'h07FF_0040, 32'h0FFF_0FFF, when);
  expect_read(REF_CFG_ADDR, 32'h0A06_0400, 32'h3F0F_07FF, when);
  for (int phase = 0; phase < 4; phase++)
    for (int tap = 0; tap < 4; tap++)
      expect_read(tap_addr(phase, tap), 32'(default_tap(phase, tap)), 32'h3FF, when);
  for (int c = 0; c < 8; c++)
    expect_read(thresh_addr(c), 32'h064, 32'hFFF, when);
endtask

task automatic check_zero_wait(input logic [11:0] address);
  logic [31:0] data;
  logic error;
  ahb_read(address, data, error);
  if (error || burst_cycles[0] != 1)
    fail($sformatf("settings read of 0x%03h took %0d cycles (error %0d), expected no wait state",
                   address, burst_cycles[0], error));
endtask

// A transfer meant for another slave, with hsel low, must leave the block alone.
task automatic foreign_write(input logic [11:0] address, input logic [31:0] data);
  while (bus_busy)
    @(negedge hclk);
  bus_busy = 1'b1;
  @(negedge hclk);
  hsel = 1'b0;
  htrans = 2'b10;
  haddr = address;
  hwrite = 1'b1;
  hsize = 3'd2;
  @(negedge hclk);
  drive_idle();
  hsel = 1'b0;
  hwdata = data;
  if (!hreadyout || hresp)
    fail("the block answered a transfer with hsel low");
  @(negedge hclk);
  bus_busy = 1'b0;
endtask

task automatic run_registers();
  logic [31:0] data;
  logic [31:0] point_value [256];
  logic error;
  logic [11:0] unmapped [12] = '{12'h024, 12'h07C, 12'h0C0, 12'h0C4, 12'h0FC, 12'h180,
                                 12'h184, 12'h3FC, 12'h804, 12'h814, 12'hC00, 12'hFFC};

  watchdog_ns = 300000.0;
  power_up_reset();

  // RESET VALUES
  check_defaults("after reset,");
  expect_read(STATUS_ADDR, 32'h0, 32'h7, "after reset,");
  expect_read(HITS_ADDR, 32'h0, 32'hFFFF_FFFF, "after reset,");
  for (int c = 0; c < 8; c++) begin
    expect_read(drops_addr(c), 32'h0, 32'hFFFF, "after reset,");
    expect_read(overflows_addr(c), 32'h0, 32'hFFFF, "after reset,");
    expect_read(folds_addr(c), 32'h0, 32'hFFFF, "after reset,");
  end
  check_zero_wait(ID_ADDR);
  check_zero_wait(CTRL_ADDR);
  check_zero_wait(tap_addr(2, 1));
  check_zero_wait(thresh_addr(5));
  check_zero_wait(STATUS_ADDR);

  // READ AND WRITE FIELDS
  add_rw(CTRL_ADDR, 32'h0000_FFFF);
  add_rw(FE_CFG_ADDR, 32'h0FFF_000F);
  add_rw(RISE_ADDR, 32'h0000_0FFF);
  add_rw(AMP_CUT_ADDR, 32'h0FFF_0FFF);
  add_rw(REF_CFG_ADDR, 32'h3F0F_07FF);
  for (int phase = 0; phase < 4; phase++)
    for (int tap = 0; tap < 4; tap++)
      add_rw(tap_addr(phase, tap), 32'h0000_03FF);
  for (int c = 0; c < 8; c++)
    add_rw(thresh_addr(c), 32'h0000_0FFF);
  write_all_rw(1'b0);
  check_all_rw("random pattern,");
  write_all_rw(1'b1);
  check_all_rw("complement pattern,");

  // READ-ONLY REGISTERS
  write_okay(ID_ADDR, 32'hFFFF_FFFF);
  write_okay(STATUS_ADDR, 32'hFFFF_FFFF);
  write_okay(HITS_ADDR, 32'h0000_1234);
  write_okay(drops_addr(1), 32'hFFFF);
  write_okay(overflows_addr(2), 32'hFFFF);
  write_okay(folds_addr(3), 32'hFFFF);
  expect_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "after a write,");
  expect_read(STATUS_ADDR, 32'h0, 32'h7, "after a write,");
  expect_read(HITS_ADDR, 32'h0, 32'hFFFF_FFFF, "after a write,");
  expect_read(drops_addr(1), 32'h0, 32'hFFFF, "after a write,");
  expect_read(overflows_addr(2), 32'h0, 32'hFFFF, "after a write,");
  expect_read(folds_addr(3), 32'h0, 32'hFFFF, "after a write,");

  // ERROR RESPONSES
  for (int size = 0; size < 8; size++) begin
    if (size == 2)
      continue;
    expect_error(1'b0, ID_ADDR, 3'(size));
    expect_error(1'b1, CTRL_ADDR, 3'(size));
    expect_error(1'b1, thresh_addr(size), 3'(size));
  end
  for (int i = 0; i < 12; i++) begin
    expect_error(1'b0, unmapped[i]);
    expect_error(1'b1, unmapped[i]);
  end
  check_all_rw("after ERROR writes,");

  // An ERROR followed at once by a good read checks the response pipeline.
  set_transfer(0, 1'b0, 12'h800);
  set_transfer(1, 1'b0, ID_ADDR);
  set_transfer(2, 1'b1, 12'h0C8, 32'h1);
  set_transfer(3, 1'b0, RISE_ADDR);
  ahb_burst(4);
  if (!burst_error[0] || burst_error[1] || burst_rdata[1] !== ID_VALUE || !burst_error[2] || burst_error[3])
    fail($sformatf("back-to-back ERROR and OKAY: errors %b%b%b%b, ID 0x%08h",
                   burst_error[0], burst_error[1], burst_error[2], burst_error[3], burst_rdata[1]));

  // FOREIGN AND IDLE TRANSFERS
  foreign_write(CTRL_ADDR, ~rw_value[0]);
  foreign_write(RISE_ADDR, ~rw_value[2]);
  check_all_rw("after transfers with hsel low,");

  // APPLY HANDSHAKE
  for (int i = 0; i < rw_count; i++)
    if (rw_address[i] == CTRL_ADDR) begin
      rw_value[i] = 32'h0;
      write_okay(CTRL_ADDR, 32'h0);
    end
  set_transfer(0, 1'b1, APPLY_ADDR, 32'h1);
  set_transfer(1, 1'b0, APPLY_ADDR);
  set_transfer(2, 1'b0, STATUS_ADDR);
  set_transfer(3, 1'b1, RISE_ADDR, 32'h0000_0555);
  set_transfer(4, 1'b0, APPLY_ADDR);
  set_transfer(5, 1'b0, RISE_ADDR);
  ahb_burst(6);
  for (int i = 0; i < 6; i++)
    if (burst_error[i] || !burst_done[i])
      fail($sformatf("apply sequence transfer %0d to 0x%03h failed", i, burst_addr[i]));
  if (burst_rdata[1][0] !== 1'b1)
    fail("APPLY does not read 1 right after the apply");
  if (burst_rdata[2][2] !== 1'b1)
    fail("STATUS does not show the apply busy right after the apply");
  if (burst_rdata[4][0] !== 1'b0)
    fail("a write during the apply ended before the apply did");
  if (burst_rdata[5][11:0] !== 12'h555)
    fail($sformatf("RISE written during the apply reads 0x%08h", burst_rdata[5]));
  $display("write during the apply took %0d hclk cycles", burst_cycles[3]);
  wait_apply();
  expect_read(STATUS_ADDR, 32'h0, 32'h7, "after the apply,");
  for (int i = 0; i < rw_count; i++)
    if (rw_address[i] == RISE_ADDR)
      rw_value[i] = 32'h555;

  // REFERENCE MEMORY
  for (int i = 0; i < 256; i++)
    point_value[i] = {$urandom} ^ (32'(i) << 24);
  for (int i = 0; i < 256; i += 4) begin
    for (int j = 0; j < 4; j++)
      set_transfer(j, 1'b1, ref_addr((i + j) / 32, (i + j) % 32), point_value[i + j]);
    ahb_burst(4);
    for (int j = 0; j < 4; j++)
      if (burst_error[j] || !burst_done[j])
        fail($sformatf("write to reference %0d.%0d of a disabled channel got ERROR", (i + j) / 32, (i + j) % 32));
  end
  for (int i = 0; i < 256; i += 4) begin
    for (int j = 0; j < 4; j++)
      set_transfer(j, 1'b0, ref_addr((i + j) / 32, (i + j) % 32));
    ahb_burst(4);
    for (int j = 0; j < 4; j++)
      if (burst_error[j] || burst_rdata[j] !== point_value[i + j])
        fail($sformatf("reference %0d.%0d reads 0x%08h, written 0x%08h",
                       (i + j) / 32, (i + j) % 32, burst_rdata[j], point_value[i + j]));
  end

  // HALF-WORD MASKS
  // Two points share a memory word, so each half is rewritten alone while the
  // other holds, and every point is read back after each pass.
  for (int half = 0; half < 2; half++) begin
    for (int i = half; i < 256; i += 8) begin
      for (int j = 0; j < 4; j++) begin
        point_value[i + 2 * j] = ~point_value[i + 2 * j];
        set_transfer(j, 1'b1, ref_addr((i + 2 * j) / 32, (i + 2 * j) % 32), point_value[i + 2 * j]);
      end
      ahb_burst(4);
      for (int j = 0; j < 4; j++)
        if (burst_error[j] || !burst_done[j])
          fail($sformatf("write to reference %0d.%0d of a disabled channel got ERROR",
                         (i + 2 * j) / 32, (i + 2 * j) % 32));
    end
    for (int i = 0; i < 256; i += 4) begin
      for (int j = 0; j < 4; j++)
        set_transfer(j, 1'b0, ref_addr((i + j) / 32, (i + j) % 32));
      ahb_burst(4);
      for (int j = 0; j < 4; j++)
        if (burst_error[j] || burst_rdata[j] !== point_value[i + j])
          fail($sformatf("reference %0d.%0d reads 0x%08h after the %s halves were rewritten, written 0x%08h",
                         (i + j) / 32, (i + j) % 32, burst_rdata[j], half == 0 ? "even" : "odd",
                         point_value[i + j]));
    end
  end

  // WRITES TO AN ENABLED CHANNEL
  write_okay(CTRL_ADDR, 32'h0000_0008);
  write_okay(APPLY_ADDR, 32'h1);
  wait_apply();
  ahb_write(ref_addr(3, 5), 32'hDEAD_0001, error);
  if (!error)
    fail("write to the reference of enabled channel 3 did not get ERROR");
  expect_read(ref_addr(3, 5), point_value[3 * 32 + 5], 32'hFFFF_FFFF, "enabled channel, after an ERROR write,");
  ahb_write(ref_addr(3, 30), 32'hDEAD_0002, error);
  if (!error)
    fail("write to the reference of enabled channel 3 did not get ERROR");
  expect_read(ref_addr(3, 30), point_value[3 * 32 + 30], 32'hFFFF_FFFF, "enabled channel, after an ERROR write,");
  point_value[2 * 32 + 5] = 32'h1357_9BDF;
  write_okay(ref_addr(2, 5), point_value[2 * 32 + 5]);
  expect_read(ref_addr(2, 5), point_value[2 * 32 + 5], 32'hFFFF_FFFF, "disabled channel beside an enabled one,");
  write_okay(CTRL_ADDR, 32'h0);
  write_okay(APPLY_ADDR, 32'h1);
  wait_apply();
  point_value[3 * 32 + 5] = 32'h2468_ACE0;
  write_okay(ref_addr(3, 5), point_value[3 * 32 + 5]);
  expect_read(ref_addr(3, 5), point_value[3 * 32 + 5], 32'hFFFF_FFFF, "after disabling channel 3,");

  // CORE DOMAIN IN RESET
  rst_core_n = 1'b0;
  wait_status(3'b011, 3'b001, 200.0, "core domain in reset");
  expect_error(1'b0, HITS_ADDR);
  expect_error(1'b0, ref_addr(6, 7));
  expect_error(1'b1, ref_addr(6, 7));
  expect_error(1'b0, drops_addr(4));
  expect_error(1'b0, folds_addr(4));
  expect_read(overflows_addr(4), 32'h0, 32'hFFFF, "core in reset,");
  check_all_rw("core in reset,");
  while ($realtime - last_reset_edge < 150.0)
    @(posedge hclk);
  rst_core_n = 1'b1;
  wait_status(3'b011, 3'b000, 300.0, "core domain out of reset");
  expect_read(ref_addr(6, 7), point_value[6 * 32 + 7], 32'hFFFF_FFFF, "after rst_core_n,");
  expect_read(HITS_ADDR, 32'h0, 32'hFFFF_FFFF, "after rst_core_n,");

  // ADC DOMAIN IN RESET
  rst_adc_n = 1'b0;
  wait_status(3'b011, 3'b010, 200.0, "ADC domain in reset");
  for (int c = 0; c < 8; c += 3)
    expect_error(1'b0, overflows_addr(c));
  expect_read(HITS_ADDR, 32'h0, 32'hFFFF_FFFF, "ADC in reset,");
  expect_read(ref_addr(1, 9), point_value[1 * 32 + 9], 32'hFFFF_FFFF, "ADC in reset,");
  check_all_rw("ADC in reset,");
  while ($realtime - last_reset_edge < 150.0)
    @(posedge hclk);
  rst_adc_n = 1'b1;
  wait_status(3'b011, 3'b000, 300.0, "ADC domain out of reset");
  expect_read(overflows_addr(0), 32'h0, 32'hFFFF, "after rst_adc_n,");

  // FIRST CYCLE AFTER HRESETN
  @(negedge hclk);
  hresetn = 1'b0;
  repeat (20)
    @(negedge hclk);
  hresetn = 1'b1;
  set_transfer(0, 1'b1, RISE_ADDR, 32'h0000_00AB);
  set_transfer(1, 1'b0, RISE_ADDR);
  set_transfer(2, 1'b0, ID_ADDR);
  ahb_burst(3, 1'b1);
  if (burst_error[0] || burst_cycles[0] != 1)
    fail($sformatf("write in the first cycle after hresetn: error %0d, %0d cycles", burst_error[0], burst_cycles[0]));
  if (burst_error[1] || burst_rdata[1][11:0] !== 12'h0AB)
    fail($sformatf("RISE written in the first cycle after hresetn reads 0x%08h", burst_rdata[1]));
  if (burst_rdata[2] !== ID_VALUE)
    fail("ID misread after hresetn");
  write_okay(RISE_ADDR, 32'h0000_0028);
  check_defaults("after hresetn,");
  expect_read(ref_addr(7, 31), point_value[7 * 32 + 31], 32'hFFFF_FFFF, "after hresetn,");
endtask

// DISABLE UNDER TRAFFIC

localparam int DISABLE_CHANNEL = 3;
localparam int DISABLE_ROUNDS = 8;
localparam int DISABLE_CF_POS = 15;
localparam int DISABLE_TARGET = 1024;
localparam int LATE_CYCLES = 200;

bit      pulses_running = 1'b0;
bit      pulsing [8];
int      pulse_spacing [8];            // words from one pulse start to the next
int      pulses_sent [8];
realtime quiet_from [DISABLE_ROUNDS];  // no hit of the disabled channel may be offered in between
realtime quiet_to [DISABLE_ROUNDS];

task automatic drive_pulses();
  logic [383:0] word;
  int age [8];
  for (int c = 0; c < 8; c++)
    age[c] = 1000;
  while (pulses_running) begin
    @(negedge clk_adc);
    word = '0;
    for (int c = 0; c < 8; c++) begin
      if (pulsing[c] && age[c] >= pulse_spacing[c]) begin
        age[c] = 0;
        pulses_sent[c]++;
      end
      if (age[c] < 6)
        for (int position = 0; position < 4; position++)
          word[48 * c + 12 * position +: 12] = 12'(pulse_sample(4 * age[c] + position));
      if (age[c] < 1000)
        age[c]++;
    end
    adc_data = word;
  end
  adc_data = '0;
endtask

task automatic wait_for_hit(input int channel);
  int first = hit_count;
  repeat (2000) begin
    @(negedge clk_core);
    for (int i = first; i < hit_count && i < HIT_MAX; i++)
      if (hit_channel(hit_log[i]) == channel)
        return;
    first = hit_count;
  end
  fail($sformatf("no hit of channel %0d within 2000 core cycles", channel));
endtask

task automatic apply_and_wait(output realtime written, output realtime done);
  written = $realtime;
  write_okay(APPLY_ADDR, 32'h1);
  wait_apply();
  done = $realtime;
endtask

// The channel learns from a reference that its own folds leave as it is, so
// every hit has one shape before and after each disable.
task automatic enable_learning_channel(output realtime written);
  realtime done;
  for (int point = 0; point < 32; point++)
    write_okay(ref_addr(DISABLE_CHANNEL, point), learned_point(point, DISABLE_CF_POS, DISABLE_TARGET));
  write_okay(CTRL_ADDR, 32'h0000_08FF);
  apply_and_wait(written, done);
  #(80 * ADC_PERIOD_NS);
endtask

task automatic rewrite_reference(output logic [31:0] written [32], output int refused);
  logic error;
  refused = 0;
  for (int point = 0; point < 32; point++) begin
    written[point] = $urandom;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ahb_write(ref_addr(DISABLE_CHANNEL, point), written[point], error);
      if (!error)
        break;
      refused++;
      if (attempt == 99)
        fail($sformatf("write to reference %0d.%0d still refused after 100 tries", DISABLE_CHANNEL, point));
    end
  end
endtask

task automatic check_rewritten(input logic [31:0] written [32], input string when);
  for (int point = 0; point < 32; point++)
    expect_read(ref_addr(DISABLE_CHANNEL, point), written[point], 32'hFFFF_FFFF, when);
endtask

task automatic run_disable();
  logic [31:0] written [32];
  logic [31:0] drops;
  logic [31:0] overflows;
  logic [31:0] folds;
  logic [63:0] shape;
  realtime apply_written;
  realtime apply_done;
  realtime offered;
  int refused;
  int refused_total = 0;
  int accepted;
  int channel;

  watchdog_ns = 150000.0;
  power_up_reset();

  // SETTINGS AND REFERENCES
  write_okay(REF_CFG_ADDR, 32'(DISABLE_CF_POS << 24 | 6 << 16 | DISABLE_TARGET));
  for (int c = 0; c < 8; c++)
    if (c != DISABLE_CHANNEL)
      for (int point = 0; point < 32; point++)
        write_okay(ref_addr(c, point), learned_point(point, DISABLE_CF_POS, DISABLE_TARGET));
  for (int c = 0; c < 8; c++) begin
    pulsing[c] = 1'b0;
    pulse_spacing[c] = c == DISABLE_CHANNEL ? 8 : 40 + c;
    pulses_sent[c] = 0;
  end
  enable_learning_channel(apply_written);

  // TRAFFIC ON THE OTHER CHANNELS
  pulses_running = 1'b1;
  fork
    drive_pulses();
  join_none
  for (int c = 0; c < 8; c++)
    pulsing[c] = c != DISABLE_CHANNEL;

  for (int round = 0; round < DISABLE_ROUNDS; round++) begin
    stage = $sformatf("disable round %0d", round);
    if (round > 0) begin
      enable_learning_channel(apply_written);
      quiet_to[round - 1] = apply_written;
    end

    // QUEUE RECORDS, THEN DISABLE
    // Each round waits 37 ns longer after a hit of the channel before the
    // disable, so that the rounds cover its event rhythm and some apply lands
    // while one of its events is in flight. The first 40 ns let the last
    // pulse post its record.
    pulsing[DISABLE_CHANNEL] = 1'b1;
    #1000;
    wait_for_hit(DISABLE_CHANNEL);
    pulsing[DISABLE_CHANNEL] = 1'b0;
    #(40.0 + 37.0 * round);
    write_okay(CTRL_ADDR, 32'h0000_08F7);
    apply_and_wait(apply_written, apply_done);
    quiet_from[round] = apply_done + LATE_CYCLES * core_period_ns;

    // REWRITE AND READ BACK
    rewrite_reference(written, refused);
    check_rewritten(written, $sformatf("round %0d, rewritten while disabled,", round));
    $display("round %0d: apply done at %0.1f ns, %0d reference writes refused", round, apply_done, refused);
    refused_total += refused;
  end
  quiet_to[DISABLE_ROUNDS - 1] = $realtime + 1.0e6;
  $display("%0d reference writes refused over %0d rounds", refused_total, DISABLE_ROUNDS);

  #1000;
  for (int c = 0; c < 8; c++)
    pulsing[c] = 1'b0;
  #(10 * ADC_PERIOD_NS);
  pulses_running = 1'b0;
  stage = "drain";
  last_hit_cycle = core_cycles;
  while (core_cycles - last_hit_cycle < 1500)
    @(posedge clk_core);

  // CHECKS
  stage = "checks";
  check_rewritten(written, "after the drain,");
  for (int c = 0; c < 8; c++) begin
    received[c] = 0;
    received_accepted[c] = 0;
  end
  for (int i = 0; i < hit_count && i < HIT_MAX; i++) begin
    channel = hit_channel(hit_log[i]);
    received[channel]++;
    if (hit_log[i][61])
      received_accepted[channel]++;
    if (i == 0) begin
      shape = hit_shape(hit_log[i]);
      $display("first hit %h", hit_log[i]);
    end else if (hit_shape(hit_log[i]) !== shape) begin
      fail($sformatf("hit %h of channel %0d differs from the first hit", hit_log[i], channel));
    end
    offered = hit_offered[i];
    if (channel == DISABLE_CHANNEL)
      for (int round = 0; round < DISABLE_ROUNDS; round++)
        if (offered > quiet_from[round] && offered < quiet_to[round])
          fail($sformatf("hit %h of disabled channel %0d offered at %0.1f ns, more than %0d cycles after the apply of round %0d",
                         hit_log[i], channel, offered, LATE_CYCLES, round));
  end
  for (int c = 0; c < 8; c++) begin
    read_okay(drops_addr(c), drops);
    read_okay(overflows_addr(c), overflows);
    read_okay(folds_addr(c), folds);
    $display("channel %0d: %0d of %0d hits, DROPS %0d, OVERFLOWS %0d, FOLDS %0d",
             c, received[c], pulses_sent[c], drops[15:0], overflows[15:0], folds[15:0]);
    if (received[c] + int'(drops[15:0]) + int'(overflows[15:0]) != pulses_sent[c])
      fail($sformatf("channel %0d: %0d received + %0d drops + %0d overflows is not %0d triggers",
                     c, received[c], drops[15:0], overflows[15:0], pulses_sent[c]));
    accepted = c == DISABLE_CHANNEL ? received_accepted[c] : 0;
    if (int'(folds[15:0]) != accepted)
      fail($sformatf("channel %0d: FOLDS %0d, expected %0d", c, folds[15:0], accepted));
  end
  if (received_accepted[DISABLE_CHANNEL] == 0)
    fail($sformatf("channel %0d folded no event, so the disable was not tested", DISABLE_CHANNEL));
endtask

`include "parkes_ctu_more.svh"

// MAIN

// A run may name a second test with +then=NAME, which follows the first
// after a fresh power-up reset. The sign-off bench allows twelve runs.
initial begin
  bit handled;
  string then_name;
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("cases=%s", case_root));
  $display("test %s", test_name);
  if (test_name == "registers")
    run_registers();
  else if (test_name == "disable")
    run_disable();
  else begin
    run_more(test_name, handled);
    if (!handled)
      run_case();
  end
  if ($value$plusargs("then=%s", then_name)) begin
    $display("test %s", then_name);
    run_more(then_name, handled);
    if (!handled)
      fail($sformatf("no test %s to follow %s", then_name, test_name));
  end
  finish_bench();
end

endmodule
