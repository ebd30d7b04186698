// Top level of the Parkes-CTU unit.
module parkes_ctu
  import ctu_pkg::*;
(
  // ADC
  input  logic         clk_adc,
  input  logic         rst_adc_n,
  input  logic [383:0] adc_data,
  input  logic         adc_sync,

  // Hit link
  output logic [63:0]  hit_data,
  output logic         hit_valid,
  input  logic         hit_ready,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Core clock and test
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,        // taken up when the chains are stitched
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  assign scan_out = 16'h0000;

  // RESETS
  logic core_rst;
  logic adc_rst;
  logic hrst;
  logic adc_rst_in_core;
  logic hrst_in_core;
  logic core_rst_in_adc;
  logic hrst_in_adc;
  logic core_rst_in_hclk;
  logic adc_rst_in_hclk;

  ctu_reset_gen u_reset_gen (
    .clk_core         (clk_core),
    .clk_adc          (clk_adc),
    .hclk             (hclk),
    .rst_core_n       (rst_core_n),
    .rst_adc_n        (rst_adc_n),
    .hresetn          (hresetn),
    .test_mode        (test_mode),
    .core_rst         (core_rst),
    .adc_rst          (adc_rst),
    .hrst             (hrst),
    .adc_rst_in_core  (adc_rst_in_core),
    .hrst_in_core     (hrst_in_core),
    .core_rst_in_adc  (core_rst_in_adc),
    .hrst_in_adc      (hrst_in_adc),
    .core_rst_in_hclk (core_rst_in_hclk),
    .adc_rst_in_hclk  (adc_rst_in_hclk)
  );

  // Both ends of each trigger FIFO are cleared while either domain is in reset.
  // The read side also waits for the core channel enables to be reloaded after
  // a core reset. A record seen earlier would meet the reset enables, and be
  // popped and counted as a drop of a disabled channel.
  logic fifo_write_rst;
  logic fifo_read_rst;
  logic core_ch_en_valid;

  assign fifo_write_rst = adc_rst || core_rst_in_adc;
  assign fifo_read_rst = core_rst || adc_rst_in_core || !core_ch_en_valid;

  // SETTINGS, COUNTERS AND AHB
  logic [NUM_CH-1:0]     adc_ch_en;
  logic [NUM_CH*12-1:0]  threshold;
  logic [3:0]            base_shift;
  logic [11:0]           pre_margin;
  logic [11:0]           rise_thr;
  logic [NUM_CH-1:0]     overflow;
  logic [NUM_CH-1:0]     core_ch_en;
  logic                  grant;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]            grant_ch;       // banks flip on the grant alone
  // verilator lint_on UNUSEDSIGNAL
  logic                  retire_valid;
  logic                  retire_bank;
  logic                  done_valid;
  logic [2:0]            done_ch;
  logic                  done_bank;
  logic                  cfg_bank_next;
  logic [CORE_CFG_W-1:0] cfg0;
  logic [CORE_CFG_W-1:0] cfg1;
  logic [TAPS_W-1:0]     taps0;
  logic [TAPS_W-1:0]     taps1;
  logic [NUM_CH-1:0]     busy;
  logic [NUM_CH-1:0]     drop_pulse;
  logic [NUM_CH-1:0]     fold_pulse;
  logic                  hit_pulse;
  logic                  ref_req;
  logic                  ref_write;
  logic [7:0]            ref_addr;
  logic [31:0]           ref_wdata;
  logic                  ref_done;
  logic [31:0]           ref_rdata;

  ctu_control u_control (
    .clk_core         (clk_core),
    .clk_adc          (clk_adc),
    .hclk             (hclk),
    .test_en          (scan_en),
    .core_rst         (core_rst),
    .adc_rst          (adc_rst),
    .hrst             (hrst),
    .hrst_in_core     (hrst_in_core),
    .hrst_in_adc      (hrst_in_adc),
    .core_rst_in_hclk (core_rst_in_hclk),
    .adc_rst_in_hclk  (adc_rst_in_hclk),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .adc_ch_en        (adc_ch_en),
    .threshold        (threshold),
    .base_shift       (base_shift),
    .pre_margin       (pre_margin),
    .rise_thr         (rise_thr),
    .overflow         (overflow),
    .core_ch_en       (core_ch_en),
    .core_ch_en_valid (core_ch_en_valid),
    .grant            (grant),
    .retire_valid     (retire_valid),
    .retire_bank      (retire_bank),
    .done_valid       (done_valid),
    .done_bank        (done_bank),
    .cfg_bank_next    (cfg_bank_next),
    .cfg0             (cfg0),
    .cfg1             (cfg1),
    .taps0            (taps0),
    .taps1            (taps1),
    .busy             (busy),
    .drop_pulse       (drop_pulse),
    .fold_pulse       (fold_pulse),
    .hit_pulse        (hit_pulse),
    .ref_req          (ref_req),
    .ref_write        (ref_write),
    .ref_addr         (ref_addr),
    .ref_wdata        (ref_wdata),
    .ref_done         (ref_done),
    .ref_rdata        (ref_rdata)
  );

  // COARSE TIME
  logic [15:0] coarse;
  logic        epoch;
  logic [16:0] coarse_gray;

  ctu_coarse_time u_coarse (
    .clk         (clk_adc),
    .rst         (adc_rst),
    .sync_pin    (adc_sync),
    .coarse      (coarse),
    .epoch       (epoch),
    .coarse_gray (coarse_gray)
  );

  // FRONT ENDS
  logic [NUM_CH-1:0]      ring_wen;
  logic [NUM_CH*7-1:0]    ring_waddr;
  logic [NUM_CH*64-1:0]   ring_wdata;
  logic [NUM_CH-1:0]      rec_push;
  logic [NUM_CH*32-1:0]   rec_data;
  logic [NUM_CH-1:0]      rec_full;

  ctu_front_end u_fe_0 (
    .clk        (clk_adc),
    .rst        (adc_rst),
    .test_en    (scan_en),
    .adc_word   (adc_data[47:0]),
    .coarse     (coarse),
    .epoch      (epoch),
    .en         (adc_ch_en[0]),
    .threshold  (threshold[11:0]),
    .base_shift (base_shift),
    .pre_margin (pre_margin),
    .rise_thr   (rise_thr),
    .ring_wen   (ring_wen[0]),
    .ring_waddr (ring_waddr[6:0]),
    .ring_wdata (ring_wdata[63:0]),
    .rec_push   (rec_push[0]),
    .rec_data   (rec_data[31:0]),
    .rec_full   (rec_full[0]),
    .overflow   (overflow[0])
  );

  ctu_front_end u_fe_1 (
    .clk        (clk_adc),
    .rst        (adc_rst),
    .test_en    (scan_en),
    .adc_word   (adc_data[95:48]),
    .coarse     (coarse),
    .epoch      (epoch),
    .en         (adc_ch_en[1]),
    .threshold  (threshold[23:12]),
    .base_shift (base_shift),
    .pre_margin (pre_margin),
    .rise_thr   (rise_thr),
    .ring_wen   (ring_wen[1]),
    .ring_waddr (ring_waddr[13:7]),
    .ring_wdata (ring_wdata[127:64]),
    .rec_push   (rec_push[1]),
    .rec_data   (rec_data[63:32]),
    .rec_full   (rec_full[1]),
    .overflow   (overflow[1])
  );

  ctu_front_end u_fe_2 (
    .clk        (clk_adc),
    .rst        (adc_rst),
    .test_en    (scan_en),
    .adc_word   (adc_data[143:96]),
    .coarse     (coarse),
    .epoch      (epoch),
    .en         (adc_ch_en[2]),
    .threshold  (threshold[35:24]),
    .base_shift (base_shift),
    .pre_margin (pre_margin),
    .rise_thr   (rise_thr),
    .ring_wen   (ring_wen[2]),
    .ring_waddr (ring_waddr[20:14]),
    .ring_wdata (ring_wdata[191:128]),
    .rec_push   (rec_push[2]),
    .rec_data   (rec_data[95:64]),
    .rec_full   (rec_full[2]),
    .overflow   (overflow[2])
  );

  ctu_front_end u_fe_3 (
    .clk        (clk_adc),
    .rst        (adc_rst),
    .test_en    (scan_en),
    .adc_word   (adc_data[191:144]),
    .coarse     (coarse),
    .epoch      (epoch),
    .en         (adc_ch_en[3]),
    .threshold  (threshold[47:36]),
    .base_shift (base_shift),
    .pre_margin (pre_margin),
    .rise_thr   (rise_thr),
    .ring_wen   (ring_wen[3]),
    .ring_waddr (ring_waddr[27:21]),
    .ring_wdata (ring_wdata[255:192]),
    .rec_push   (rec_push[3]),
    .rec_data   (rec_data[127:96]),
    .rec_full   (rec_full[3]),
    .overflow   (overflow[3])
  );

  ctu_front_end u_fe_4 (
    .clk        (clk_adc),
    .rst        (adc_rst),
    .test_en    (scan_en),
    .adc_word   (adc_data[239:192]),
    .coarse     (coarse),
    .epoch      (epoch),
    .en         (adc_ch_en[4]),
    .threshold  (threshold[59:48]),
    .base_shift (base_shift),
    .pre_margin (pre_margin),
    .rise_thr   (rise_thr),
    .ring_wen   (ring_wen[4]),
    .ring_waddr (ring_waddr[34:28]),
    .ring_wdata (ring_wdata[319:256]),
    .rec_push   (rec_push[4]),
    .rec_data   (rec_data[159:128]),
    .rec_full   (rec_full[4]),
    .overflow   (overflow[4])
  );

  ctu_front_end u_fe_5 (
    .clk        (clk_adc),
    .rst        (adc_rst),
    .test_en    (scan_en),
    .adc_word   (adc_data[287:240]),
    .coarse     (coarse),
    .epoch      (epoch),
    .en         (adc_ch_en[5]),
    .threshold  (threshold[71:60]),
    .base_shift (base_shift),
    .pre_margin (pre_margin),
    .rise_thr   (rise_thr),
    .ring_wen   (ring_wen[5]),
    .ring_waddr (ring_waddr[41:35]),
    .ring_wdata (ring_wdata[383:320]),
    .rec_push   (rec_push[5]),
    .rec_data   (rec_data[191:160]),
    .rec_full   (rec_full[5]),
    .overflow   (overflow[5])
  );

  ctu_front_end u_fe_6 (
    .clk        (clk_adc),
    .rst        (adc_rst),
    .test_en    (scan_en),
    .adc_word   (adc_data[335:288]),
    .coarse     (coarse),
    .epoch      (epoch),
    .en         (adc_ch_en[6]),
    .threshold  (threshold[83:72]),
    .base_shift (base_shift),
    .pre_margin (pre_margin),
    .rise_thr   (rise_thr),
    .ring_wen   (ring_wen[6]),
    .ring_waddr (ring_waddr[48:42]),
    .ring_wdata (ring_wdata[447:384]),
    .rec_push   (rec_push[6]),
    .rec_data   (rec_data[223:192]),
    .rec_full   (rec_full[6]),
    .overflow   (overflow[6])
  );

  ctu_front_end u_fe_7 (
    .clk        (clk_adc),
    .rst        (adc_rst),
    .test_en    (scan_en),
    .adc_word   (adc_data[383:336]),
    .coarse     (coarse),
    .epoch      (epoch),
    .en         (adc_ch_en[7]),
    .threshold  (threshold[95:84]),
    .base_shift (base_shift),
    .pre_margin (pre_margin),
    .rise_thr   (rise_thr),
    .ring_wen   (ring_wen[7]),
    .ring_waddr (ring_waddr[55:49]),
    .ring_wdata (ring_wdata[511:448]),
    .rec_push   (rec_push[7]),
    .rec_data   (rec_data[255:224]),
    .rec_full   (rec_full[7]),
    .overflow   (overflow[7])
  );

  // TRIGGER FIFOS
  logic [NUM_CH-1:0]    tf_full;
  logic [NUM_CH-1:0]    tf_empty;
  logic [NUM_CH*32-1:0] tf_head;
  logic [NUM_CH-1:0]    tf_pop;

  // A core reset clears the read pointers before the write sides see their
  // reset, and the two copies can land on the same clk_adc edge. Full is
  // masked while the core reset reaches the ADC side, so the old write pointer
  // against the cleared read pointer never counts a record as an overflow.
  assign rec_full = tf_full & ~{NUM_CH{core_rst_in_adc}};

  ctu_trigger_fifo u_tfifo_0 (
    .wclk  (clk_adc),
    .wrst  (fifo_write_rst),
    .test_en (scan_en),
    .push  (rec_push[0]),
    .wdata (rec_data[31:0]),
    .full  (tf_full[0]),
    .rclk  (clk_core),
    .rrst  (fifo_read_rst),
    .pop   (tf_pop[0]),
    .rdata (tf_head[31:0]),
    .empty (tf_empty[0])
  );

  ctu_trigger_fifo u_tfifo_1 (
    .wclk  (clk_adc),
    .wrst  (fifo_write_rst),
    .test_en (scan_en),
    .push  (rec_push[1]),
    .wdata (rec_data[63:32]),
    .full  (tf_full[1]),
    .rclk  (clk_core),
    .rrst  (fifo_read_rst),
    .pop   (tf_pop[1]),
    .rdata (tf_head[63:32]),
    .empty (tf_empty[1])
  );

  ctu_trigger_fifo u_tfifo_2 (
    .wclk  (clk_adc),
    .wrst  (fifo_write_rst),
    .test_en (scan_en),
    .push  (rec_push[2]),
    .wdata (rec_data[95:64]),
    .full  (tf_full[2]),
    .rclk  (clk_core),
    .rrst  (fifo_read_rst),
    .pop   (tf_pop[2]),
    .rdata (tf_head[95:64]),
    .empty (tf_empty[2])
  );

  ctu_trigger_fifo u_tfifo_3 (
    .wclk  (clk_adc),
    .wrst  (fifo_write_rst),
    .test_en (scan_en),
    .push  (rec_push[3]),
    .wdata (rec_data[127:96]),
    .full  (tf_full[3]),
    .rclk  (clk_core),
    .rrst  (fifo_read_rst),
    .pop   (tf_pop[3]),
    .rdata (tf_head[127:96]),
    .empty (tf_empty[3])
  );

  ctu_trigger_fifo u_tfifo_4 (
    .wclk  (clk_adc),
    .wrst  (fifo_write_rst),
    .test_en (scan_en),
    .push  (rec_push[4]),
    .wdata (rec_data[159:128]),
    .full  (tf_full[4]),
    .rclk  (clk_core),
    .rrst  (fifo_read_rst),
    .pop   (tf_pop[4]),
    .rdata (tf_head[159:128]),
    .empty (tf_empty[4])
  );

  ctu_trigger_fifo u_tfifo_5 (
    .wclk  (clk_adc),
    .wrst  (fifo_write_rst),
    .test_en (scan_en),
    .push  (rec_push[5]),
    .wdata (rec_data[191:160]),
    .full  (tf_full[5]),
    .rclk  (clk_core),
    .rrst  (fifo_read_rst),
    .pop   (tf_pop[5]),
    .rdata (tf_head[191:160]),
    .empty (tf_empty[5])
  );

  ctu_trigger_fifo u_tfifo_6 (
    .wclk  (clk_adc),
    .wrst  (fifo_write_rst),
    .test_en (scan_en),
    .push  (rec_push[6]),
    .wdata (rec_data[223:192]),
    .full  (tf_full[6]),
    .rclk  (clk_core),
    .rrst  (fifo_read_rst),
    .pop   (tf_pop[6]),
    .rdata (tf_head[223:192]),
    .empty (tf_empty[6])
  );

  ctu_trigger_fifo u_tfifo_7 (
    .wclk  (clk_adc),
    .wrst  (fifo_write_rst),
    .test_en (scan_en),
    .push  (rec_push[7]),
    .wdata (rec_data[255:224]),
    .full  (tf_full[7]),
    .rclk  (clk_core),
    .rrst  (fifo_read_rst),
    .pop   (tf_pop[7]),
    .rdata (tf_head[255:224]),
    .empty (tf_empty[7])
  );

  // RINGS
  logic [NUM_CH-1:0]    ring_ren;
  logic [6:0]           ring_raddr;
  logic [NUM_CH*64-1:0] ring_rdata;

  ctu_ring_ram u_ring_0 (
    .wclk    (clk_adc),
    .wen     (ring_wen[0]),
    .waddr   (ring_waddr[6:0]),
    .wdata   (ring_wdata[63:0]),
    .rclk    (clk_core),
    .ren     (ring_ren[0]),
    .raddr   (ring_raddr),
    .rdata   (ring_rdata[63:0]),
    .test_en (scan_en)
  );

  ctu_ring_ram u_ring_1 (
    .wclk    (clk_adc),
    .wen     (ring_wen[1]),
    .waddr   (ring_waddr[13:7]),
    .wdata   (ring_wdata[127:64]),
    .rclk    (clk_core),
    .ren     (ring_ren[1]),
    .raddr   (ring_raddr),
    .rdata   (ring_rdata[127:64]),
    .test_en (scan_en)
  );

  ctu_ring_ram u_ring_2 (
    .wclk    (clk_adc),
    .wen     (ring_wen[2]),
    .waddr   (ring_waddr[20:14]),
    .wdata   (ring_wdata[191:128]),
    .rclk    (clk_core),
    .ren     (ring_ren[2]),
    .raddr   (ring_raddr),
    .rdata   (ring_rdata[191:128]),
    .test_en (scan_en)
  );

  ctu_ring_ram u_ring_3 (
    .wclk    (clk_adc),
    .wen     (ring_wen[3]),
    .waddr   (ring_waddr[27:21]),
    .wdata   (ring_wdata[255:192]),
    .rclk    (clk_core),
    .ren     (ring_ren[3]),
    .raddr   (ring_raddr),
    .rdata   (ring_rdata[255:192]),
    .test_en (scan_en)
  );

  ctu_ring_ram u_ring_4 (
    .wclk    (clk_adc),
    .wen     (ring_wen[4]),
    .waddr   (ring_waddr[34:28]),
    .wdata   (ring_wdata[319:256]),
    .rclk    (clk_core),
    .ren     (ring_ren[4]),
    .raddr   (ring_raddr),
    .rdata   (ring_rdata[319:256]),
    .test_en (scan_en)
  );

  ctu_ring_ram u_ring_5 (
    .wclk    (clk_adc),
    .wen     (ring_wen[5]),
    .waddr   (ring_waddr[41:35]),
    .wdata   (ring_wdata[383:320]),
    .rclk    (clk_core),
    .ren     (ring_ren[5]),
    .raddr   (ring_raddr),
    .rdata   (ring_rdata[383:320]),
    .test_en (scan_en)
  );

  ctu_ring_ram u_ring_6 (
    .wclk    (clk_adc),
    .wen     (ring_wen[6]),
    .waddr   (ring_waddr[48:42]),
    .wdata   (ring_wdata[447:384]),
    .rclk    (clk_core),
    .ren     (ring_ren[6]),
    .raddr   (ring_raddr),
    .rdata   (ring_rdata[447:384]),
    .test_en (scan_en)
  );

  ctu_ring_ram u_ring_7 (
    .wclk    (clk_adc),
    .wen     (ring_wen[7]),
    .waddr   (ring_waddr[55:49]),
    .wdata   (ring_wdata[511:448]),
    .rclk    (clk_core),
    .ren     (ring_ren[7]),
    .raddr   (ring_raddr),
    .rdata   (ring_rdata[511:448]),
    .test_en (scan_en)
  );

  // WINDOW PATH
  logic        win_ready;
  logic        win_start;
  logic [2:0]  win_ch;
  logic        win_bank;
  logic [15:0] win_coarse;
  logic [1:0]  win_offset;
  logic        win_pileup;
  logic        pts_valid;
  logic [47:0] pts_data;

  ctu_window_path u_window (
    .clk           (clk_core),
    .rst           (core_rst),
    .test_en       (scan_en),
    .ch_en         (core_ch_en),
    .tf_empty      (tf_empty),
    .tf_head       (tf_head),
    .tf_pop        (tf_pop),
    .coarse_gray   (coarse_gray),
    .ring_ren      (ring_ren),
    .ring_raddr    (ring_raddr),
    .ring_rdata    (ring_rdata),
    .cfg_bank_next (cfg_bank_next),
    .grant         (grant),
    .grant_ch      (grant_ch),
    .taps0         (taps0),
    .taps1         (taps1),
    .busy          (busy),
    .drop_pulse    (drop_pulse),
    .retire_valid  (retire_valid),
    .retire_bank   (retire_bank),
    .done_valid    (done_valid),
    .done_ch       (done_ch),
    .win_ready     (win_ready),
    .win_start     (win_start),
    .win_ch        (win_ch),
    .win_bank      (win_bank),
    .win_coarse    (win_coarse),
    .win_offset    (win_offset),
    .win_pileup    (win_pileup),
    .pts_valid     (pts_valid),
    .pts_data      (pts_data)
  );

  // ENGINE
  logic        refram_wen;
  logic [6:0]  refram_waddr;
  logic [63:0] refram_wdata;
  logic [63:0] refram_wmask;
  logic        refram_ren;
  logic [6:0]  refram_raddr;
  logic [63:0] refram_rdata;
  logic        hitram_wen;
  logic [5:0]  hitram_waddr;
  logic [63:0] hitram_wdata;
  logic        hitram_ren;
  logic [5:0]  hitram_raddr;
  logic [63:0] hitram_rdata;

  ctu_engine u_engine (
    .clk          (clk_core),
    .rst          (core_rst),
    .test_en      (scan_en),
    .win_ready    (win_ready),
    .win_start    (win_start),
    .win_ch       (win_ch),
    .win_bank     (win_bank),
    .win_coarse   (win_coarse),
    .win_offset   (win_offset),
    .win_pileup   (win_pileup),
    .pts_valid    (pts_valid),
    .pts_data     (pts_data),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .done_valid   (done_valid),
    .done_ch      (done_ch),
    .done_bank    (done_bank),
    .fold_pulse   (fold_pulse),
    .hit_pulse    (hit_pulse),
    .ref_req      (ref_req),
    .ref_write    (ref_write),
    .ref_addr     (ref_addr),
    .ref_wdata    (ref_wdata),
    .ref_done     (ref_done),
    .ref_rdata    (ref_rdata),
    .refram_wen   (refram_wen),
    .refram_waddr (refram_waddr),
    .refram_wdata (refram_wdata),
    .refram_wmask (refram_wmask),
    .refram_ren   (refram_ren),
    .refram_raddr (refram_raddr),
    .refram_rdata (refram_rdata),
    .hitram_wen   (hitram_wen),
    .hitram_waddr (hitram_waddr),
    .hitram_wdata (hitram_wdata),
    .hitram_ren   (hitram_ren),
    .hitram_raddr (hitram_raddr),
    .hitram_rdata (hitram_rdata),
    .hit_data     (hit_data),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready)
  );

  // REFERENCE AND HIT FIFO MEMORIES
  ctu_ref_ram u_reference (
    .clk     (clk_core),
    .test_en (scan_en),
    .wen     (refram_wen),
    .waddr   (refram_waddr),
    .wdata   (refram_wdata),
    .wmask   (refram_wmask),
    .ren     (refram_ren),
    .raddr   (refram_raddr),
    .rdata   (refram_rdata)
  );

  ctu_hit_ram u_hit_fifo (
    .clk     (clk_core),
    .test_en (scan_en),
    .wen     (hitram_wen),
    .waddr   (hitram_waddr),
    .wdata   (hitram_wdata),
    .ren     (hitram_ren),
    .raddr   (hitram_raddr),
    .rdata   (hitram_rdata)
  );

endmodule
