// Core domain counters, and the answer to AHB counter and reference accesses.
module ctu_core_access
  import ctu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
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
  logic [NUM_CH-1:0][15:0] drops;
  logic [NUM_CH-1:0][15:0] folds;
  logic [31:0]             hits;

  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= '0;
      folds <= '0;
      hits <= '0;
    end else begin
      for (int channel = 0; channel < NUM_CH; channel++) begin
        if (drop_pulse[channel] && (drops[channel] != 16'hFFFF)) begin
          drops[channel] <= drops[channel] + 16'd1;
        end
        if (fold_pulse[channel] && (folds[channel] != 16'hFFFF)) begin
          folds[channel] <= folds[channel] + 16'd1;
        end
      end
      if (hit_pulse) begin
        hits <= hits + 32'd1;
      end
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

  always_ff @(posedge clk) begin
    if (rst) begin
      access_xcap <= '0;
    end else if (request) begin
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
      core_read_hold <= '0;
      ref_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!reference) begin
            core_read_hold <= {1'b0, word[6] ? {16'h0000, channel_count} : hits};
            state <= RESPOND;
          end else if (refused) begin
            core_read_hold <= {1'b1, 32'h0000_0000};
            state <= RESPOND;
          end else begin
            ref_req <= 1'b1;
            state <= REFERENCE;
          end
        end
        REFERENCE: begin
          if (ref_done) begin
            ref_req <= 1'b0;
            core_read_hold <= {1'b0, ref_rdata};
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign active = state != IDLE;
  assign ref_write = write;
  assign ref_addr = word[7:0];
  assign ref_wdata = access_xcap[31:0];

endmodule
