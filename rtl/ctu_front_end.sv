// Channel front end with pin capture, baseline, trigger tests, ring write and trigger record.
module ctu_front_end (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic [47:0] adc_word,
  input  logic [15:0] coarse,
  input  logic        epoch,
  input  logic        en,
  input  logic [11:0] threshold,
  input  logic [3:0]  base_shift,
  input  logic [11:0] pre_margin,
  input  logic [11:0] rise_thr,
  output logic        ring_wen,
  output logic [6:0]  ring_waddr,
  output logic [63:0] ring_wdata,
  output logic        rec_push,
  output logic [31:0] rec_data,
  input  logic        rec_full,
  output logic        overflow
);

  // The sample minus the base exceeds the limit, all three unsigned.
  function automatic logic exceeds(input logic [11:0] value, input logic [11:0] base,
                                   input logic [11:0] limit);
    logic signed [12:0] diff;
    diff = $signed({1'b0, value}) - $signed({1'b0, base});
    return diff > $signed({1'b0, limit});
  endfunction

  // CLOCK GATE

  logic gclk;
  logic gate_en;
  logic en_work;
  logic write_q;
  logic rec_ready;
  logic rec_valid;

  // The clock runs on until the last ring write and record pulse have returned to 0.
  assign gate_en = en | en_work | write_q | rec_ready | rec_valid;

  // The register groups below take their own gates from clk, each opened only
  // where this gate is open, so that no gate stands behind another.
  logic clock_on;

  assign clock_on = gate_en || rst;

  ctu_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // PIN CAPTURE

  logic [47:0] cap_word;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cap_word <= '0;
    end else begin
      cap_word <= adc_word;
    end
  end

  // WORKING SETTINGS

  logic [11:0] thr_work;
  logic [3:0]  shift_work;
  logic [11:0] margin_work;
  logic [11:0] rise_work;
  logic        open_next;
  logic        settings_gclk;

  // The copies load only when an applied setting differs from them, which
  // leaves their contents as they were and their clock still between applies.
  logic settings_change;

  assign settings_change = en_work != en || thr_work != threshold || shift_work != base_shift
                         || margin_work != pre_margin || rise_work != rise_thr;

  ctu_clock_gate u_settings_gate (
    .clk     (clk),
    .en      (clock_on && !open_next && settings_change),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (settings_gclk)
  );

  always_ff @(posedge settings_gclk) begin
    if (rst) begin
      en_work <= 1'b0;
      thr_work <= '0;
      shift_work <= '0;
      margin_work <= '0;
      rise_work <= '0;
    end else begin
      en_work <= en;
      thr_work <= threshold;
      shift_work <= base_shift;
      margin_work <= pre_margin;
      rise_work <= rise_thr;
    end
  end

  // SAMPLE TESTS

  logic [47:0] write_word;
  logic [15:0] write_tag;
  logic        write_epoch;
  logic [19:0] base;
  logic [11:0] base_int;
  logic [11:0] sample [4];
  logic [11:0] previous [4];   // samples of the word before
  logic [11:0] prior [4];
  logic [3:0]  above;
  logic [3:0]  crossing;
  logic [3:0]  fall;
  logic [3:0]  rise;
  logic [3:0]  margin_now;
  logic [3:0]  margin_prev;

  assign base_int = base[19:8];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample[i] = cap_word[12*i +: 12];
      previous[i] = write_word[12*i +: 12];
    end
    prior[0] = previous[3];
    for (int i = 1; i < 4; i++) begin
      prior[i] = sample[i-1];
    end

    for (int i = 0; i < 4; i++) begin
      above[i] = exceeds(sample[i], base_int, thr_work);
      crossing[i] = above[i] & ~exceeds(prior[i], base_int, thr_work);
      fall[i] = sample[i] <= prior[i];
      rise[i] = exceeds(sample[i], prior[i], rise_work);
      margin_now[i] = exceeds(sample[i], base_int, margin_work);
      margin_prev[i] = exceeds(previous[i], base_int, margin_work);
    end
  end

  // WINDOW TRACKING

  logic        win_open;   // a window covers the word in cap_word
  logic        win_last;   // the word holds the window's last sample
  logic [1:0]  win_pos;
  logic        win_peak;
  logic        win_pile;
  logic [15:0] win_coarse;
  logic        win_epoch;
  logic [6:0]  acquire_count;
  logic        acquired;
  logic        armed;
  logic [3:0]  allowed;
  logic        found;
  logic [1:0]  new_pos;
  logic        old_peak;
  logic        old_pile;
  logic        new_peak;
  logic        new_pile;

  // The first 64 words after reset or enable only acquire the baseline, so that a
  // pedestal above the threshold is found before any crossing is tested.
  assign acquired = acquire_count[6];
  assign armed = en_work & acquired;

  always_comb begin
    found = 1'b0;
    new_pos = '0;
    for (int i = 0; i < 4; i++) begin
      allowed[i] = armed & (~win_open | (win_last & (i > win_pos)));
      if (!found && crossing[i] && allowed[i]) begin
        found = 1'b1;
        new_pos = 2'(i);
      end
    end

    // closing window, samples up to n + 8
    old_peak = win_peak;
    old_pile = win_pile;
    for (int i = 0; i < 4; i++) begin
      if (!win_last || i <= win_pos) begin
        old_pile = old_pile | crossing[i] | (old_peak & rise[i]);
        old_peak = old_peak | fall[i];
      end
    end

    // opening window, x[0] to x[2] and samples after n
    new_peak = 1'b0;
    new_pile = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (i >= int'(new_pos)) begin
        if (!(new_pos == 2'd0 && i == 3)) begin
          new_pile = new_pile | margin_prev[i];
        end
      end else if (i != int'(new_pos) - 1) begin
        new_pile = new_pile | margin_now[i];
      end
      if (i > new_pos) begin
        new_pile = new_pile | crossing[i] | (new_peak & rise[i]);
        new_peak = new_peak | fall[i];
      end
    end
  end

  assign open_next = (win_open & ~win_last) | found;

  always_ff @(posedge gclk) begin
    if (rst) begin
      win_open <= 1'b0;
      win_last <= 1'b0;
      win_pos <= '0;
      win_peak <= 1'b0;
      win_pile <= 1'b0;
      acquire_count <= '0;
    end else begin
      if (win_open && !win_last) begin
        win_last <= 1'b1;
        win_peak <= old_peak;
        win_pile <= old_pile;
      end else if (found) begin
        win_open <= 1'b1;
        win_last <= 1'b0;
        win_pos <= new_pos;
        win_peak <= new_peak;
        win_pile <= new_pile;
      end else begin
        win_open <= 1'b0;
      end

      if (!en_work) begin
        acquire_count <= '0;
      end else if (!acquired) begin
        acquire_count <= acquire_count + 7'd1;
      end
    end
  end

  // WINDOW STAMP

  logic stamp_gclk;

  ctu_clock_gate u_stamp_gate (
    .clk     (clk),
    .en      (clock_on && found),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (stamp_gclk)
  );

  always_ff @(posedge stamp_gclk) begin
    win_coarse <= write_tag;
    win_epoch <= write_epoch;
  end

  // BASELINE

  logic [13:0]        sum4;
  logic signed [20:0] base_diff;
  logic [19:0]        base_step;
  logic               base_gclk;

  always_comb begin
    sum4 = 14'(sample[0]) + 14'(sample[1]) + 14'(sample[2]) + 14'(sample[3]);
    base_diff = $signed({1'b0, sum4, 6'b0}) - $signed({1'b0, base});
    base_step = 20'(base_diff >>> shift_work);
  end

  ctu_clock_gate u_base_gate (
    .clk     (clk),
    .en      (clock_on && en_work && (!acquired || (!win_open && above == 4'b0))),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (base_gclk)
  );

  always_ff @(posedge base_gclk) begin
    if (rst) begin
      base <= '0;
    end else begin
      base <= base + base_step;
    end
  end

  // RING WRITE

  // The written word and its tag need no reset. The ring takes them only with
  // write_q, and the crossing tests read write_word only once armed, 64 words
  // after reset or enable.
  always_ff @(posedge gclk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= en_work;
    end
  end

  always_ff @(posedge gclk) begin
    write_word <= cap_word;
    write_tag <= coarse;
    write_epoch <= epoch;
  end

  assign ring_wen = write_q;
  assign ring_waddr = write_tag[6:0];
  assign ring_wdata = {write_tag, write_word};

  // TRIGGER RECORD

  // The record waits one more cycle, so that it enters the trigger FIFO one edge
  // after the word holding s[n+8] was written to the ring.
  always_ff @(posedge gclk) begin
    if (rst) begin
      rec_ready <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      rec_ready <= win_open & win_last;
      rec_valid <= rec_ready;
    end
  end

  logic record_gclk;

  ctu_clock_gate u_record_gate (
    .clk     (clk),
    .en      (clock_on && win_open && win_last),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    rec_data <= {win_epoch, old_pile, base_int, win_pos, win_coarse};
  end

  assign rec_push = rec_valid & ~rec_full;
  assign overflow = rec_valid & rec_full;

endmodule
