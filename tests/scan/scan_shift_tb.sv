`timescale 1ns / 1ps

module scan_shift_tb;

// SHIFT CLOCKS
// All three clocks shift at 10 ns on their own phases. The strobe lies after
// every rising edge of a cycle, so each chain moves once between strobes.
localparam real PERIOD_NS = 10.0;
localparam real CORE_PHASE_NS = 1.0;
localparam real ADC_PHASE_NS = 3.5;
localparam real AHB_PHASE_NS = 6.0;
localparam real STROBE_NS = 9.0;
localparam int  MAX_CYCLES = 65536;
localparam int  CHAINS = 16;
localparam int  REPORTED = 4;      // mismatches printed a chain

// PORTS
logic         clk_core = 1'b0;
logic         clk_adc = 1'b0;
logic         hclk = 1'b0;
logic         rst_core_n = 1'b1;     // resets stay released during shift
logic         rst_adc_n = 1'b1;
logic         hresetn = 1'b1;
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
logic         hready = 1'b1;
logic         hreadyout;
logic         hresp;
logic [31:0]  hrdata;
logic         scan_en = 1'b1;
logic         test_mode = 1'b1;
logic [15:0]  scan_in = '0;
logic [15:0]  scan_out;

parkes_ctu dut (.*);

task automatic run_clock(ref logic clock, input real phase_ns);
  #(phase_ns);
  forever begin
    clock = 1'b1;
    #(PERIOD_NS / 2.0);
    clock = 1'b0;
    #(PERIOD_NS / 2.0);
  end
endtask

initial run_clock(clk_core, CORE_PHASE_NS);
initial run_clock(clk_adc, ADC_PHASE_NS);
initial run_clock(hclk, AHB_PHASE_NS);

// SHIFT AND COMPARE
logic [47:0] vectors [0:MAX_CYCLES-1];
string       pattern_file;
int          cycles;
int          compared [CHAINS];
int          mismatches [CHAINS];

initial begin
  logic [15:0] stimulus;
  logic [15:0] expected;
  logic [15:0] mask;
  int failed_chains;

  if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles))
    $fatal(1, "+patterns= and +cycles= are needed");
  if (cycles < 1 || cycles > MAX_CYCLES)
    $fatal(1, "+cycles=%0d is out of range", cycles);
  $readmemh(pattern_file, vectors, 0, cycles - 1);
  for (int chain = 0; chain < CHAINS; chain++) begin
    compared[chain] = 0;
    mismatches[chain] = 0;
  end

  #(STROBE_NS);
  for (int cycle = 0; cycle < cycles; cycle++) begin
    {stimulus, expected, mask} = vectors[cycle];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mask[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== expected[chain]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED)
            $display("mismatch: chain %0d, cycle %0d, scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected[chain]);
        end
      end
    end
    scan_in = stimulus;
    #(PERIOD_NS);
  end

  failed_chains = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    $display("chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
    if (compared[chain] == 0 || mismatches[chain] != 0)
      failed_chains++;
  end
  if (failed_chains != 0) begin
    $error("%0d chains failed", failed_chains);
    $display("SCAN SHIFT FAIL");
  end else begin
    $display("SCAN SHIFT PASS");
  end
  $finish;
end

endmodule
