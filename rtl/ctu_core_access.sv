// Core domain counters, and the answer to AHB counter and reference accesses.
module ctu_core_access
  import ctu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              hrst_in_core,

  // Request from hclk
  input  logic              req_toggle,
  input  logic [41:0]       access_hold,     // {write, word[8:0], wdata}
  output logic              ack_toggle,
  output logic [32:0]       core_read_hold,  // {error, data}
  output logic              active,

  // Events to count
  input  logic [NUM_CH-1:0] drop_pulse,
  input  logic [NUM_CH-1:0] fold_pulse,
  input  logic              hit_pulse,

  // Reference write rule
  input  logic [NUM_CH-1:0] ch_en,
  input  logic [NUM_CH-1:0] busy,

  // Engine reference port
  output logic              ref_req,
  output logic              ref_write,
  output logic [7:0]        ref_addr,
  output logic [31:0]       ref_wdata,
  input  logic              ref_done,
  input  logic [31:0]       ref_rdata
);

  // COUNTERS
  // Each channel counter is written from its own gated block. The arrays stay
  // whole, so that the flops keep their names from release 1.0.
  // verilator lint_off MULTIDRIVEN
  logic [NUM_CH-1:0][15:0] drops;
  logic [NUM_CH-1:0][15:0] folds;
  // verilator lint_on MULTIDRIVEN
  logic [31:0]             hits;

  for (genvar c = 0; c < NUM_CH; c++) begin : g_channel
    logic drop_clk;
    logic fold_clk;

    ctu_clock_gate u_drop_gate (
      .clk     (clk),
      .en      (drop_pulse[c] && (drops[c] != 16'hFFFF)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (drop_clk)
    );

    ctu_clock_gate u_fold_gate (
      .clk     (clk),
      .en      (fold_pulse[c] && (folds[c] != 16'hFFFF)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (fold_clk)
    );

    always_ff @(posedge drop_clk) begin
      if (rst) begin
        drops[c] <= '0;
      end else begin
        drops[c] <= drops[c] + 16'd1;
      end
    end

    always_ff @(posedge fold_clk) begin
      if (rst) begin
        folds[c] <= '0;
      end else begin
        folds[c] <= folds[c] + 16'd1;
      end
    end
  end

  logic hit_clk;

  ctu_clock_gate u_hit_gate (
    .clk     (clk),
    .en      (hit_pulse),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (rst) begin
      hits <= '0;
    end else begin
      hits <= hits + 32'd1;
    end
  end

  // REQUEST CROSSING
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    REFERENCE,
    RESPOND
  } state_t;

  state_t state;

  logic crossing_rst;
  logic req_sync;
  logic req_seen;
  logic request;

  assign crossing_rst = rst || hrst_in_core;

  ctu_sync_bit u_req_sync (
    .clk (clk),
    .rst (crossing_rst),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign request = (state == IDLE) && (req_sync != req_seen) && !hrst_in_core;

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (request) begin
        req_seen <= req_sync;
      end
      if (state == RESPOND) begin
        ack_toggle <= req_seen;
      end
    end
  end

  logic [41:0] access_xcap;
  logic        access_clk;

  ctu_clock_gate u_access_gate (
    .clk     (clk),
    .en      (request),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst) begin
      access_xcap <= '0;
    end else begin
      access_xcap <= access_hold;
    end
  end

  // ACCESS
  logic        write;
  logic [8:0]  word;
  logic [2:0]  channel;
  logic        reference;
  logic        refused;
  logic [15:0] channel_count;

  assign write = access_xcap[41];
  assign word = access_xcap[40:32];
  assign channel = word[4:2];
  assign reference = word[8];

  // A reference write needs its channel disabled and idle in this domain.
  assign refused = write && (ch_en[word[7:5]] || busy[word[7:5]]);
  assign channel_count = word[1] ? folds[channel] : drops[channel];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ref_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!reference || refused) begin
            state <= RESPOND;
          end else begin
            ref_req <= 1'b1;
            state <= REFERENCE;
          end
        end
        REFERENCE: begin
          if (ref_done) begin
            ref_req <= 1'b0;
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ANSWER
  logic read_clk;

  ctu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (((state == DECODE) && (!reference || refused)) || ((state == REFERENCE) && ref_done)),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      core_read_hold <= '0;
    end else if (state == REFERENCE) begin
      core_read_hold <= {1'b0, ref_rdata};
    end else if (!reference) begin
      core_read_hold <= {1'b0, word[6] ? {16'h0000, channel_count} : hits};
    end else begin
      core_read_hold <= {1'b1, 32'h0000_0000};
    end
  end

  assign active = state != IDLE;
  assign ref_write = write;
  assign ref_addr = word[7:0];
  assign ref_wdata = access_xcap[31:0];

endmodule
