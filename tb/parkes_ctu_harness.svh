// CLOCKS AND PORTS

real core_period_ns = 1.0;        // +period_ns= replaces it
localparam real ADC_PERIOD_NS = 4.0;
localparam real AHB_PERIOD_NS = 5.0;
real adc_phase_ns = 0.71;
real ahb_phase_ns = 1.37;

logic         clk_core = 1'b0;
logic         clk_adc = 1'b0;
logic         hclk = 1'b0;
logic         rst_core_n = 1'b0;
logic         rst_adc_n = 1'b0;
logic         hresetn = 1'b0;
logic [383:0] adc_data = '0;
logic         adc_sync = 1'b0;
logic [63:0]  hit_data;
logic         hit_valid;
logic         hit_ready = 1'b0;
logic         hsel = 1'b0;
logic [11:0]  haddr = '0;
logic [1:0]   htrans = 2'b00;
logic         hwrite = 1'b0;
logic [2:0]   hsize = 3'd2;
logic [31:0]  hwdata = '0;
wire          hready;
logic         hreadyout;
logic         hresp;
logic [31:0]  hrdata;
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [15:0]  scan_in = '0;
logic [15:0]  scan_out;

// Single slave on the bus, so its own hreadyout is the bus hready.
assign hready = hreadyout;

parkes_ctu dut (.*);

initial begin
  void'($value$plusargs("period_ns=%f", core_period_ns));
  #0.13;
  forever begin
    clk_core = 1'b1;
    #(core_period_ns / 2.0);
    clk_core = 1'b0;
    #(core_period_ns / 2.0);
  end
end

// A +seed= moves the ADC and AHB clocks by up to 0.2 ns, never onto a core edge.
function automatic real phase_offset(input int salt);
  int seed;
  if (!$value$plusargs("seed=%d", seed))
    return 0.0;
  return real'((seed * salt) % 200) / 1000.0;
endfunction

initial begin
  #(adc_phase_ns + phase_offset(7));
  forever begin
    clk_adc = 1'b1;
    #(ADC_PERIOD_NS / 2.0);
    clk_adc = 1'b0;
    #(ADC_PERIOD_NS / 2.0);
  end
end

initial begin
  #(ahb_phase_ns + phase_offset(13));
  forever begin
    hclk = 1'b1;
    #(AHB_PERIOD_NS / 2.0);
    hclk = 1'b0;
    #(AHB_PERIOD_NS / 2.0);
  end
end

longint core_cycles = 0;

always @(posedge clk_core) core_cycles <= core_cycles + 1;

// REGISTER MAP

localparam logic [11:0] ID_ADDR      = 12'h000;
localparam logic [11:0] CTRL_ADDR    = 12'h004;
localparam logic [11:0] APPLY_ADDR   = 12'h008;
localparam logic [11:0] STATUS_ADDR  = 12'h00C;
localparam logic [11:0] FE_CFG_ADDR  = 12'h010;
localparam logic [11:0] RISE_ADDR    = 12'h014;
localparam logic [11:0] AMP_CUT_ADDR = 12'h018;
localparam logic [11:0] REF_CFG_ADDR = 12'h01C;
localparam logic [11:0] HITS_ADDR    = 12'h020;
localparam logic [31:0] ID_VALUE     = 32'h4354_5531;

function automatic logic [11:0] tap_addr(input int phase, input int tap);
  return 12'h080 + 12'(4 * (4 * phase + tap));
endfunction

function automatic logic [11:0] thresh_addr(input int channel);
  return 12'h100 + 12'(16 * channel);
endfunction

function automatic logic [11:0] drops_addr(input int channel);
  return 12'h104 + 12'(16 * channel);
endfunction

function automatic logic [11:0] overflows_addr(input int channel);
  return 12'h108 + 12'(16 * channel);
endfunction

function automatic logic [11:0] folds_addr(input int channel);
  return 12'h10C + 12'(16 * channel);
endfunction

function automatic logic [11:0] ref_addr(input int channel, input int point);
  return 12'h400 + 12'(4 * (32 * channel + point));
endfunction

function automatic bit is_adc_register(input logic [11:0] address);
  return address >= 12'h100 && address < 12'h180 && address[3:2] == 2'd2;
endfunction

function automatic bit is_core_register(input logic [11:0] address);
  return address == HITS_ADDR || address >= 12'h400 && address < 12'h800
      || address >= 12'h100 && address < 12'h180 && address[2] == 1'b1;
endfunction

function automatic int default_tap(input int phase, input int tap);
  int table_taps [16] = '{0, 256, 0, 0, -18, 222, 58, -6, -16, 144, 144, -16, -6, 58, 222, -18};
  return table_taps[4 * phase + tap];
endfunction

// VERDICT

int error_count = 0;
realtime watchdog_ns = 400000.0;
string stage = "start";

task automatic fail(input string message);
  error_count++;
  if (error_count <= 40)
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  else if (error_count == 41)
    $display("ERROR at %0.3f ns: further errors not printed", $realtime);
endtask

task automatic finish_bench();
  $display("FIGURE cycles %0d", core_cycles);
  if (error_count == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL with %0d errors", error_count);
  $finish;
endtask

initial begin
  forever begin
    #1000;
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog, the run has not ended by %0.0f ns (at %s)", watchdog_ns, stage));
      finish_bench();
    end
  end
end

// RESET BOOKKEEPING

realtime last_reset_edge = 0.0;
int      hits_before_core_release = 0;

always @(rst_core_n or rst_adc_n or hresetn) last_reset_edge = $realtime;

// AHB MASTER

localparam int BURST_MAX = 8;

logic        burst_write  [BURST_MAX];
logic [11:0] burst_addr   [BURST_MAX];
logic [31:0] burst_wdata  [BURST_MAX];
logic [2:0]  burst_size   [BURST_MAX];
logic [31:0] burst_rdata  [BURST_MAX];
logic        burst_error  [BURST_MAX];
logic        burst_done   [BURST_MAX];
int          burst_cycles [BURST_MAX];   // data phase length in hclk cycles
bit          burst_abandoned = 1'b0;
bit          bus_busy = 1'b0;
bit          bus_checks_on = 1'b0;
int          hang_cycles = 400;
int          crossing_bound = 24;
int          crossing_accesses = 0;
int          crossing_longest = 0;

// The bench drives every port at the falling edge of its clock and samples
// the outputs there too. A non-blocking write at the rising edge can reach
// the flops at that same edge in some simulators.
task automatic drive_idle();
  hsel = 1'($urandom);
  htrans = 2'b00;
  haddr = 12'($urandom);
  hwrite = 1'($urandom);
  hsize = 3'd2;
endtask

task automatic drive_address(input int item);
  hsel = 1'b1;
  htrans = 2'b10;
  haddr = burst_addr[item];
  hwrite = burst_write[item];
  hsize = burst_size[item];
endtask

// A counter or reference access must end within the crossing bound while
// the domains run, so only transfers well clear of any reset edge count.
task automatic check_crossing_time(input int item, input realtime started);
  if (!(is_core_register(burst_addr[item]) || is_adc_register(burst_addr[item])))
    return;
  if (!(rst_core_n && rst_adc_n && hresetn) || started - last_reset_edge < 300.0)
    return;
  crossing_accesses++;
  if (burst_cycles[item] > crossing_longest)
    crossing_longest = burst_cycles[item];
  if (burst_cycles[item] > crossing_bound)
    fail($sformatf("access to 0x%03h took %0d hclk cycles, bound %0d",
                   burst_addr[item], burst_cycles[item], crossing_bound));
endtask

// Runs burst items 0 to count-1 back to back. With at_edge the caller is at
// a falling edge and the first address phase goes out at once.
task automatic ahb_burst(input int count, input bit at_edge = 1'b0);
  int active = -1;
  int pending = -1;
  int next = 0;
  int stuck = 0;
  int drive_item = -1;
  bit drive_change = 1'b0;
  bit error_first = 1'b0;
  logic [31:0] drive_data = '0;
  realtime started [BURST_MAX];

  for (int i = 0; i < count; i++) begin
    burst_rdata[i] = '0;
    burst_error[i] = 1'b0;
    burst_done[i] = 1'b0;
    burst_cycles[i] = 0;
  end
  burst_abandoned = 1'b0;

  while (bus_busy)
    @(negedge hclk);
  bus_busy = 1'b1;
  if (!at_edge) begin
    @(negedge hclk);
    while (!hresetn)
      @(negedge hclk);
  end

  drive_address(0);
  started[0] = $realtime;
  pending = 0;
  next = 1;
  while (pending >= 0 || active >= 0) begin
    // HRESETN LOW ABANDONS THE BURST
    if (!hresetn) begin
      burst_abandoned = 1'b1;
      drive_idle();
      hsel = 1'b0;
      break;
    end

    // DATA PHASE AT THE COMING EDGE
    if (active >= 0) begin
      burst_cycles[active]++;
      if (hreadyout) begin
        if (hresp && !error_first)
          fail($sformatf("ERROR on 0x%03h without its first cycle", burst_addr[active]));
        burst_error[active] = hresp;
        burst_rdata[active] = hrdata;
        burst_done[active] = 1'b1;
        if (!hresp && !burst_write[active] && $isunknown(hrdata))
          fail($sformatf("read of 0x%03h returned unknown bits", burst_addr[active]));
        check_crossing_time(active, started[active]);
        error_first = 1'b0;
      end else begin
        if (hresp && error_first)
          fail($sformatf("first ERROR cycle on 0x%03h repeated", burst_addr[active]));
        else if (!hresp && error_first)
          fail($sformatf("ERROR on 0x%03h withdrawn", burst_addr[active]));
        error_first = hresp;
        if (burst_cycles[active] >= hang_cycles) begin
          fail($sformatf("access to 0x%03h hangs after %0d hclk cycles", burst_addr[active], burst_cycles[active]));
          drive_idle();
          break;
        end
      end
    end else if (!hreadyout) begin
      stuck++;
      if (stuck == 1)
        fail("hreadyout low with no transfer in its data phase");
      if (stuck >= hang_cycles) begin
        drive_idle();
        break;
      end
    end

    // ADDRESS PHASE MOVES ON
    drive_change = hreadyout;
    if (hreadyout) begin
      active = pending;
      drive_data = active >= 0 && burst_write[active] ? burst_wdata[active] : $urandom;
      if (next < count) begin
        drive_item = next;
        pending = next;
        next++;
      end else begin
        drive_item = -1;
        pending = -1;
      end
    end

    @(negedge hclk);
    if (drive_change) begin
      hwdata = drive_data;
      if (drive_item >= 0) begin
        drive_address(drive_item);
        started[drive_item] = $realtime;
      end else begin
        drive_idle();
      end
    end
  end
  bus_busy = 1'b0;
endtask

function automatic void set_transfer(input int item, input bit write, input logic [11:0] address,
                                     input logic [31:0] data = '0, input logic [2:0] size = 3'd2);
  burst_write[item] = write;
  burst_addr[item] = address;
  burst_wdata[item] = data;
  burst_size[item] = size;
endfunction

task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
  set_transfer(0, 1'b0, address);
  ahb_burst(1);
  data = burst_rdata[0];
  error = burst_error[0] || !burst_done[0];
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
  set_transfer(0, 1'b1, address, data);
  ahb_burst(1);
  error = burst_error[0] || !burst_done[0];
endtask

task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
  logic error;
  ahb_read(address, data, error);
  if (error)
    fail($sformatf("read of 0x%03h got ERROR", address));
endtask

task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
  logic error;
  ahb_write(address, data, error);
  if (error)
    fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
endtask

task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
  logic [31:0] data;
  read_okay(address, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("%s 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
endtask

task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size = 3'd2,
                            input bit at_once = 1'b1);
  set_transfer(0, write, address, $urandom, size);
  ahb_burst(1);
  if (!burst_done[0] || !burst_error[0])
    fail($sformatf("%s of 0x%03h with hsize %0d did not get ERROR", write ? "write" : "read", address, size));
  else if (at_once && burst_cycles[0] != 2)
    fail($sformatf("ERROR on 0x%03h took %0d cycles, expected 2", address, burst_cycles[0]));
endtask

task automatic wait_apply();
  logic [31:0] data;
  for (int poll = 0; poll < 200; poll++) begin
    read_okay(APPLY_ADDR, data);
    if (data[0] == 1'b0)
      return;
  end
  fail("APPLY still reads 1 after 200 polls");
endtask

task automatic wait_status(input logic [2:0] mask, input logic [2:0] value, input realtime limit_ns, input string what);
  logic [31:0] data;
  realtime start = $realtime;
  do begin
    read_okay(STATUS_ADDR, data);
    if ((data[2:0] & mask) == value)
      return;
  end while ($realtime - start < limit_ns);
  fail($sformatf("STATUS 0x%08h: %s not seen within %0.0f ns", data, what, limit_ns));
endtask

// HIT PORT MONITOR

localparam int HIT_MAX = 16384;
localparam int READY_ALWAYS = 0;
localparam int READY_RANDOM = 1;
localparam int READY_LOW = 2;

logic [63:0] hit_log [HIT_MAX];
longint      hit_cycle [HIT_MAX];    // core cycle of the taking edge
realtime     hit_offered [HIT_MAX];  // core edge that first put it on the port
int          hit_count = 0;
longint      last_hit_cycle = 0;
bit          monitor_on = 1'b0;
int          ready_mode = READY_ALWAYS;
bit          previous_valid = 1'b0;
bit          previous_taken = 1'b0;
bit          reset_at_edge = 1'b0;
logic [63:0] previous_data = '0;
realtime     last_core_edge = 0.0;
realtime     offer_edge = 0.0;

// The core logic sees rst_core_n through three flops, in both directions, so
// the port is judged against a copy of that synchronizer.
logic [2:0]  core_reset_copy = 3'b000;

always @(posedge clk_core) begin
  last_core_edge = $realtime;
  reset_at_edge = !core_reset_copy[2];
  core_reset_copy = {core_reset_copy[1:0], rst_core_n};
end

// Outputs are sampled at the falling edge, where they hold the values that
// the next rising edge takes, and hit_ready is set there for that edge.
always @(negedge clk_core) begin
  case (ready_mode)
    READY_RANDOM: hit_ready = ($urandom % 8) != 0;
    READY_LOW:    hit_ready = 1'b0;
    default:      hit_ready = 1'b1;
  endcase

  if (monitor_on) begin
    if ($isunknown(hit_valid)) begin
      fail("hit_valid is unknown");
    end else begin
      if (reset_at_edge && hit_valid)
        fail("hit_valid set while the core logic is in reset");
      if (hit_valid && $isunknown(hit_data))
        fail("hit_data has unknown bits while hit_valid is set");
      if (previous_valid && !previous_taken && !reset_at_edge) begin
        if (!hit_valid)
          fail("hit_valid fell before hit_ready took the record");
        else if (hit_data !== previous_data)
          fail($sformatf("hit_data changed from %h to %h while waiting for hit_ready", previous_data, hit_data));
      end
      if (hit_valid && (!previous_valid || previous_taken))
        offer_edge = last_core_edge;
      if (hit_valid && hit_ready) begin
        if (hit_count < HIT_MAX) begin
          hit_log[hit_count] = hit_data;
          hit_cycle[hit_count] = core_cycles;
          hit_offered[hit_count] = offer_edge;
        end else if (hit_count == HIT_MAX) begin
          fail("hit log full");
        end
        hit_count++;
        last_hit_cycle = core_cycles;
      end
    end
  end
  previous_valid = hit_valid === 1'b1;
  previous_taken = hit_valid === 1'b1 && hit_ready;
  previous_data = hit_data;
end

always @(posedge rst_core_n) hits_before_core_release = hit_count;

always @(negedge hclk)
  if (bus_checks_on && $isunknown({hreadyout, hresp}))
    fail("hreadyout or hresp is unknown");

// HIT FIELDS

function automatic int hit_channel(input logic [63:0] hit);
  return int'(hit[60:58]);
endfunction

// The fine part (256 * offset + 64 * (lag - 4) + fraction) is carried into
// the coarse time, so the window's first word is recovered from the lag.
function automatic logic [15:0] window_coarse(input logic [63:0] hit);
  logic [25:0] anchored;
  anchored = hit[25:0] + 26'(32 - 64 * (int'(hit[57:54]) - 4));
  return anchored[25:10];
endfunction

// FIXED PULSE

// One pulse shape on a zero pedestal. The tail steps to zero below the
// threshold, to keep the baseline at zero.
function automatic int pulse_sample(input int index);
  int shape [24] = '{0, 0, 0, 0, 300, 900, 1500, 1800, 1750, 1600, 1400, 1200,
                     1000, 840, 700, 580, 480, 400, 330, 270, 220, 180, 145, 115};
  return index >= 0 && index < 24 ? shape[index] : 0;
endfunction

// A pulse starts on a word boundary and crosses the default threshold at its
// fifth sample, so x[j] is sample j and the window offset is 0.
function automatic int pulse_point(input int point);
  int acc = 0;
  int value;
  int phase = point % 4;
  int first = point / 4;
  for (int tap = 0; tap < 4; tap++)
    acc += default_tap(phase, tap) * pulse_sample(first + tap);
  value = (acc + 256) >>> 9;
  return value > 2047 ? 2047 : value < -2048 ? -2048 : value;
endfunction

function automatic int pulse_amplitude();
  int peak = pulse_point(0);
  for (int k = 1; k < 40; k++)
    if (pulse_point(k) > peak)
      peak = pulse_point(k);
  return peak;
endfunction

// The reference that one fold of the pulse leaves unchanged, for the given
// cf_pos and target. ref + ((n - ref) >>> w) is ref when n equals ref.
function automatic logic [31:0] learned_point(input int point, input int cf_pos, input int target);
  int amplitude = pulse_amplitude();
  int anchor = 0;
  longint gain;
  longint scaled;
  while (2 * pulse_point(anchor) < amplitude)
    anchor++;
  gain = (longint'(target) * 4096) / amplitude;
  if (gain > 65535)
    gain = 65535;
  scaled = (longint'(pulse_point(point + anchor - cf_pos)) * gain) <<< 8;
  if (scaled > 64'sh7FFF_FFFF)
    scaled = 64'sh7FFF_FFFF;
  else if (scaled < -64'sh8000_0000)
    scaled = -64'sh8000_0000;
  return 32'(scaled);
endfunction

// Everything of a hit but its channel and the coarse time of its window.
function automatic logic [63:0] hit_shape(input logic [63:0] hit);
  logic [15:0] coarse = window_coarse(hit);
  logic [25:0] fine = hit[25:0] - {coarse, 10'b0};
  return {hit[63:61], 3'b000, hit[57:26], fine};
endfunction

// POWER-UP RESET

task automatic power_up_reset();
  rst_core_n = 1'b0;
  rst_adc_n = 1'b0;
  hresetn = 1'b0;
  #100;
  monitor_on = 1'b1;
  bus_checks_on = 1'b1;
  #117.3;
  rst_adc_n = 1'b1;
  #2.9;
  rst_core_n = 1'b1;
  @(negedge hclk);
  hresetn = 1'b1;
  wait_status(3'b011, 3'b000, 400.0, "core and ADC domains out of reset");
endtask
