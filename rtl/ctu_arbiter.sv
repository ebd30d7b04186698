// Round-robin choice of the next window, with head aging and drops of the trigger FIFOs.
module ctu_arbiter (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   ch_en,
  input  logic [7:0]   tf_empty,
  input  logic [255:0] tf_head,
  output logic [7:0]   tf_pop,
  input  logic [15:0]  coarse_now,
  input  logic         epoch_now,
  input  logic         win_ready,
  input  logic         path_idle,
  output logic         pick,
  output logic [2:0]   pick_ch,
  output logic [31:0]  pick_rec,
  input  logic         fetch_drop,
  input  logic [2:0]   fetch_ch,
  input  logic         done_valid,
  input  logic [2:0]   done_ch,
  output logic [7:0]   busy,
  output logic [7:0]   drop_pulse
);

  localparam logic [15:0] AGE_LIMIT = 16'd116;

  // HEAD AGING

  logic [7:0]  old_now;
  logic [7:0]  too_old_q;
  logic [7:0]  pop_q;
  logic [7:0]  req_q;
  logic [15:0] age [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      age[c] = coarse_now - tf_head[32*c +: 16];
      old_now[c] = ~tf_empty[c] & ((age[c] > AGE_LIMIT) | (tf_head[32*c+31] != epoch_now));
    end
  end

  // The aging flag is one cycle old, so it is ignored in the cycle after a pop,
  // when it still describes the record that has just left.
  logic [7:0] aged;
  logic [7:0] disabled;
  logic [7:0] fetch_hot;
  logic [7:0] head_drop;
  logic [7:0] eligible;

  assign aged = too_old_q & ~pop_q & ~tf_empty;
  assign disabled = ~tf_empty & ~ch_en;
  assign fetch_hot = fetch_drop ? 8'(1) << fetch_ch : 8'd0;

  // A head drop waits one cycle behind a fetch drop of its own channel, so that
  // each drop gets its own pulse.
  assign head_drop = (aged | disabled) & ~fetch_hot;
  assign eligible = req_q & ~too_old_q & ch_en & ~tf_empty & ~busy;

  // ROUND ROBIN

  logic [2:0] last_ch;
  logic [2:0] candidate;
  logic [7:0] pick_hot;

  always_comb begin
    pick = 1'b0;
    pick_ch = '0;
    for (int step = 1; step <= 8; step++) begin
      candidate = last_ch + 3'(step);
      if (!pick && win_ready && path_idle && eligible[candidate]) begin
        pick = 1'b1;
        pick_ch = candidate;
      end
    end
  end

  assign pick_hot = pick ? 8'(1) << pick_ch : 8'd0;
  assign pick_rec = tf_head[32*pick_ch +: 32];
  assign tf_pop = pick_hot | head_drop;

  // STATE

  always_ff @(posedge clk) begin
    if (rst) begin
      too_old_q <= '0;
      pop_q <= '0;
      req_q <= '0;
      drop_pulse <= '0;
      last_ch <= 3'd7;
      busy <= '0;
    end else begin
      too_old_q <= old_now;
      pop_q <= tf_pop;
      req_q <= ~tf_empty & ch_en & ~busy & ~tf_pop;
      drop_pulse <= head_drop | fetch_hot;
      if (pick) begin
        last_ch <= pick_ch;
      end
      for (int c = 0; c < 8; c++) begin
        if (pick_hot[c]) begin
          busy[c] <= 1'b1;
        end else if (fetch_hot[c] || (done_valid && done_ch == 3'(c))) begin
          busy[c] <= 1'b0;
        end
      end
    end
  end

endmodule
