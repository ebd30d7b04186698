// FURTHER RUNS

// PULSE SOURCE

bit source_running = 1'b0;
bit source_request [8];
int source_age [8];
int source_sent [8];

task automatic run_source();
  logic [383:0] word;
  while (source_running) begin
    @(negedge clk_adc);
    word = '0;
    for (int c = 0; c < 8; c++) begin
      if (source_request[c]) begin
        source_request[c] = 1'b0;
        source_age[c] = 0;
        source_sent[c]++;
      end
      if (source_age[c] < 6)
        for (int position = 0; position < 4; position++)
          word[48 * c + 12 * position +: 12] = 12'(pulse_sample(4 * source_age[c] + position));
      if (source_age[c] < 1000)
        source_age[c]++;
    end
    adc_data = word;
  end
  adc_data = '0;
endtask

task automatic start_source();
  for (int c = 0; c < 8; c++) begin
    source_request[c] = 1'b0;
    source_age[c] = 1000;
    source_sent[c] = 0;
  end
  source_running = 1'b1;
  fork
    run_source();
  join_none
endtask

task automatic clear_source_counts();
  for (int c = 0; c < 8; c++)
    source_sent[c] = 0;
endtask

// One pulse on each channel of the mask, starting at the next ADC word.
task automatic send_pulses(input logic [7:0] channels);
  for (int c = 0; c < 8; c++)
    if (channels[c])
      source_request[c] = 1'b1;
endtask

task automatic wait_words(input int words);
  repeat (words)
    @(negedge clk_adc);
endtask

task automatic settle_hits();
  last_hit_cycle = core_cycles;
  while (core_cycles - last_hit_cycle < 1000)
    @(posedge clk_core);
endtask

task automatic apply_now();
  write_okay(APPLY_ADDR, 32'h1);
  wait_apply();
endtask

task automatic write_all_references();
  for (int c = 0; c < 8; c++)
    for (int point = 0; point < 32; point++)
      write_okay(ref_addr(c, point), learned_point(point, 10, 1024));
endtask

// Every default tap is even, so halving them is exact and each phase then sums to 128.
function automatic int shaped_tap(input int phase, input int tap, input bit halved);
  return halved ? default_tap(phase, tap) / 2 : default_tap(phase, tap);
endfunction

// Largest of the 40 interpolated points of the fixed pulse, for x[j] = sample j.
function automatic int expected_amplitude(input bit halved);
  int peak = -2048;
  int acc;
  int value;
  for (int point = 0; point < 40; point++) begin
    acc = 0;
    for (int tap = 0; tap < 4; tap++)
      acc += shaped_tap(point % 4, tap, halved) * pulse_sample(point / 4 + tap);
    value = (acc + 256) >>> 9;
    value = value > 2047 ? 2047 : value < -2048 ? -2048 : value;
    if (value > peak)
      peak = value;
  end
  return peak;
endfunction

task automatic write_taps(input bit halved);
  for (int phase = 0; phase < 4; phase++)
    for (int tap = 0; tap < 4; tap++)
      write_okay(tap_addr(phase, tap), 32'(shaped_tap(phase, tap, halved)) & 32'h3FF);
endtask

// SETTING BANKS ACROSS APPLY AND HRESETN

localparam logic [7:0] BANK_CHANNELS = 8'h21;
localparam int         BANK_PULSES = 3;
localparam int         BANK_SPACING = 60;       // words between pulse rounds

task automatic bank_pulses(input string when, input int amplitude);
  int first = hit_count;
  int seen = 0;
  int expected_hits = 0;
  clear_source_counts();
  for (int round = 0; round < BANK_PULSES; round++) begin
    send_pulses(BANK_CHANNELS);
    wait_words(BANK_SPACING);
  end
  settle_hits();
  for (int c = 0; c < 8; c++)
    expected_hits += source_sent[c];
  for (int i = first; i < hit_count && i < HIT_MAX; i++) begin
    seen++;
    if (!BANK_CHANNELS[hit_channel(hit_log[i])])
      fail($sformatf("%s: hit %h of a disabled channel", when, hit_log[i]));
    else if (int'($signed(hit_log[i][37:26])) != amplitude)
      fail($sformatf("%s: hit %h has amplitude %0d, expected %0d",
                     when, hit_log[i], $signed(hit_log[i][37:26]), amplitude));
  end
  if (seen != expected_hits)
    fail($sformatf("%s: %0d hits for %0d pulses", when, seen, expected_hits));
  $display("%s: %0d hits, amplitude %0d expected", when, seen, amplitude);
endtask

task automatic run_banks();
  int full_scale = expected_amplitude(1'b0);
  int half_scale = expected_amplitude(1'b1);

  stage = "banks, setup";
  power_up_reset();
  write_all_references();
  write_okay(CTRL_ADDR, 32'(BANK_CHANNELS));
  apply_now();
  wait_words(80);

  stage = "banks, default taps";
  bank_pulses("default taps", full_scale);

  // The halved taps wait in the pending shadow, since no event is granted
  // before hresetn. They must reach the bank of the first grant after it.
  stage = "banks, halved taps across hresetn";
  write_taps(1'b1);
  apply_now();
  @(negedge hclk);
  hresetn = 1'b0;
  repeat (30)
    @(negedge hclk);
  hresetn = 1'b1;
  expect_read(CTRL_ADDR, 32'h0, 32'hFFFF, "after hresetn,");
  expect_read(tap_addr(1, 2), 32'(default_tap(1, 2)), 32'h3FF, "after hresetn,");
  bank_pulses("halved taps applied before hresetn", half_scale);

  stage = "banks, default taps again";
  write_okay(CTRL_ADDR, 32'(BANK_CHANNELS));
  apply_now();
  bank_pulses("default taps applied again", full_scale);
endtask

// TRIGGER FIFO DEPTH

localparam int DEPTH_CHANNEL = 0;
localparam int DEPTH_EARLY = 2;     // records through the FIFO before the stall
localparam int DEPTH_SPACING = 8;   // words between queued pulses

// Two records first move the read pointer of the FIFO to 2, so the full
// flag is judged with a pointer whose Gray code has bit 1 set.
task automatic run_fifo_depth();
  logic [31:0] hits;
  logic [31:0] previous = '1;
  logic [31:0] drops;
  logic [31:0] overflows;
  int first;
  int taken [8];
  bit stalled = 1'b0;

  stage = "fifo depth, setup";
  power_up_reset();
  write_okay(CTRL_ADDR, 32'h0000_00FF);
  apply_now();
  wait_words(80);
  clear_source_counts();
  first = hit_count;

  stage = "fifo depth, early records";
  for (int round = 0; round < DEPTH_EARLY; round++) begin
    send_pulses(8'(1 << DEPTH_CHANNEL));
    wait_words(60);
  end
  settle_hits();
  if (hit_count - first != DEPTH_EARLY)
    fail($sformatf("%0d hits for the %0d early pulses of channel %0d", hit_count - first, DEPTH_EARLY, DEPTH_CHANNEL));

  // STALL THE ENGINE
  // With hit_ready low the hit FIFO fills, and then no event is granted.
  stage = "fifo depth, stall";
  ready_mode = READY_LOW;
  for (int round = 0; round < 120 && !stalled; round++) begin
    send_pulses(~8'(1 << DEPTH_CHANNEL));
    wait_words(12);
    if (round % 8 == 7) begin
      read_okay(HITS_ADDR, hits);
      stalled = hits == previous && hits >= 64;
      previous = hits;
    end
  end
  if (!stalled)
    fail($sformatf("HITS still moves at %0d with hit_ready low", previous));
  wait_words(20);
  expect_read(overflows_addr(DEPTH_CHANNEL), 32'h0, 32'hFFFF, "before the queued pulses,");

  // QUEUE FOUR, THEN ONE MORE
  stage = "fifo depth, queue";
  for (int pulse = 0; pulse < 4; pulse++) begin
    send_pulses(8'(1 << DEPTH_CHANNEL));
    wait_words(DEPTH_SPACING);
  end
  wait_words(4);
  expect_read(overflows_addr(DEPTH_CHANNEL), 32'h0, 32'hFFFF, "four records queued in a stalled engine,");
  send_pulses(8'(1 << DEPTH_CHANNEL));
  wait_words(DEPTH_SPACING);
  expect_read(overflows_addr(DEPTH_CHANNEL), 32'h1, 32'hFFFF, "a fifth record queued in a stalled engine,");
  read_okay(HITS_ADDR, hits);
  if (hits != previous)
    fail($sformatf("HITS moved from %0d to %0d while the engine was stalled", previous, hits));

  // RELEASE AND ACCOUNT
  stage = "fifo depth, drain";
  ready_mode = READY_ALWAYS;
  settle_hits();
  for (int c = 0; c < 8; c++)
    taken[c] = 0;
  for (int i = first; i < hit_count && i < HIT_MAX; i++)
    taken[hit_channel(hit_log[i])]++;
  for (int c = 0; c < 8; c++) begin
    read_okay(drops_addr(c), drops);
    read_okay(overflows_addr(c), overflows);
    $display("channel %0d: %0d of %0d hits, DROPS %0d, OVERFLOWS %0d",
             c, taken[c], source_sent[c], drops[15:0], overflows[15:0]);
    if (taken[c] + int'(drops[15:0]) + int'(overflows[15:0]) != source_sent[c])
      fail($sformatf("channel %0d: %0d received + %0d drops + %0d overflows is not %0d triggers",
                     c, taken[c], drops[15:0], overflows[15:0], source_sent[c]));
  end
  read_okay(HITS_ADDR, hits);
  if (hits != 32'(hit_count - hits_before_core_release))
    fail($sformatf("HITS reads %0d, %0d records were taken", hits, hit_count - hits_before_core_release));
endtask

// DISPATCH

task automatic run_more(input string name, output bit handled);
  handled = 1'b1;
  if (name == "banks_fifo") begin
    watchdog_ns = 120000.0;
    start_source();
    run_banks();
    run_fifo_depth();
  end else begin
    handled = 1'b0;
  end
endtask
