`timescale 1ns / 1ps

// Bound into the design for the workload's activity dump. The design's own
// scope is left out of the dump with the bench that instantiates it, so this
// copy of the ports carries their activity. adc_data is not copied: Verilator
// faults on a trace of the bench's variable that a forked task drives, and the
// front ends' adc_word holds the same bits.
module parkes_ctu_power_dump (
  input logic         clk_adc,
  input logic         rst_adc_n,
  input logic         adc_sync,
  input logic [63:0]  hit_data,
  input logic         hit_valid,
  input logic         hit_ready,
  input logic         hclk,
  input logic         hresetn,
  input logic         hsel,
  input logic [11:0]  haddr,
  input logic [1:0]   htrans,
  input logic         hwrite,
  input logic [2:0]   hsize,
  input logic [31:0]  hwdata,
  input logic         hready,
  input logic         hreadyout,
  input logic         hresp,
  input logic [31:0]  hrdata,
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         scan_en,
  input logic         test_mode,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  string saif_file = "workload.saif";

  initial begin
    void'($value$plusargs("saif=%s", saif_file));
    $dumpfile(saif_file);
    $dumpvars;
  end

endmodule

bind parkes_ctu parkes_ctu_power_dump u_power_dump (.*);
