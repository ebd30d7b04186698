`timescale 1ns / 1ps

module parkes_ctu_hreset_split_tb;

import ctu_pkg::*;

// RUN CHOICES

string test_case = "apply";      // +case=apply or +case=reference
int    edge_offset = 0;          // +edge=, split edge after the commit or launch edge
int    seed = 1;                 // +seed=, mask, settings and idle cycles
int    late_copies = 0;          // +late=1, the other domains' copies of hrst_q resolve a cycle late

int unsigned random_state = 32'h9E37_79B9;

function automatic int unsigned next_random();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

// CLOCKS
// The phases keep every core and ADC edge at least 0.34 ns clear of an hclk
// edge, so the mix lands before the other domains sample the hclk flops.
localparam real CORE_PERIOD_NS = 1.0;
localparam real ADC_PERIOD_NS = 4.0;
localparam real AHB_PERIOD_NS = 5.0;
localparam real SPLIT_NS = 0.2;  // hresetn falls this long before the split edge in A, after it in B

logic    clk_core = 1'b0;
logic    clk_adc = 1'b0;
logic    hclk = 1'b0;
bit      world_b_on = 1'b1;
longint  hclk_edges = 0;
realtime last_hclk_rise = 0.0;

initial begin
  #0.13;
  forever begin
    clk_core = 1'b1;
    #(CORE_PERIOD_NS / 2.0);
    clk_core = 1'b0;
    #(CORE_PERIOD_NS / 2.0);
  end
end

initial begin
  #0.71;
  forever begin
    clk_adc = 1'b1;
    #(ADC_PERIOD_NS / 2.0);
    clk_adc = 1'b0;
    #(ADC_PERIOD_NS / 2.0);
  end
end

// The edge count moves ahead of the clock, so that a process woken by the
// edge reads its own number.
initial begin
  #1.37;
  forever begin
    hclk_edges++;
    last_hclk_rise = $realtime;
    hclk = 1'b1;
    #(AHB_PERIOD_NS / 2.0);
    hclk = 1'b0;
    #(AHB_PERIOD_NS / 2.0);
  end
end

// TWO WORLDS
// Both instances see the same clocks and inputs but for hresetn. World B's
// clocks stop once the split has taken its register values.
logic         rst_core_n = 1'b0;
logic         rst_adc_n = 1'b0;
logic         hresetn_a = 1'b0;
logic         hresetn_b = 1'b0;
logic         hsel = 1'b0;
logic [11:0]  haddr = '0;
logic [1:0]   htrans = 2'b00;
logic         hwrite = 1'b0;
logic [2:0]   hsize = 3'd2;
logic [31:0]  hwdata = '0;
logic [383:0] adc_data = '0;

wire          clk_core_a = clk_core;
wire          clk_adc_a = clk_adc;
wire          hclk_a = hclk;
wire          clk_core_b = clk_core & world_b_on;
wire          clk_adc_b = clk_adc & world_b_on;
wire          hclk_b = hclk & world_b_on;

wire          hreadyout_a;
wire          hresp_a;
wire [31:0]   hrdata_a;
wire [63:0]   hit_data_a;
wire          hit_valid_a;
wire [15:0]   scan_out_a;
wire          hreadyout_b;
wire          hresp_b;
wire [31:0]   hrdata_b;
wire [63:0]   hit_data_b;
wire          hit_valid_b;
wire [15:0]   scan_out_b;

parkes_ctu dut_a (
  .clk_adc    (clk_adc_a),
  .rst_adc_n  (rst_adc_n),
  .adc_data   (adc_data),
  .adc_sync   (1'b0),
  .hit_data   (hit_data_a),
  .hit_valid  (hit_valid_a),
  .hit_ready  (1'b1),
  .hclk       (hclk_a),
  .hresetn    (hresetn_a),
  .hsel       (hsel),
  .haddr      (haddr),
  .htrans     (htrans),
  .hwrite     (hwrite),
  .hsize      (hsize),
  .hwdata     (hwdata),
  .hready     (hreadyout_a),
  .hreadyout  (hreadyout_a),
  .hresp      (hresp_a),
  .hrdata     (hrdata_a),
  .clk_core   (clk_core_a),
  .rst_core_n (rst_core_n),
  .scan_en    (1'b0),
  .test_mode  (1'b0),
  .scan_in    (16'h0000),
  .scan_out   (scan_out_a)
);

parkes_ctu dut_b (
  .clk_adc    (clk_adc_b),
  .rst_adc_n  (rst_adc_n),
  .adc_data   (adc_data),
  .adc_sync   (1'b0),
  .hit_data   (hit_data_b),
  .hit_valid  (hit_valid_b),
  .hit_ready  (1'b1),
  .hclk       (hclk_b),
  .hresetn    (hresetn_b),
  .hsel       (hsel),
  .haddr      (haddr),
  .htrans     (htrans),
  .hwrite     (hwrite),
  .hsize      (hsize),
  .hwdata     (hwdata),
  .hready     (hreadyout_b),
  .hreadyout  (hreadyout_b),
  .hresp      (hresp_b),
  .hrdata     (hrdata_b),
  .clk_core   (clk_core_b),
  .rst_core_n (rst_core_n),
  .scan_en    (1'b0),
  .test_mode  (1'b0),
  .scan_in    (16'h0000),
  .scan_out   (scan_out_b)
);

// VERDICT

int    error_count = 0;
string stage = "start";

task automatic fail(input string message);
  error_count++;
  if (error_count <= 40)
    $display("ERROR at %0.3f ns: %s", $realtime, message);
endtask

task automatic finish_bench();
  if (error_count == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL with %0d errors", error_count);
  $finish;
endtask

initial begin
  #60000;
  fail($sformatf("watchdog, the run has not ended by 60 us (at %s)", stage));
  finish_bench();
end

// LOCK STEP
bit split_done = 1'b0;
bit split_over = 1'b0;

always @(negedge hclk)
  if (!split_done && {hreadyout_a, hresp_a, hrdata_a, hit_valid_a} !== {hreadyout_b, hresp_b, hrdata_b, hit_valid_b})
    fail("worlds A and B differ before the split");

// REGISTER MIX
// Right after the split edge every hclk flop of world A takes, bit by bit,
// its own value or that of world B, as a reset that arrives at each flop
// through its own path would leave them. The value is forced and released
// at once, so the flop keeps it until its next write.
logic [255:0] value_a;
logic [255:0] value_b;
logic [255:0] mixed;
int           mix_registers = 0;
int           mix_differ = 0;
int           mix_taken = 0;

function automatic void choose_bits(input string name, input int width);
  logic [255:0] mask;
  logic [255:0] used;
  logic [255:0] differ;
  for (int word = 0; word < 8; word++)
    mask[32 * word +: 32] = next_random();
  used = width >= 256 ? '1 : (256'(1) << width) - 1;
  mask &= used;
  differ = (value_a ^ value_b) & used;
  mixed = (value_a & ~mask) | (value_b & mask);
  mix_registers++;
  if (differ !== '0) begin
    mix_differ += $countones(differ);
    mix_taken += $countones(differ & mask);
    $display("- mix %s: %0d of %0d bits differ, %0d from world B", name, $countones(differ), width,
             $countones(differ & mask));
  end
endfunction

`define HCLK_REGISTER(path) \
  value_a = 256'(dut_a.path); \
  value_b = 256'(dut_b.path); \
  choose_bits(`"path`", $bits(dut_a.path)); \
  force dut_a.path = mixed; \
  release dut_a.path;

`define HCLK_ENUM_REGISTER(path) \
  value_a = 256'(dut_a.path); \
  value_b = 256'(dut_b.path); \
  choose_bits(`"path`", $bits(dut_a.path)); \
  force dut_a.path = type(dut_a.path)'(mixed); \
  release dut_a.path;

task automatic mix_registers_of_worlds();
`include "hclk_registers.svh"
endtask

// LATE RESET COPIES
// The copies of hrst_q in the core and ADC domains see it change at the
// split edge, as the crossings from the mixed flops do. With +late=1 the
// first stage of each copy keeps its old value at its first edge, as a
// synchronizer that resolves a cycle late, so that the other domain can see
// a crossing before it sees the reset.
logic core_copy_earlier;

task automatic hold_first_stage_core();
  core_copy_earlier = dut_a.u_reset_gen.u_hrst_in_core.sync_meta;
  @(posedge clk_core);
  #0.001;
  if (dut_a.u_reset_gen.u_hrst_in_core.sync_meta !== core_copy_earlier) begin
    force dut_a.u_reset_gen.u_hrst_in_core.sync_meta = core_copy_earlier;
    release dut_a.u_reset_gen.u_hrst_in_core.sync_meta;
    $display("core copy of hrst_q held back one clk_core cycle at %0.3f ns", $realtime);
  end
endtask

logic adc_copy_earlier;

task automatic hold_first_stage_adc();
  adc_copy_earlier = dut_a.u_reset_gen.u_hrst_in_adc.sync_meta;
  @(posedge clk_adc);
  #0.001;
  if (dut_a.u_reset_gen.u_hrst_in_adc.sync_meta !== adc_copy_earlier) begin
    force dut_a.u_reset_gen.u_hrst_in_adc.sync_meta = adc_copy_earlier;
    release dut_a.u_reset_gen.u_hrst_in_adc.sync_meta;
    $display("ADC copy of hrst_q held back one clk_adc cycle at %0.3f ns", $realtime);
  end
endtask

// The split edge is counted from the falling edge at which the access's
// address phase goes out. World A's hresetn is held for the minimum of 20
// hclk cycles and released at a falling edge.
task automatic split_worlds(input longint split_edge);
  realtime fall;
  while (hclk_edges < split_edge - 1)
    @(posedge hclk);
  fall = last_hclk_rise + AHB_PERIOD_NS - SPLIT_NS;
  #(fall - $realtime);
  hresetn_a = 1'b0;
  @(posedge hclk);
  if (hclk_edges != split_edge)
    fail($sformatf("bench: split at hclk edge %0d, planned %0d", hclk_edges, split_edge));
  #0.001;
  split_done = 1'b1;
  mix_registers_of_worlds();
  $display("split at hclk edge %0d (%0.3f ns): %0d registers mixed, %0d bits differ between the worlds, %0d from world B",
           split_edge, last_hclk_rise, mix_registers, mix_differ, mix_taken);
  if (late_copies)
    fork
      hold_first_stage_core();
      hold_first_stage_adc();
    join_none
  #(SPLIT_NS - 0.001);
  hresetn_b = 1'b0;
  world_b_on = 1'b0;
  repeat (20) @(posedge hclk);
  @(negedge hclk);
  hresetn_a = 1'b1;
  split_over = 1'b1;
endtask

// BUS MASTER
// One transfer at a time, driven at the falling edge of hclk, with world A's
// outputs sampled there. The caller is at a falling edge with the bus idle.
localparam logic [11:0] CTRL_ADDR    = 12'h004;
localparam logic [11:0] APPLY_ADDR   = 12'h008;
localparam logic [11:0] STATUS_ADDR  = 12'h00C;
localparam logic [11:0] FE_CFG_ADDR  = 12'h010;
localparam logic [11:0] RISE_ADDR    = 12'h014;
localparam logic [11:0] AMP_CUT_ADDR = 12'h018;
localparam logic [11:0] REF_CFG_ADDR = 12'h01C;
localparam int          HANG_CYCLES = 400;

function automatic logic [11:0] tap_addr(input int tap);
  return 12'h080 + 12'(4 * tap);
endfunction

function automatic logic [11:0] thresh_addr(input int channel);
  return 12'h100 + 12'(16 * channel);
endfunction

function automatic logic [11:0] ref_addr(input int channel, input int point);
  return 12'h400 + 12'(4 * (32 * channel + point));
endfunction

task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit abandoned);
  int cycles = 0;
  read_data = '0;
  error = 1'b0;
  abandoned = 1'b0;
  if (hreadyout_a !== 1'b1)
    fail($sformatf("bench: bus not idle for the access to 0x%03h", address));
  hsel = 1'b1;
  htrans = 2'b10;
  haddr = address;
  hwrite = write;
  hsize = 3'd2;
  @(negedge hclk);
  hsel = 1'b0;
  htrans = 2'b00;
  hwdata = write ? data : next_random();
  while (hresetn_a && hreadyout_a !== 1'b1 && cycles < HANG_CYCLES) begin
    cycles++;
    @(negedge hclk);
  end
  if (!hresetn_a) begin
    abandoned = 1'b1;
  end else if (cycles >= HANG_CYCLES) begin
    fail($sformatf("access to 0x%03h hangs after %0d hclk cycles", address, cycles));
    error = 1'b1;
  end else begin
    read_data = hrdata_a;
    error = hresp_a;
    @(negedge hclk);
  end
endtask

task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] unused;
  bit error;
  bit abandoned;
  bus_transfer(1'b1, address, data, unused, error, abandoned);
  if (error || abandoned)
    fail($sformatf("write of 0x%08h to 0x%03h got %s", data, address, error ? "ERROR" : "no answer"));
endtask

task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
  bit error;
  bit abandoned;
  bus_transfer(1'b0, address, '0, data, error, abandoned);
  if (error || abandoned)
    fail($sformatf("read of 0x%03h got %s", address, error ? "ERROR" : "no answer"));
endtask

task automatic wait_status(input logic [2:0] mask, input string what);
  logic [31:0] data;
  for (int poll = 0; poll < 100; poll++) begin
    read_okay(STATUS_ADDR, data);
    if ((data[2:0] & mask) == 3'b000)
      return;
  end
  fail($sformatf("STATUS 0x%08h: %s not seen in 100 reads", data, what));
endtask

task automatic idle_cycles(input int count);
  repeat (count) @(negedge hclk);
endtask

// RESETS
// Each reset is held for its minimum of 100 ns.
task automatic power_up();
  stage = "power-up reset";
  #100;
  @(negedge hclk);
  rst_adc_n = 1'b1;
  rst_core_n = 1'b1;
  hresetn_a = 1'b1;
  hresetn_b = 1'b1;
  wait_status(3'b011, "core and ADC domains out of reset");
endtask

task automatic domain_reset(input bit core);
  @(negedge hclk);
  if (core)
    rst_core_n = 1'b0;
  else
    rst_adc_n = 1'b0;
  #100;
  rst_core_n = 1'b1;
  rst_adc_n = 1'b1;
  @(negedge hclk);
  wait_status(3'b111, "both domains out of reset and the reload taken");
  idle_cycles(40);
endtask

// APPLY CASE
// Every field of the second set is the complement of the first, so that
// any mix of the two shows in every register.
localparam int FIRST = 0;
localparam int SECOND = 1;

string       set_names [2] = '{"first", "second"};
logic [7:0]  set_enable [2];
logic [7:0]  set_learn [2];
logic [3:0]  set_base_shift [2];
logic [11:0] set_pre_margin [2];
logic [11:0] set_rise [2];
logic [11:0] set_amp_min [2];
logic [11:0] set_amp_max [2];
logic [10:0] set_target [2];
logic [3:0]  set_weight [2];
logic [5:0]  set_cf_pos [2];
logic [9:0]  set_tap [2][16];
logic [11:0] set_threshold [2][NUM_CH];

task automatic draw_sets();
  set_enable[FIRST] = 8'(next_random());
  set_learn[FIRST] = 8'(next_random());
  set_base_shift[FIRST] = 4'(next_random());
  set_pre_margin[FIRST] = 12'(next_random());
  set_rise[FIRST] = 12'(next_random());
  set_amp_min[FIRST] = 12'(next_random());
  set_amp_max[FIRST] = 12'(next_random());
  set_target[FIRST] = 11'(next_random());
  set_weight[FIRST] = 4'(next_random());
  set_cf_pos[FIRST] = 6'(next_random());
  for (int tap = 0; tap < 16; tap++)
    set_tap[FIRST][tap] = 10'(next_random());
  for (int c = 0; c < NUM_CH; c++)
    set_threshold[FIRST][c] = 12'(next_random());

  set_enable[SECOND] = ~set_enable[FIRST];
  set_learn[SECOND] = ~set_learn[FIRST];
  set_base_shift[SECOND] = ~set_base_shift[FIRST];
  set_pre_margin[SECOND] = ~set_pre_margin[FIRST];
  set_rise[SECOND] = ~set_rise[FIRST];
  set_amp_min[SECOND] = ~set_amp_min[FIRST];
  set_amp_max[SECOND] = ~set_amp_max[FIRST];
  set_target[SECOND] = ~set_target[FIRST];
  set_weight[SECOND] = ~set_weight[FIRST];
  set_cf_pos[SECOND] = ~set_cf_pos[FIRST];
  for (int tap = 0; tap < 16; tap++)
    set_tap[SECOND][tap] = ~set_tap[FIRST][tap];
  for (int c = 0; c < NUM_CH; c++)
    set_threshold[SECOND][c] = ~set_threshold[FIRST][c];
endtask

task automatic stage_set(input int set);
  write_okay(CTRL_ADDR, {16'h0000, set_learn[set], set_enable[set]});
  write_okay(FE_CFG_ADDR, {4'h0, set_pre_margin[set], 12'h000, set_base_shift[set]});
  write_okay(RISE_ADDR, {20'h00000, set_rise[set]});
  write_okay(AMP_CUT_ADDR, {4'h0, set_amp_max[set], 4'h0, set_amp_min[set]});
  write_okay(REF_CFG_ADDR, {2'b00, set_cf_pos[set], 4'h0, set_weight[set], 5'h00, set_target[set]});
  for (int tap = 0; tap < 16; tap++)
    write_okay(tap_addr(tap), {22'h000000, set_tap[set][tap]});
  for (int c = 0; c < NUM_CH; c++)
    write_okay(thresh_addr(c), {20'h00000, set_threshold[set][c]});
endtask

function automatic logic [CORE_APPLIED_W-1:0] core_setting(input int set);
  logic [CORE_CFG_W-1:0] cfg = '0;
  logic [TAPS_W-1:0]     taps;
  cfg[CFG_AMP_MIN_LSB +: 12] = set_amp_min[set];
  cfg[CFG_AMP_MAX_LSB +: 12] = set_amp_max[set];
  cfg[CFG_TARGET_LSB +: 11] = set_target[set];
  cfg[CFG_WSHIFT_LSB +: 4] = set_weight[set];
  cfg[CFG_CF_POS_LSB +: 6] = set_cf_pos[set];
  cfg[CFG_LEARN_EN_LSB +: 8] = set_learn[set];
  for (int tap = 0; tap < 16; tap++)
    taps[TAP_W * tap +: TAP_W] = set_tap[set][tap];
  return {taps, cfg, set_enable[set]};
endfunction

function automatic logic [ADC_APPLIED_W-1:0] adc_setting(input int set);
  logic [NUM_CH*12-1:0] thresholds;
  for (int c = 0; c < NUM_CH; c++)
    thresholds[12 * c +: 12] = set_threshold[set][c];
  return {set_rise[set], set_pre_margin[set], set_base_shift[set], thresholds, set_enable[set]};
endfunction

function automatic int core_set_of(input logic [CORE_APPLIED_W-1:0] value);
  for (int set = FIRST; set <= SECOND; set++)
    if (value === core_setting(set))
      return set;
  return -1;
endfunction

function automatic int adc_set_of(input logic [ADC_APPLIED_W-1:0] value);
  for (int set = FIRST; set <= SECOND; set++)
    if (value === adc_setting(set))
      return set;
  return -1;
endfunction

function automatic string set_label(input int set);
  return set < 0 ? "a mix" : set_names[set];
endfunction

// The applied registers must hold one apply whole, and both domains'
// shadows must equal them.
task automatic check_settings(input string when);
  logic [CORE_APPLIED_W-1:0] core_applied;
  logic [ADC_APPLIED_W-1:0]  adc_applied;
  logic [CORE_APPLIED_W-1:0] core_active;
  logic [ADC_APPLIED_W-1:0]  adc_active;
  int applied_set;
  core_applied = dut_a.u_control.u_regfile.core_applied_hold;
  adc_applied = dut_a.u_control.u_regfile.adc_applied_hold;
  core_active = {dut_a.u_control.u_settings_core.pending_xcap, dut_a.u_control.u_settings_core.enable_xcap};
  adc_active = dut_a.u_control.u_settings_adc.adc_settings_xcap;
  applied_set = core_set_of(core_applied);
  $display("%s: applied registers hold %s (core part) and %s (ADC part), core domain runs %s, ADC domain %s",
           when, set_label(applied_set), set_label(adc_set_of(adc_applied)), set_label(core_set_of(core_active)),
           set_label(adc_set_of(adc_active)));
  if (applied_set < 0 || adc_set_of(adc_applied) != applied_set)
    fail($sformatf("%s: the applied registers do not hold one apply whole", when));
  if (core_active !== core_applied)
    fail($sformatf("%s: the core domain runs %s, not the applied registers", when, set_label(core_set_of(core_active))));
  if (adc_active !== adc_applied)
    fail($sformatf("%s: the ADC domain runs %s, not the applied registers", when, set_label(adc_set_of(adc_active))));
endtask

task automatic apply_case(input int idle);
  logic [31:0] data;
  logic [31:0] unused;
  bit error;
  bit abandoned;
  longint split_edge;

  draw_sets();
  power_up();

  stage = "first apply";
  stage_set(FIRST);
  write_okay(APPLY_ADDR, 32'h1);
  wait_status(3'b100, "first apply complete");
  idle_cycles(40);
  check_settings("first apply");

  stage = "split apply";
  stage_set(SECOND);
  idle_cycles(idle);
  split_edge = hclk_edges + 2 + edge_offset;
  $display("APPLY write with its data phase ending at hclk edge %0d, split at edge %0d", split_edge - edge_offset,
           split_edge);
  fork
    split_worlds(split_edge);
  join_none
  bus_transfer(1'b1, APPLY_ADDR, 32'h1, unused, error, abandoned);
  wait (split_over);

  stage = "after hresetn";
  idle_cycles(40);
  read_okay(APPLY_ADDR, data);
  if (data[0] !== 1'b0)
    fail("APPLY reads 1 after hresetn has settled");
  check_settings("after hresetn");

  stage = "core reset";
  domain_reset(1'b1);
  check_settings("after rst_core_n");

  stage = "ADC reset";
  domain_reset(1'b0);
  check_settings("after rst_adc_n");
endtask

// REFERENCE CASE
// Channel 5 point 27 (word 0x1BB) has six address bits set, so a mix with
// the cleared hold register can address other channels and points.
localparam int WRITE_CHANNEL = 5;
localparam int WRITE_POINT = 27;
localparam int READ_CHANNEL = 2;

logic [63:0] memory_before [128];
logic [63:0] memory_after [128];

// Point k of channel c has bits 31:20 at T[12k +: 12] of the channel's first
// 6 words and bits 19:0 at L[20k +: 20] of the other 10.
function automatic logic [31:0] memory_point(input logic [63:0] words [128], input int channel, input int point);
  logic [383:0] tops;
  logic [639:0] lows;
  for (int word = 0; word < 6; word++)
    tops[64 * word +: 64] = words[16 * channel + word];
  for (int word = 0; word < 10; word++)
    lows[64 * word +: 64] = words[16 * channel + 6 + word];
  return {tops[12 * point +: 12], lows[20 * point +: 20]};
endfunction

task automatic take_memory(output logic [63:0] words [128]);
  for (int word = 0; word < 128; word++)
    words[word] = dut_a.u_reference.u_mem.mem[word];
endtask

task automatic reference_case(input int idle);
  logic [31:0] data;
  logic [31:0] unused;
  logic [31:0] prior;
  logic [31:0] later;
  logic [31:0] now;
  bit error;
  bit abandoned;
  int changed = 0;
  longint split_edge;

  // Same contents in both worlds
  for (int word = 0; word < 128; word++) begin
    prior = next_random();
    later = next_random();
    dut_a.u_reference.u_mem.mem[word] = {prior, later};
    dut_b.u_reference.u_mem.mem[word] = {prior, later};
  end
  power_up();

  // A read first leaves the request toggle at 1. The launch and the reset
  // both take it back to 0, so the core sees a request whatever the mix.
  // The read also checks the point layout against the memory.
  stage = "reference read";
  take_memory(memory_before);
  read_okay(ref_addr(READ_CHANNEL, WRITE_POINT), data);
  if (data !== memory_point(memory_before, READ_CHANNEL, WRITE_POINT))
    fail($sformatf("bench: point %0d of channel %0d reads 0x%08h, the memory holds 0x%08h", WRITE_POINT,
                   READ_CHANNEL, data, memory_point(memory_before, READ_CHANNEL, WRITE_POINT)));

  stage = "split reference write";
  idle_cycles(idle);
  take_memory(memory_before);
  prior = memory_point(memory_before, WRITE_CHANNEL, WRITE_POINT);
  later = ~prior;
  split_edge = hclk_edges + 2 + edge_offset;
  $display("reference write of 0x%08h over 0x%08h to channel %0d point %0d, launched at hclk edge %0d, split at edge %0d",
           later, prior, WRITE_CHANNEL, WRITE_POINT, split_edge - edge_offset, split_edge);
  fork
    split_worlds(split_edge);
  join_none
  bus_transfer(1'b1, ref_addr(WRITE_CHANNEL, WRITE_POINT), later, unused, error, abandoned);
  $display("reference write %s", abandoned ? "abandoned by hresetn" : error ? "answered ERROR" : "answered OKAY");
  wait (split_over);

  stage = "reference check";
  idle_cycles(40);
  take_memory(memory_after);
  for (int c = 0; c < NUM_CH; c++)
    for (int point = 0; point < 32; point++) begin
      now = memory_point(memory_after, c, point);
      if (c == WRITE_CHANNEL && point == WRITE_POINT) begin
        $display("channel %0d point %0d holds its %s value", c, point,
                 now === prior ? "old" : now === later ? "new" : "neither old nor new");
        if (now !== prior && now !== later)
          fail($sformatf("channel %0d point %0d holds 0x%08h, neither 0x%08h before nor 0x%08h written", c, point,
                         now, prior, later));
      end else if (now !== memory_point(memory_before, c, point)) begin
        changed++;
        fail($sformatf("channel %0d point %0d changed from 0x%08h to 0x%08h, never addressed", c, point,
                       memory_point(memory_before, c, point), now));
      end
    end
  $display("reference check: %0d points other than the written one changed", changed);

  read_okay(ref_addr(WRITE_CHANNEL, WRITE_POINT), data);
  if (data !== memory_point(memory_after, WRITE_CHANNEL, WRITE_POINT))
    fail($sformatf("point %0d of channel %0d reads 0x%08h, the memory holds 0x%08h", WRITE_POINT, WRITE_CHANNEL,
                   data, memory_point(memory_after, WRITE_CHANNEL, WRITE_POINT)));
endtask

// MAIN
initial begin
  int idle;
  void'($value$plusargs("case=%s", test_case));
  void'($value$plusargs("edge=%d", edge_offset));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("late=%d", late_copies));
  random_state ^= 32'(seed) * 32'h85EB_CA6B;
  repeat (4) void'(next_random());
  idle = next_random() % 8;
  $display("hresetn split: case %s, edge offset %0d, seed %0d, late copies %0d, %0d idle hclk cycles", test_case,
           edge_offset, seed, late_copies, idle);
  if (edge_offset < -1)
    fail("bench: +edge= must be -1 or more");
  else if (test_case == "apply")
    apply_case(idle);
  else if (test_case == "reference")
    reference_case(idle);
  else
    fail($sformatf("bench: unknown +case=%s", test_case));
  finish_bench();
end

endmodule
