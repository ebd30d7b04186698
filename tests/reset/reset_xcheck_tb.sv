`timescale 1ns / 1ps

module reset_xcheck_tb;

// CLOCKS
// The phases keep every edge of one clock off the edges of the others and
// off the reset steps, so that no sample depends on event order.
localparam real CORE_PERIOD_NS = 1.0;
localparam real ADC_PERIOD_NS = 4.0;
localparam real AHB_PERIOD_NS = 5.0;
localparam real CORE_PHASE_NS = 0.25;
localparam real ADC_PHASE_NS = 0.6;
localparam real AHB_PHASE_NS = 0.9;

// RESET TIMING
localparam real RESET_NS = 100.0;         // minimum length of every reset
// Each release is followed by the 64-word baseline acquisition (256 ns) and
// the trigger-to-hit latency (110 ns), so that an unknown setting left behind
// by a reset has time to reach the outputs.
localparam real SETTLE_NS = 500.0;
localparam real FABRIC_DELAY_NS = 0.1;    // hresetn moves this long after an hclk edge

// PORTS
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
logic         hit_ready = 1'b0;     // held low, so no transfer clears the output stage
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
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [15:0]  scan_in = '0;
logic [15:0]  scan_out;

parkes_ctu dut (.*);

initial begin
  #(CORE_PHASE_NS);
  forever begin
    clk_core = 1'b1;
    #(CORE_PERIOD_NS / 2.0);
    clk_core = 1'b0;
    #(CORE_PERIOD_NS / 2.0);
  end
end

initial begin
  #(ADC_PHASE_NS);
  forever begin
    clk_adc = 1'b1;
    #(ADC_PERIOD_NS / 2.0);
    clk_adc = 1'b0;
    #(ADC_PERIOD_NS / 2.0);
  end
end

initial begin
  #(AHB_PHASE_NS);
  forever begin
    hclk = 1'b1;
    #(AHB_PERIOD_NS / 2.0);
    hclk = 1'b0;
    #(AHB_PERIOD_NS / 2.0);
  end
end

// ADC PULSES
// Every lane carries a pulse well above the default thresholds every 50
// words. The channels stay disabled, so none of them may ever give a hit.
localparam int PULSE_SPACING = 50;
int adc_word = 0;

function automatic logic [11:0] pulse_sample(input int index);
  int shape [8] = '{0, 600, 1800, 1500, 1000, 600, 300, 100};
  return index < 8 ? 12'(shape[index]) : 12'd0;
endfunction

always @(negedge clk_adc) begin
  int age;
  age = adc_word % PULSE_SPACING;
  for (int lane = 0; lane < 8; lane++)
    for (int sample = 0; sample < 4; sample++)
      adc_data[48 * lane + 12 * sample +: 12] = pulse_sample(4 * age + sample);
  adc_word++;
end

// CONTROL OUTPUT CHECK
logic        checking = 1'b0;
string       phase = "start";
int unsigned samples = 0;
int unsigned unknown_samples = 0;
int unsigned unknown_hit_valid = 0;
int unsigned unknown_hreadyout = 0;
int unsigned unknown_hresp = 0;
int unsigned unknown_scan_out = 0;
logic [15:0] unknown_scan_bits = '0;     // chains whose scan_out was ever unknown
int unsigned hit_samples = 0;

// Every output is sampled on the falling core edge, which no output edge meets.
always @(negedge clk_core) begin
  if (checking) begin
    samples++;
    if ($isunknown({hit_valid, hreadyout, hresp, scan_out})) begin
      unknown_samples++;
      if ($isunknown(hit_valid)) unknown_hit_valid++;
      if ($isunknown(hreadyout)) unknown_hreadyout++;
      if ($isunknown(hresp)) unknown_hresp++;
      if ($isunknown(scan_out)) unknown_scan_out++;
      for (int chain = 0; chain < 16; chain++)
        if ($isunknown(scan_out[chain])) unknown_scan_bits[chain] = 1'b1;
      if (unknown_samples <= 8)
        $display("%0.2f ns, %s: hit_valid %b, hreadyout %b, hresp %b, scan_out %b",
                 $realtime, phase, hit_valid, hreadyout, hresp, scan_out);
    end
    if (hit_valid === 1'b1) begin
      hit_samples++;
      if (hit_samples <= 8)
        $display("%0.2f ns, %s: hit from a disabled channel", $realtime, phase);
    end
  end
end

// RESET SEQUENCES
task automatic release_hresetn;
  @(posedge hclk);
  #(FABRIC_DELAY_NS);
  hresetn = 1'b1;
endtask

task automatic assert_hresetn;
  @(posedge hclk);
  #(FABRIC_DELAY_NS);
  hresetn = 1'b0;
endtask

int start_unknowns;

initial begin
  // Every register and memory starts unknown, so some outputs must be unknown
  // before the first clock edge, or the check below would prove nothing.
  #(CORE_PHASE_NS / 2.0);
  start_unknowns = $countbits({hit_valid, hreadyout, hresp, scan_out}, 1'bx, 1'bz);
  $display("before the first edge: %0d of 19 control outputs unknown", start_unknowns);

  // All three resets together, from the start
  phase = "all resets";
  #(RESET_NS - CORE_PHASE_NS / 2.0);
  checking = 1'b1;
  rst_core_n = 1'b1;
  rst_adc_n = 1'b1;
  release_hresetn();
  #(SETTLE_NS);

  // rst_core_n alone
  phase = "rst_core_n";
  rst_core_n = 1'b0;
  #(RESET_NS);
  rst_core_n = 1'b1;
  #(SETTLE_NS);

  // rst_adc_n alone
  phase = "rst_adc_n";
  rst_adc_n = 1'b0;
  #(RESET_NS);
  rst_adc_n = 1'b1;
  #(SETTLE_NS);

  // hresetn alone, at its fabric timing
  // The wait ends half a period ahead of the releasing edge, so the reset
  // lasts exactly its minimum length.
  phase = "hresetn";
  assert_hresetn();
  #(RESET_NS - AHB_PERIOD_NS / 2.0);
  release_hresetn();
  #(SETTLE_NS);

  $display("FIGURE reset_xcheck_samples %0d", samples);
  $display("unknown samples: hit_valid %0d, hreadyout %0d, hresp %0d, scan_out %0d (bits %b)",
           unknown_hit_valid, unknown_hreadyout, unknown_hresp, unknown_scan_out, unknown_scan_bits);
  $display("samples with hit_valid high: %0d", hit_samples);
  if (start_unknowns == 0 || unknown_samples != 0 || hit_samples != 0) begin
    $error("%0d of %0d samples had an unknown control output, %0d a hit",
           unknown_samples, samples, hit_samples);
    $display("RESET XCHECK FAIL");
  end else begin
    $display("RESET XCHECK PASS");
  end
  $finish;
end

endmodule
