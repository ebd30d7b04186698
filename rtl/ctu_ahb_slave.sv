// AHB-Lite slave with local settings and handshaked accesses to the other domains.
module ctu_ahb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        core_in_reset,
  input  logic        adc_in_reset,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,          // bit 0 tells SEQ from NONSEQ, which makes no difference here
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Register file
  output logic        reg_write,
  output logic [9:0]  reg_word,
  input  logic [31:0] reg_rdata,
  input  logic        apply_busy,

  // Accesses to the core and ADC domains
  output logic [41:0] access_hold,     // {write, word[8:0], wdata}
  output logic        core_req_toggle,
  input  logic        core_ack_toggle,
  input  logic [32:0] core_read_hold,  // {error, data}
  output logic        adc_req_toggle,
  input  logic        adc_ack_toggle,
  input  logic [15:0] adc_read_hold
);

  typedef enum logic [3:0] {
    IDLE,
    LOCAL,
    WAIT_APPLY,
    CROSS_LAUNCH,
    CROSS_WAIT,
    CROSS_RESULT,
    CROSS_DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t next_state;

  logic [9:0] word_q;
  logic       write_q;
  logic       adc_target_q;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       transfer;
  logic       bad_access;
  logic       local_register;
  logic       staged_register;
  logic       core_counter;
  logic       adc_counter;
  logic       reference;
  logic       core_target;
  logic       adc_target;

  assign word = haddr[11:2];
  assign transfer = hsel && hready && htrans[1];

  always_comb begin
    local_register = 1'b0;
    staged_register = 1'b0;
    core_counter = 1'b0;
    adc_counter = 1'b0;
    reference = 1'b0;
    if (word[9:3] == 7'h00) begin
      local_register = 1'b1;
      staged_register = (word[2:0] != 3'd0) && (word[2:0] != 3'd3);
    end else if (word == 10'h008) begin
      core_counter = 1'b1;
    end else if (word[9:4] == 6'h02) begin
      local_register = 1'b1;
      staged_register = 1'b1;
    end else if (word[9:5] == 5'h02) begin
      case (word[1:0])
        2'd0: begin
          local_register = 1'b1;
          staged_register = 1'b1;
        end
        2'd2: adc_counter = 1'b1;
        default: core_counter = 1'b1;
      endcase
    end else if (word[9:8] == 2'b01) begin
      reference = 1'b1;
    end
  end

  assign core_target = core_counter || reference;
  assign adc_target = adc_counter;
  assign bad_access = (hsize != 3'b010) || (haddr[1:0] != 2'b00)
                      || !(local_register || core_target || adc_target);

  // APPLY IN PROGRESS
  // An APPLY write that completes in this cycle already counts as busy for
  // the transfer sampled with it.
  logic apply_committing;

  assign apply_committing = reg_write && (word_q == 10'h002) && hwdata[0];

  // DATA PHASE
  logic core_ack_sync;
  logic adc_ack_sync;
  logic cross_in_reset;
  logic error_xcap;
  logic [1:0] settle_count;
  logic cross_acked;

  assign cross_in_reset = adc_target_q ? adc_in_reset : core_in_reset;
  assign cross_acked = adc_target_q ? (adc_ack_sync == adc_req_toggle)
                                    : (core_ack_sync == core_req_toggle);

  always_comb begin
    next_state = state;
    case (state)
      IDLE, LOCAL, CROSS_DONE, ERROR_LAST: begin
        next_state = IDLE;
        if (transfer) begin
          if (bad_access) begin
            next_state = ERROR_FIRST;
          end else if ((core_target && core_in_reset) || (adc_target && adc_in_reset)) begin
            next_state = ERROR_FIRST;
          end else if (local_register || !hwrite) begin
            if (staged_register && hwrite && (apply_busy || apply_committing)) begin
              next_state = WAIT_APPLY;
            end else if (local_register) begin
              next_state = LOCAL;
            end else begin
              next_state = CROSS_LAUNCH;
            end
          end else if (reference) begin
            next_state = CROSS_LAUNCH;
          end else begin
            next_state = LOCAL;
          end
        end
      end
      WAIT_APPLY: begin
        if (!apply_busy) begin
          next_state = LOCAL;
        end
      end
      CROSS_LAUNCH: begin
        if (cross_in_reset) begin
          next_state = ERROR_FIRST;
        end else begin
          next_state = CROSS_WAIT;
        end
      end
      CROSS_WAIT: begin
        if (cross_in_reset) begin
          next_state = ERROR_FIRST;
        end else if (cross_acked) begin
          next_state = CROSS_RESULT;
        end
      end
      CROSS_RESULT: begin
        if (cross_in_reset) begin
          next_state = ERROR_FIRST;
        end else if (settle_count != 2'd0) begin
          next_state = CROSS_RESULT;
        end else if (error_xcap) begin
          next_state = ERROR_FIRST;
        end else begin
          next_state = CROSS_DONE;
        end
      end
      ERROR_FIRST: begin
        next_state = ERROR_LAST;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= next_state;
      hreadyout <= (next_state == IDLE) || (next_state == LOCAL)
                   || (next_state == CROSS_DONE) || (next_state == ERROR_LAST);
      hresp <= (next_state == ERROR_FIRST) || (next_state == ERROR_LAST);
    end
  end

  // A domain reset may clear the answer after its acknowledge left, before
  // read_xcap took it. The result waits until a reset of that moment would
  // show through the reset copy, and then ends with ERROR instead.
  always_ff @(posedge clk) begin
    if (rst || (state != CROSS_RESULT)) begin
      settle_count <= 2'd2;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  logic address_clk;

  ctu_clock_gate u_address_gate (
    .clk     (clk),
    .en      (hreadyout && transfer),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      word_q <= '0;
      write_q <= 1'b0;
      adc_target_q <= 1'b0;
    end else begin
      word_q <= word;
      write_q <= hwrite;
      adc_target_q <= adc_target;
    end
  end

  // LOCAL REGISTERS
  assign reg_write = (state == LOCAL) && write_q && !rst;
  assign reg_word = word_q;

  // CROSSINGS
  ctu_sync_bit u_core_ack_sync (
    .clk (clk),
    .rst (rst || core_in_reset),
    .d   (core_ack_toggle),
    .q   (core_ack_sync)
  );

  ctu_sync_bit u_adc_ack_sync (
    .clk (clk),
    .rst (rst || adc_in_reset),
    .d   (adc_ack_toggle),
    .q   (adc_ack_sync)
  );

  logic launch;
  logic access_clk;

  assign launch = (state == CROSS_LAUNCH) && !cross_in_reset;

  ctu_clock_gate u_access_gate (
    .clk     (clk),
    .en      (launch),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (access_clk)
  );

  // The hold register is cleared to a read, so that a toggle seen while
  // the hclk reset spreads can never start a reference write.
  always_ff @(posedge access_clk) begin
    if (rst) begin
      access_hold <= '0;
    end else begin
      access_hold <= {write_q, word_q[8:0], hwdata};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_in_reset) begin
      core_req_toggle <= 1'b0;
    end else if (launch && !adc_target_q) begin
      core_req_toggle <= !core_req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || adc_in_reset) begin
      adc_req_toggle <= 1'b0;
    end else if (launch && adc_target_q) begin
      adc_req_toggle <= !adc_req_toggle;
    end
  end

  logic [31:0] read_xcap;
  logic        read_clk;

  ctu_clock_gate u_read_gate (
    .clk     (clk),
    .en      ((state == CROSS_WAIT) && cross_acked && !cross_in_reset),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_xcap <= '0;
      error_xcap <= 1'b0;
    end else begin
      read_xcap <= adc_target_q ? {16'h0000, adc_read_hold} : core_read_hold[31:0];
      error_xcap <= !adc_target_q && core_read_hold[32];
    end
  end

  // READ DATA
  assign hrdata = (state == CROSS_DONE) ? read_xcap : reg_rdata;

endmodule
