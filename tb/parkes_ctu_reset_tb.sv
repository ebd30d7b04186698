`timescale 1ns / 1ps

module parkes_ctu_reset_tb;

`include "parkes_ctu_harness.svh"

// PULSE TRAFFIC

localparam int SPACING = 100;        // words between pulses of one channel
localparam int CHANNEL_STEP = 12;    // words between neighbouring channels
localparam int PULSE_WORDS = 6;
localparam int SYNC_WORDS = 8;
localparam int PULSE_MAX = 1024;
localparam int EXCUSE_MAX = 256;

string   test_name = "alone";
int      word_number = 0;
bit      pulses_on = 1'b0;
bit      resume_after_sync = 1'b0;
bit      traffic_cut = 1'b0;
int      anchor_word = 0;
int      sync_left = 0;
int      sync_origin = 0;
int      active_start [8];
int      pulse_count [8];
int      pulse_start [8][PULSE_MAX];
int      pulse_origin [8][PULSE_MAX];
realtime pulse_capture [8][PULSE_MAX];  // edge that captures the word holding s[n+8]
bit      pulse_seen [8][PULSE_MAX];
realtime excuse_from [EXCUSE_MAX];
realtime excuse_to [EXCUSE_MAX];
int      excuse_count = 0;

// The reference is the pulse itself at a quarter of its scale. With the
// short window the peak falls on lag 7, which still has both neighbours.
function automatic logic [31:0] reference_point(input int point);
  int sample = 2 + point / 4;
  int step = point % 4;
  int value = (pulse_sample(sample) * (4 - step) + pulse_sample(sample + 1) * step) / 16;
  return 32'(value) << 20;
endfunction

initial
  for (int c = 0; c < 8; c++) begin
    active_start[c] = -1000;
    pulse_count[c] = 0;
  end

always @(negedge clk_adc) begin
  logic [383:0] word;
  int first;
  int age;
  word = '0;
  for (int c = 0; c < 8; c++) begin
    first = anchor_word + CHANNEL_STEP * c;
    if (pulses_on && word_number >= first && (word_number - first) % SPACING == 0 && pulse_count[c] < PULSE_MAX) begin
      active_start[c] = word_number;
      pulse_start[c][pulse_count[c]] = word_number;
      pulse_origin[c][pulse_count[c]] = sync_origin;
      pulse_capture[c][pulse_count[c]] = $realtime + ADC_PERIOD_NS / 2.0 + 3.0 * ADC_PERIOD_NS;
      pulse_seen[c][pulse_count[c]] = 1'b0;
      pulse_count[c]++;
    end
    if (traffic_cut)
      active_start[c] = -1000;
    age = word_number - active_start[c];
    if (age < PULSE_WORDS)
      for (int position = 0; position < 4; position++)
        word[48 * c + 12 * position +: 12] = 12'(pulse_sample(4 * age + position));
  end
  adc_data = word;
  adc_sync = sync_left > 0;
  if (sync_left > 0) begin
    sync_left--;
    if (sync_left == 0) begin
      sync_origin = word_number;
      anchor_word = word_number + 1;
      pulses_on = resume_after_sync;
    end
  end
  word_number++;
end

// The last of the sync words sets coarse time 0, and the first pulse starts
// on the word after it.
task automatic request_sync();
  sync_left = SYNC_WORDS;
  resume_after_sync = 1'b1;
endtask

task automatic excuse(input realtime from, input realtime to);
  if (excuse_count < EXCUSE_MAX) begin
    excuse_from[excuse_count] = from;
    excuse_to[excuse_count] = to;
    excuse_count++;
  end else begin
    fail("too many reset windows");
  end
endtask

function automatic bit excused(input realtime capture);
  for (int i = 0; i < excuse_count; i++)
    if (capture >= excuse_from[i] && capture <= excuse_to[i])
      return 1'b1;
  return 1'b0;
endfunction

// BASELINE ACQUISITION

localparam int ACQUIRE_WORDS = 64;
localparam int ACQUIRE_MARGIN = 3;
localparam int RELOAD_WORDS = 12;     // ADC shadow reload after an ADC reset
localparam int ACQUIRE_MAX = 128;
localparam int NOT_ACQUIRING = 0;
localparam int ACQUIRING = 1;
localparam int ACQUIRE_END = 2;

logic [15:0] ctrl_value = 16'h00FF;   // CTRL of the test
logic [7:0]  enable_staged = '0;
logic [7:0]  enable_applied = '0;
logic [7:0]  enable_in_adc = '0;      // as the front ends hold it
realtime     acquire_from [ACQUIRE_MAX];
realtime     acquire_blind [ACQUIRE_MAX];
realtime     acquire_unsure [ACQUIRE_MAX];
logic [7:0]  acquire_channels [ACQUIRE_MAX];
int          acquire_count = 0;

// A crossing captured from earliest to earliest + 61 words gives no record.
// Up to latest + 67 words either outcome is right.
task automatic note_acquisition(input logic [7:0] channels, input realtime earliest, input realtime latest);
  if (channels == '0)
    return;
  if (acquire_count >= ACQUIRE_MAX) begin
    fail("too many baseline acquisitions");
    return;
  end
  acquire_from[acquire_count] = earliest;
  acquire_blind[acquire_count] = earliest + (ACQUIRE_WORDS - ACQUIRE_MARGIN) * ADC_PERIOD_NS;
  acquire_unsure[acquire_count] = latest + (ACQUIRE_WORDS + ACQUIRE_MARGIN) * ADC_PERIOD_NS;
  acquire_channels[acquire_count] = channels;
  acquire_count++;
endtask

function automatic int acquisition_state(input int channel, input realtime crossing);
  int state = NOT_ACQUIRING;
  for (int i = 0; i < acquire_count; i++)
    if (acquire_channels[i][channel] && crossing >= acquire_from[i]) begin
      if (crossing < acquire_blind[i])
        return ACQUIRING;
      if (crossing < acquire_unsure[i])
        state = ACQUIRE_END;
    end
  return state;
endfunction

// The front ends leave reset at the third clk_adc edge after rst_adc_n rises,
// and their enables return with the shadow reload within 12 words.
always @(posedge rst_adc_n) begin
  repeat (3)
    @(posedge clk_adc);
  enable_in_adc = enable_applied;
  note_acquisition(enable_in_adc, $realtime, $realtime + RELOAD_WORDS * ADC_PERIOD_NS);
end

always @(negedge hresetn) begin
  enable_staged = '0;
  enable_applied = '0;
end

task automatic write_ctrl();
  write_okay(CTRL_ADDR, 32'(ctrl_value));
  enable_staged = ctrl_value[7:0];
endtask

// A channel that the apply enables acquires from the moment the front end
// takes the setting, which lies between the write and the end of the apply.
task automatic apply_settings();
  realtime written = $realtime;
  logic [7:0] raised;
  write_okay(APPLY_ADDR, 32'h1);
  wait_apply();
  enable_applied = enable_staged;
  raised = enable_applied & ~enable_in_adc;
  enable_in_adc = enable_applied;
  note_acquisition(raised, written, $realtime);
endtask

// RANDOM POINTS

int unsigned random_state = 32'h1234_5678;

function automatic int unsigned next_random(input int unsigned range);
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state % range;
endfunction

task automatic random_wait(input int max_ps);
  #(real'(next_random(max_ps)) / 1000.0);
endtask

// SETTINGS

localparam int LEARN_CHANNEL = 6;
localparam int LEARN_CF_POS = 15;
localparam int LEARN_TARGET = 1024;

bit learning = 1'b0;

// With learning on, cf_pos 15 keeps the peak of the learned reference off
// the edge lags, and the learning channel starts at that reference.
function automatic logic [31:0] setup_point(input int channel, input int point);
  if (learning && channel == LEARN_CHANNEL)
    return learned_point(point, LEARN_CF_POS, LEARN_TARGET);
  return reference_point(point);
endfunction

task automatic program_settings();
  for (int c = 0; c < 8; c++)
    write_okay(thresh_addr(c), 32'h064);
  if (learning)
    write_okay(REF_CFG_ADDR, 32'(LEARN_CF_POS << 24 | 6 << 16 | LEARN_TARGET));
  for (int c = 0; c < 8; c++)
    for (int point = 0; point < 32; point++)
      write_okay(ref_addr(c, point), setup_point(c, point));
  write_ctrl();
  apply_settings();
endtask

task automatic expect_reference(input int channel, input int point, input string when);
  expect_read(ref_addr(channel, point), setup_point(channel, point), 32'hFFFF_FFFF, when);
endtask

// RESETS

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

realtime core_reset_start = 0.0;
realtime adc_reset_start = 0.0;

task automatic core_reset_begin();
  clear_of_edges();
  rst_core_n = 1'b0;
  core_reset_start = $realtime;
endtask

// Records taken before the reset are safe. A record that waits in a FIFO or
// in the engine is lost, and so is a trigger posted while the crossing is
// still held after the release.
task automatic core_reset_end(input realtime held_before = 0.0);
  clear_of_edges();
  rst_core_n = 1'b1;
  excuse(core_reset_start - held_before - 400.0, $realtime + 60.0);
endtask

task automatic adc_reset_begin();
  clear_of_edges();
  rst_adc_n = 1'b0;
  pulses_on = 1'b0;
  sync_left = 0;
  resume_after_sync = 1'b0;
  adc_reset_start = $realtime;
endtask

// No pulse starts between the assertion and the new sync, so the window
// ends at the release and the first pulse after the sync must give a hit.
task automatic adc_reset_end();
  clear_of_edges();
  rst_adc_n = 1'b1;
  request_sync();
  excuse(adc_reset_start - 400.0, $realtime + 8.0);
endtask

task automatic hold_ahb_reset(input int cycles);
  @(negedge hclk);
  hresetn = 1'b0;
  repeat (cycles)
    @(negedge hclk);
endtask

task automatic check_hit_port_idle(input string when);
  @(posedge clk_core);
  @(negedge clk_core);
  if (hit_valid !== 1'b0)
    fail($sformatf("hit_valid is %b %s", hit_valid, when));
endtask

// Released at a falling edge of hclk, with the first transfer placed in the
// same cycle. CTRL is written back, because the reset returned it to 0.
task automatic release_ahb_reset_with_access();
  hresetn = 1'b1;
  set_transfer(0, 1'b1, CTRL_ADDR, 32'(ctrl_value));
  set_transfer(1, 1'b0, CTRL_ADDR);
  set_transfer(2, 1'b0, FE_CFG_ADDR);
  set_transfer(3, 1'b0, ID_ADDR);
  ahb_burst(4, 1'b1);
  enable_staged = ctrl_value[7:0];
  if (burst_error[0] || !burst_done[0] || burst_cycles[0] != 1)
    fail($sformatf("write in the first cycle after hresetn: error %0d, %0d cycles", burst_error[0], burst_cycles[0]));
  if (burst_rdata[1][15:0] !== ctrl_value)
    fail($sformatf("CTRL written in the first cycle after hresetn reads 0x%08h", burst_rdata[1]));
  if (burst_rdata[2] !== 32'h0014_0004)
    fail($sformatf("FE_CFG reads 0x%08h after hresetn, not its default", burst_rdata[2]));
  if (burst_rdata[3] !== ID_VALUE)
    fail($sformatf("ID reads 0x%08h after hresetn", burst_rdata[3]));
endtask

task automatic errors_while_core_in_reset();
  wait_status(3'b001, 3'b001, 80.0, "core domain in reset");
  expect_error(1'b0, HITS_ADDR);
  expect_error(1'b0, ref_addr(2, 11));
  expect_error(1'b1, ref_addr(2, 11));
  expect_error(1'b0, drops_addr(6));
  expect_error(1'b0, folds_addr(1));
  expect_read(overflows_addr(3), 32'h0, 32'hFFFF, "core in reset,");
  expect_read(CTRL_ADDR, 32'(ctrl_value), 32'hFFFF, "core in reset,");
endtask

task automatic errors_while_adc_in_reset();
  wait_status(3'b010, 3'b010, 80.0, "ADC domain in reset");
  expect_error(1'b0, overflows_addr(0));
  expect_error(1'b0, overflows_addr(7));
  read_okay_quiet(HITS_ADDR);
  expect_reference(5, 17, "ADC in reset,");
  expect_read(thresh_addr(4), 32'h064, 32'hFFF, "ADC in reset,");
endtask

task automatic read_okay_quiet(input logic [11:0] address);
  logic [31:0] data;
  read_okay(address, data);
endtask

// After the core release is seen in STATUS, no record can be out yet and a
// counter access must be taken. HITS starts again from zero.
task automatic first_access_after_core_reset();
  logic [31:0] hits;
  wait_status(3'b001, 3'b000, 200.0, "core domain out of reset");
  check_hit_port_idle("when STATUS shows the core out of reset");
  read_okay(HITS_ADDR, hits);
  if (hits > 2)
    fail($sformatf("HITS reads %0d right after rst_core_n", hits));
  ready_mode = READY_ALWAYS;
  expect_read(drops_addr(2), 32'h0, 32'hFFFF, "after rst_core_n,");
  expect_reference(2, 11, "after rst_core_n,");
endtask

task automatic first_access_after_adc_reset();
  wait_status(3'b010, 3'b000, 200.0, "ADC domain out of reset");
  expect_read(overflows_addr(5), 32'h0, 32'hFFFF, "after rst_adc_n,");
endtask

// ALONE, IN MID-TRAFFIC

task automatic run_alone();
  logic [31:0] hits_before;
  logic [31:0] hits_after;

  stage = "hresetn alone";
  random_wait(5000);
  read_okay(HITS_ADDR, hits_before);
  hold_ahb_reset(30);
  release_ahb_reset_with_access();
  read_okay(HITS_ADDR, hits_after);
  if (hits_after < hits_before)
    fail($sformatf("HITS went back from %0d to %0d over hresetn", hits_before, hits_after));
  expect_reference(4, 20, "after hresetn,");
  apply_settings();
  #1200;

  stage = "rst_core_n alone";
  ready_mode = READY_LOW;
  #200;
  random_wait(1000);
  $display("rst_core_n asserted with hit_valid %b and hit_ready %b", hit_valid, hit_ready);
  core_reset_begin();
  errors_while_core_in_reset();
  while ($realtime - core_reset_start < 200.0)
    @(posedge clk_core);
  random_wait(1000);
  core_reset_end(200.0);
  first_access_after_core_reset();
  #1500;

  stage = "rst_adc_n alone";
  random_wait(4000);
  adc_reset_begin();
  errors_while_adc_in_reset();
  while ($realtime - adc_reset_start < 200.0)
    @(posedge clk_adc);
  random_wait(4000);
  adc_reset_end();
  first_access_after_adc_reset();
  #1500;
endtask

// MINIMUM LENGTH, ALONE AND TOGETHER

localparam realtime MINIMUM_NS = 100.0;

task automatic run_minimum();
  for (int round = 0; round < 2; round++) begin
    stage = $sformatf("round %0d, rst_core_n", round);
    random_wait(600000);
    core_reset_begin();
    #(MINIMUM_NS);
    core_reset_end();
    first_access_after_core_reset();
    #800;

    stage = $sformatf("round %0d, rst_adc_n", round);
    random_wait(600000);
    adc_reset_begin();
    #(MINIMUM_NS);
    adc_reset_end();
    first_access_after_adc_reset();
    #800;

    stage = $sformatf("round %0d, hresetn", round);
    random_wait(600000);
    hold_ahb_reset(int'(MINIMUM_NS / AHB_PERIOD_NS));
    release_ahb_reset_with_access();
    apply_settings();
    #800;

    // Traffic stops at a random point, part way through a pulse, and the
    // three resets start together at a falling edge of hclk.
    stage = $sformatf("round %0d, all resets", round);
    random_wait(600000);
    @(negedge hclk);
    traffic_cut = 1'b1;
    pulses_on = 1'b0;
    sync_left = 0;
    resume_after_sync = 1'b0;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    hresetn = 1'b0;
    core_reset_start = $realtime;
    repeat (int'(MINIMUM_NS / AHB_PERIOD_NS))
      @(negedge hclk);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    excuse(core_reset_start - 400.0, $realtime + 60.0);
    traffic_cut = 1'b0;
    release_ahb_reset_with_access();
    wait_status(3'b011, 3'b000, 200.0, "core and ADC domains out of reset");
    check_hit_port_idle("after all resets");
    expect_read(HITS_ADDR, 32'h0, 32'hFFFF_FFFF, "after all resets,");
    apply_settings();
    request_sync();
    #1200;
  end
endtask

// A RESET IN EACH CYCLE OF A CROSSING

task automatic run_sweep();
  logic [11:0] address;
  logic [31:0] hits_seen = '0;
  int channel;
  int point;

  stage = "core reset sweep";
  for (int offset = 0; offset < 40; offset++) begin
    channel = offset % 8;
    point = (5 * offset) % 32;
    address = offset % 2 == 0 ? HITS_ADDR : ref_addr(channel, point);
    set_transfer(0, 1'b0, address);
    @(negedge hclk);
    fork
      ahb_burst(1, 1'b1);
      begin
        #(AHB_PERIOD_NS / 2.0 + real'(offset));
        core_reset_begin();
        #(MINIMUM_NS);
        core_reset_end();
      end
    join
    if (!burst_done[0])
      fail($sformatf("read of 0x%03h cut by rst_core_n at offset %0d did not end", address, offset));
    else if (!burst_error[0] && address != HITS_ADDR && burst_rdata[0] !== reference_point(point))
      fail($sformatf("read of reference %0d.%0d cut by rst_core_n at offset %0d: OKAY with 0x%08h",
                     channel, point, offset, burst_rdata[0]));
    wait_status(3'b001, 3'b000, 200.0, "core domain out of reset");
    expect_read(drops_addr(channel), 32'h0, 32'hFFFF, $sformatf("after a core reset at offset %0d,", offset));
    expect_reference((channel + 3) % 8, (point + 7) % 32, $sformatf("after a core reset at offset %0d,", offset));
    read_okay_quiet(HITS_ADDR);
    #(real'(next_random(100000)) / 1000.0);
  end
  #1000;

  stage = "ADC reset sweep";
  for (int offset = 0; offset < 40; offset++) begin
    channel = offset % 8;
    address = overflows_addr(channel);
    set_transfer(0, 1'b0, address);
    @(negedge hclk);
    fork
      ahb_burst(1, 1'b1);
      begin
        #(AHB_PERIOD_NS / 2.0 + real'(offset));
        adc_reset_begin();
        #(MINIMUM_NS);
        adc_reset_end();
      end
    join
    if (!burst_done[0])
      fail($sformatf("read of 0x%03h cut by rst_adc_n at offset %0d did not end", address, offset));
    else if (!burst_error[0] && burst_rdata[0][15:0] !== 16'h0)
      fail($sformatf("OVERFLOWS read cut by rst_adc_n at offset %0d: OKAY with 0x%08h", offset, burst_rdata[0]));
    wait_status(3'b010, 3'b000, 200.0, "ADC domain out of reset");
    expect_read(overflows_addr((channel + 5) % 8), 32'h0, 32'hFFFF, $sformatf("after an ADC reset at offset %0d,", offset));
    expect_reference(channel, offset % 32, $sformatf("after an ADC reset at offset %0d,", offset));
    #(real'(next_random(100000)) / 1000.0);
  end
  #1000;

  // The read after the release must not pick up data of the abandoned one.
  stage = "hresetn sweep";
  read_okay(HITS_ADDR, hits_seen);
  for (int offset = 0; offset < 12; offset++) begin
    channel = offset % 8;
    point = (11 * offset) % 32;
    address = offset % 2 == 0 ? HITS_ADDR : ref_addr(channel, point);
    set_transfer(0, 1'b0, address);
    @(negedge hclk);
    fork
      ahb_burst(1, 1'b1);
      begin
        repeat (offset)
          @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    repeat (int'(MINIMUM_NS / AHB_PERIOD_NS))
      @(negedge hclk);
    hresetn = 1'b1;
    set_transfer(0, 1'b0, drops_addr(channel));
    set_transfer(1, 1'b0, ref_addr((channel + 1) % 8, (point + 1) % 32));
    set_transfer(2, 1'b0, HITS_ADDR);
    set_transfer(3, 1'b0, folds_addr(channel));
    ahb_burst(4, 1'b1);
    if (burst_error[0] || burst_rdata[0][15:0] !== 16'h0)
      fail($sformatf("DROPS read after hresetn at offset %0d: error %0d, 0x%08h", offset, burst_error[0], burst_rdata[0]));
    if (burst_error[1] || burst_rdata[1] !== reference_point((point + 1) % 32))
      fail($sformatf("reference read after hresetn at offset %0d: error %0d, 0x%08h", offset, burst_error[1], burst_rdata[1]));
    if (burst_error[2] || burst_rdata[2] < hits_seen)
      fail($sformatf("HITS read after hresetn at offset %0d: error %0d, %0d after %0d",
                     offset, burst_error[2], burst_rdata[2], hits_seen));
    if (burst_error[3] || burst_rdata[3][15:0] !== 16'h0)
      fail($sformatf("FOLDS read after hresetn at offset %0d: error %0d, 0x%08h", offset, burst_error[3], burst_rdata[3]));
    hits_seen = burst_rdata[2];
    #(real'(next_random(60000)) / 1000.0);
  end
  write_ctrl();
  apply_settings();
  #1500;
endtask

// RESETS DURING A WRITE-BACK

localparam int WRITEBACK_OFFSETS = 48;
localparam int WRITEBACK_LEAD_CYCLES = 16;

// From the capture of s[n+8] to the offer of the hit, on the next pulse of
// the learning channel.
task automatic learning_hit_latency(output realtime latency);
  int pulse = pulse_count[LEARN_CHANNEL];
  int first;
  latency = 0.0;
  while (pulse_count[LEARN_CHANNEL] == pulse)
    @(negedge clk_adc);
  first = hit_count;
  repeat (1000) begin
    @(negedge clk_core);
    for (int i = first; i < hit_count && i < HIT_MAX; i++)
      if (hit_channel(hit_log[i]) == LEARN_CHANNEL) begin
        latency = hit_offered[i] - pulse_capture[LEARN_CHANNEL][pulse];
        return;
      end
  end
  fail("no hit of the learning channel within 1000 core cycles");
endtask

// The resets step one core cycle at a time against the event, from 16
// cycles before its hit is offered to 31 after. That span holds the 16
// writes of the write-back with room on both sides, so that some reset cuts
// it at every word.
task automatic run_writeback();
  realtime latency;
  realtime target;
  int pulse;

  stage = "write-back calibration";
  learning_hit_latency(latency);
  $display("learning channel %0d: hit offered %0.1f ns after the capture of s[n+8]", LEARN_CHANNEL, latency);
  #1000;
  for (int point = 0; point < 32; point++)
    expect_reference(LEARN_CHANNEL, point, "after folds with no reset,");

  stage = "resets during write-backs";
  for (int offset = 0; offset < WRITEBACK_OFFSETS; offset++) begin
    pulse = pulse_count[LEARN_CHANNEL];
    while (pulse_count[LEARN_CHANNEL] == pulse)
      @(negedge clk_adc);
    target = pulse_capture[LEARN_CHANNEL][pulse] + latency + real'(offset - WRITEBACK_LEAD_CYCLES) * core_period_ns;
    if (target > $realtime)
      #(target - $realtime);
    core_reset_begin();
    #(MINIMUM_NS);
    core_reset_end();
    wait_status(3'b001, 3'b000, 200.0, "core domain out of reset");
  end
  #2000;

  // Every point of the learning channel is either old or new, and both are
  // the learned point, so it must read unchanged as well.
  stage = "references after the resets";
  for (int c = 0; c < 8; c++)
    for (int point = 0; point < 32; point++)
      expect_reference(c, point, $sformatf("after resets during write-backs of channel %0d,", LEARN_CHANNEL));
endtask

// FINAL CHECKS

task automatic check_pulses();
  logic [63:0] hit;
  logic [63:0] signature [8];
  bit have_signature [8];
  logic [15:0] coarse;
  int next_pulse [8];
  int channel;
  int found;
  int lost = 0;
  int excused_lost = 0;
  int acquiring = 0;
  int state;
  realtime crossing;

  // Each channel keeps the shape of its own first hit, because the learning
  // channel correlates against another reference.
  for (int c = 0; c < 8; c++) begin
    next_pulse[c] = 0;
    have_signature[c] = 1'b0;
  end
  for (int i = 0; i < hit_count && i < HIT_MAX; i++) begin
    hit = hit_log[i];
    channel = hit_channel(hit);
    coarse = window_coarse(hit);
    if (!have_signature[channel]) begin
      signature[channel] = hit_shape(hit);
      have_signature[channel] = 1'b1;
      $display("first hit of channel %0d %h: amplitude %0d, lag %0d", channel, hit, $signed(hit[37:26]), hit[57:54]);
    end else if (hit_shape(hit) !== signature[channel]) begin
      fail($sformatf("hit %h of channel %0d differs from the first hit of its channel", hit, channel));
    end
    found = -1;
    for (int j = next_pulse[channel]; j < pulse_count[channel]; j++)
      if (16'(pulse_start[channel][j] - pulse_origin[channel][j]) == coarse) begin
        found = j;
        break;
      end
    if (found < 0) begin
      fail($sformatf("hit %h matches no later pulse of channel %0d", hit, channel));
    end else begin
      pulse_seen[channel][found] = 1'b1;
      next_pulse[channel] = found + 1;
    end
  end

  // The crossing sits in the pulse's second word, two words before s[n+8].
  for (int c = 0; c < 8; c++)
    for (int j = 0; j < pulse_count[c]; j++) begin
      crossing = pulse_capture[c][j] - 2.0 * ADC_PERIOD_NS;
      state = acquisition_state(c, crossing);
      if (state == ACQUIRING) begin
        acquiring++;
        if (pulse_seen[c][j])
          fail($sformatf("pulse of channel %0d at word %0d (crossing captured %0.1f ns) gave a hit during baseline acquisition",
                         c, pulse_start[c][j], crossing));
      end else if (state == NOT_ACQUIRING && !pulse_seen[c][j]) begin
        if (excused(pulse_capture[c][j])) begin
          excused_lost++;
        end else begin
          lost++;
          if (lost <= 24)
            fail($sformatf("pulse of channel %0d at word %0d (coarse time %0d, captured %0.1f ns) gave no hit",
                           c, pulse_start[c][j], pulse_start[c][j] - pulse_origin[c][j], pulse_capture[c][j]));
        end
      end
    end
  $display("%0d hits, %0d pulses lost inside reset windows, %0d outside, %0d crossed during baseline acquisition",
           hit_count, excused_lost, lost, acquiring);
  if (lost > 24)
    fail($sformatf("%0d pulses lost outside reset windows", lost));
endtask

// FOLDS counts from the last core release, and only on a learning channel.
task automatic check_counters();
  logic [31:0] hits;
  int accepted [8];
  for (int c = 0; c < 8; c++)
    accepted[c] = 0;
  for (int i = hits_before_core_release; i < hit_count && i < HIT_MAX; i++)
    if (hit_log[i][61])
      accepted[hit_channel(hit_log[i])]++;
  read_okay(HITS_ADDR, hits);
  if (hits != 32'(hit_count - hits_before_core_release))
    fail($sformatf("HITS reads %0d, %0d records were taken since rst_core_n", hits, hit_count - hits_before_core_release));
  for (int c = 0; c < 8; c++) begin
    expect_read(drops_addr(c), 32'h0, 32'hFFFF, "at the end,");
    expect_read(overflows_addr(c), 32'h0, 32'hFFFF, "at the end,");
    expect_read(folds_addr(c), ctrl_value[8 + c] ? 32'(accepted[c]) : 32'h0, 32'hFFFF, "at the end,");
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
  if (test_name == "writeback") begin
    learning = 1'b1;
    ctrl_value = 16'(1 << (8 + LEARN_CHANNEL)) | 16'h00FF;
  end

  stage = "reset";
  power_up_reset();
  stage = "setup";
  program_settings();
  request_sync();
  #2000;

  if (test_name == "alone")
    run_alone();
  else if (test_name == "writeback")
    run_writeback();
  else if (test_name == "minimum")
    run_minimum();
  else if (test_name == "sweep")
    run_sweep();
  else
    fail($sformatf("no test %s", test_name));

  stage = "drain";
  pulses_on = 1'b0;
  last_hit_cycle = core_cycles;
  while (core_cycles - last_hit_cycle < 1500)
    @(posedge clk_core);
  stage = "checks";
  check_pulses();
  check_counters();
  finish_bench();
end

endmodule
