`timescale 1ns/1ps

module rx_dsp_tb;

  localparam int LANES = 6;
  localparam real PERIOD = 7.512;

  localparam logic [6:0] PAIR_EN    = 7'h20;
  localparam logic [6:0] ADAPT_EN   = 7'h21;
  localparam logic [6:0] LMS_SHIFT  = 7'h22;
  localparam logic [6:0] SNR_SHIFT  = 7'h23;
  localparam logic [6:0] PRED0      = 7'h24;
  localparam logic [6:0] DSP_STATUS = 7'h2d;
  localparam logic [6:0] COEF_SEL   = 7'h30;
  localparam logic [6:0] COEF_LO    = 7'h31;
  localparam logic [6:0] COEF_HI    = 7'h32;
  localparam logic [6:0] WINDOW_CMD = 7'h33;
  localparam logic [6:0] SMP_SEL    = 7'h34;
  localparam logic [6:0] SMP_DATA   = 7'h35;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_first = 1'b0;
  logic [1:0]  smp_pair = '0;
  logic [13:0] smp_data = '0;
  logic        dec_valid;
  logic [1:0]  dec_pair;
  logic [4:0]  dec_bits;
  logic        dsp_busy;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [6:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic        reg_ack;
  logic        reg_irq;
  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic [5:0]  bist_fail;
  logic [7:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  rx_dsp dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_first  (smp_first),
    .smp_pair   (smp_pair),
    .smp_data   (smp_data),
    .dec_valid  (dec_valid),
    .dec_pair   (dec_pair),
    .dec_bits   (dec_bits),
    .dsp_busy   (dsp_busy),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .reg_irq    (reg_irq),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // WATCHDOG

  initial begin
    #3ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // REGISTER ACCESS

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_we    <= 1'b1;
    reg_addr  <= address;
    reg_wdata <= data;
    do @(posedge clk); while (!reg_ack);
    reg_req <= 1'b0;
    do @(posedge clk); while (reg_ack);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    @(posedge clk);
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= address;
    do @(posedge clk); while (!reg_ack);
    data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge clk); while (reg_ack);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h", address, data, expected));
    end
  endtask

  task automatic window_wait();
    logic [15:0] status;
    do reg_read(DSP_STATUS, status); while (status[2]);
  endtask

  // SAMPLE SOURCE
  // The chip top sends one word a cycle at most, only while its registered
  // copy of smp_ready is high, and here no faster than one every gap cycles.

  logic [16:0] words [$];
  logic        ready_copy = 1'b0;
  int          gap = 6;
  int          gap_count = 0;
  int          sent = 0;

  always @(posedge clk) begin
    ready_copy <= smp_ready;
    smp_valid  <= 1'b0;
    if (gap_count > 0) begin
      gap_count <= gap_count - 1;
    end else if (ready_copy && words.size() != 0) begin
      {smp_first, smp_pair, smp_data} <= words.pop_front();
      smp_valid <= 1'b1;
      sent++;
      gap_count <= gap + (sent % 2) - 1;
    end
  end

  // REFERENCE FFE

  int unsigned symbol = 0;
  int          history [4][64];
  int          coef    [4][8][LANES];
  int          pending_even [4][$];
  int          pending_odd  [4][$];
  int          step_error   [4][$];
  int          slot_number  [4];
  int          outputs = 0;
  logic [3:0]  adapt = '0;
  int          shift = 16;

  function automatic int sample_value(int pair, int index);
    longint value;
    value = ((longint'(pair) * 977 + longint'(index) * 3361 + 1234) * 7919) % 16384;
    return int'(value) - 8192;
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return int'(high);
    if (value < -high - 1) return int'(-high - 1);
    return int'(value);
  endfunction

  task automatic queue_frame();
    for (int pair = 0; pair < 4; pair++) begin
      int even;
      int odd;
      even = sample_value(pair, 2 * symbol);
      odd  = sample_value(pair, 2 * symbol + 1);
      words.push_back({pair == 0, 2'(pair), 14'(even)});
      words.push_back({1'b0, 2'(pair), 14'(odd)});
      pending_even[pair].push_back(even);
      pending_odd[pair].push_back(odd);
    end
    symbol++;
  endtask

  function automatic int convolve(int pair);
    longint total;
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 8; t++) begin
        total += (longint'(history[pair][8 * l + t]) * longint'(coef[pair][t][l] >>> 8)) >>> 12;
      end
    end
    return saturate(total >>> 2, 16);
  endfunction

  task automatic reference_slot(int pair, output int y);
    int n;
    int phase;
    int k;
    n = slot_number[pair];
    y = convolve(pair);

    phase = (n - 2) % 4;
    k = n - 2 - phase;
    if (adapt[pair] && n >= 2) begin
      for (int j = 6 - 2 * phase; j <= 7 - 2 * phase; j++) begin
        for (int l = 0; l < LANES; l++) begin
          longint increment;
          increment = (-(longint'(step_error[pair][k]) * longint'(history[pair][8 * l + j + 2 * (n - k)]))) >>> shift;
          coef[pair][j][l] = saturate(longint'(coef[pair][j][l]) + increment, 24);
        end
      end
    end

    for (int d = 63; d >= 2; d--) begin
      history[pair][d] = history[pair][d - 2];
    end
    history[pair][0] = pending_odd[pair].pop_front();
    history[pair][1] = pending_even[pair].pop_front();
    slot_number[pair]++;
  endtask

  // Errors are kept for every step, so the reference can use any e[k].
  always @(posedge clk) begin
    if (dut.err_valid) begin
      step_error[dut.err_pair].push_back(int'($signed(dut.err)));
    end
  end

  always @(posedge clk) begin
    if (dut.y_valid) begin
      int expected;
      reference_slot(int'(dut.y_pair), expected);
      outputs++;
      if ($signed(dut.y) !== 16'(expected)) begin
        fail($sformatf("pair %0d slot %0d: y %0d, expected %0d", dut.y_pair, slot_number[dut.y_pair] - 1,
                       $signed(dut.y), expected));
      end
    end
  end

  // ACCESS ORDER
  // The macro pins carry the access issued in the cycle before, so they are
  // checked against the slot cycle one cycle late.

  logic       issue_active = 1'b0;
  logic [3:0] issue_cycle = '0;
  logic [1:0] issue_pair = '0;
  logic       issue_init = 1'b1;
  int         order_slots [4];
  int         current_slot = 0;
  int         write_backs = 0;
  int         windows_in_slot = 0;
  int         short_slots = 0;

  int bist_operations = 0;

  always @(posedge clk) begin
    if (dut.bist_men != 6'd0) begin
      bist_operations++;
    end
  end

  always @(posedge clk) begin
    issue_active <= dut.slot_active;
    issue_cycle  <= dut.slot_cycle;
    issue_pair   <= dut.slot_pair;
    issue_init   <= dut.init_active;
    if (dut.slot_active && dut.slot_cycle == 4'd11 && dut.u_slot_ctrl.slot_start) begin
      short_slots++;
    end
  end

  always @(negedge clk) begin
    if (rst_n && !issue_init) begin
      if (dut.bist_en && (dut.smp_men || dut.coef_men || dut.tb_men)) begin
        fail("functional access while the BIST port is selected");
      end
      if (dut.u_slot_ctrl.queue_count > 4'd8) begin
        fail("input queue overflow");
      end

      if (issue_active) begin
        if (issue_cycle == 4'd0) begin
          current_slot = order_slots[issue_pair];
          order_slots[issue_pair]++;
          if (pending_even[issue_pair].size() == 0) begin
            fail($sformatf("slot for pair %0d without samples", issue_pair));
          end else if ($signed(dut.slot_even) != 14'(pending_even[issue_pair][0])
                    || $signed(dut.slot_odd) != 14'(pending_odd[issue_pair][0])) begin
            fail($sformatf("pair %0d slot %0d: samples %0d %0d, expected %0d %0d", issue_pair, current_slot,
                           $signed(dut.slot_even), $signed(dut.slot_odd),
                           pending_even[issue_pair][0], pending_odd[issue_pair][0]));
          end
        end
        case (issue_cycle)
          4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7: begin
            if (!(dut.smp_men && dut.smp_ren && !dut.smp_wen && dut.smp_addr[5:4] == issue_pair)) begin
              fail($sformatf("cycle %0d: no tap read on the sample macros", issue_cycle));
            end
            if (!(dut.coef_men && dut.coef_ren && dut.coef_addr == {1'b0, issue_pair, issue_cycle[2:0]})) begin
              fail($sformatf("cycle %0d: no tap read on the coefficient macros", issue_cycle));
            end
          end
          4'd8, 4'd9: begin
            if (!(dut.smp_men && dut.smp_ren && !dut.smp_wen)) begin
              fail($sformatf("cycle %0d: no LMS sample read", issue_cycle));
            end
            if (dut.coef_men && !(issue_cycle == 4'd9 && dut.coef_wen)) begin
              fail($sformatf("cycle %0d: unexpected coefficient access", issue_cycle));
            end
          end
          4'd10, 4'd11: begin
            if (!(dut.smp_men && dut.smp_wen && dut.smp_addr[5:4] == issue_pair)) begin
              fail($sformatf("cycle %0d: no delay-line write", issue_cycle));
            end
            if (dut.coef_men && !(issue_cycle == 4'd10 ? dut.coef_wen : dut.coef_ren)) begin
              fail($sformatf("cycle %0d: unexpected coefficient access", issue_cycle));
            end
          end
          default: begin
            if (dut.smp_men && dut.smp_wen) begin
              fail("cycle 12: sample write");
            end
            if (dut.coef_men && dut.coef_ren) begin
              fail("cycle 12: coefficient read");
            end
          end
        endcase

        if (dut.coef_men && dut.coef_wen && (issue_cycle == 4'd9 || issue_cycle == 4'd10)) begin
          int phase;
          phase = (current_slot - 2) % 4;
          write_backs++;
          if (current_slot < 2 || !adapt[issue_pair]) begin
            fail("write-back in a slot without an update");
          end
          if (dut.coef_addr[2:0] != 3'(6 - 2 * phase + int'(issue_cycle) - 9)) begin
            fail($sformatf("write-back to tap %0d in phase %0d", dut.coef_addr[2:0], phase));
          end
        end
        if ((issue_cycle >= 4'd11) && (dut.coef_men || (issue_cycle == 4'd12 && dut.smp_men))) begin
          windows_in_slot++;
        end
      end else if (dut.smp_men && dut.coef_men) begin
        fail("two window accesses in one cycle");
      end
    end
  end

  // TEST SEQUENCE

  task automatic run_frames(int frames);
    for (int f = 0; f < frames; f++) begin
      queue_frame();
    end
    while (words.size() != 0) @(posedge clk);
    repeat (80) @(posedge clk);
  endtask

  task automatic load_coefficients(int pair, int tap);
    reg_write(COEF_SEL, 16'({2'(pair), 3'(tap), 3'd0}));
    for (int l = 0; l < LANES; l++) begin
      reg_write(COEF_SEL, 16'({2'(pair), 3'(tap), 3'(l)}));
      reg_write(COEF_LO, coef[pair][tap][l][15:0]);
      reg_write(COEF_HI, 16'(coef[pair][tap][l][23:16]));
    end
    reg_write(WINDOW_CMD, 16'h2);
  endtask

  task automatic check_coefficients(int pair, int tap);
    reg_write(COEF_SEL, 16'({2'(pair), 3'(tap), 3'd0}));
    reg_write(WINDOW_CMD, 16'h1);
    window_wait();
    for (int l = 0; l < LANES; l++) begin
      reg_write(COEF_SEL, 16'({2'(pair), 3'(tap), 3'(l)}));
      reg_expect(COEF_LO, coef[pair][tap][l][15:0]);
      reg_expect(COEF_HI, 16'(coef[pair][tap][l][23:16]));
    end
  endtask

  int bist_cycles;

  initial begin
    logic [15:0] data;

    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < 64; d++) history[p][d] = 0;
      for (int t = 0; t < 8; t++) begin
        for (int l = 0; l < LANES; l++) begin
          coef[p][t][l] = ((p * 131 + t * 17 + l * 5) % 64 - 32) * 4096 + (p + t + l) * 37;
        end
      end
    end
    for (int l = 0; l < LANES; l++) coef[1][0][l] = 0;
    coef[1][0][0] = 24'sh400000;

    #1 rst_n = 1'b0;
    repeat (14) @(posedge clk);
    rst_n <= 1'b1;

    // Registers during the memory initialization
    reg_read(DSP_STATUS, data);
    if (!data[1]) fail("INIT_BUSY low right after reset");
    reg_expect(LMS_SHIFT, 16'd16);
    reg_expect(SNR_SHIFT, 16'd6);
    reg_write(PRED0 + 7'd2, 16'hbeef);
    reg_expect(PRED0 + 7'd2, 16'hbeef);
    reg_write(PRED0 + 7'd2, 16'h0000);
    reg_expect(7'h2e, 16'h0000);
    reg_expect(WINDOW_CMD, 16'h0000);
    repeat (80) @(posedge clk);
    reg_expect(DSP_STATUS, 16'h0000);
    if (!smp_ready) fail("smp_ready low after the memory initialization");

    // Coefficients over the window
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 8; t++) begin
        load_coefficients(p, t);
      end
    end
    check_coefficients(2, 5);
    check_coefficients(1, 0);

    // Traffic with fixed coefficients
    reg_write(PAIR_EN, 16'hf);
    run_frames(12);

    // Window accesses while slots run
    for (int f = 0; f < 8; f++) begin
      queue_frame();
    end
    check_coefficients(3, 7);
    load_coefficients(0, 2);
    check_coefficients(0, 2);
    run_frames(1);
    if (windows_in_slot == 0) fail("no window ran inside a slot");

    // Sample fetch, lane 0 word of delay 3 of pair 2
    begin
      int pointer;
      int word;
      pointer = (2 * slot_number[2]) % 16;
      word = (pointer - 1 - 3 + 16) % 16;
      reg_write(SMP_SEL, 16'({2'd2, 4'(word), 3'd0}));
      reg_write(WINDOW_CMD, 16'h4);
      window_wait();
      reg_expect(SMP_DATA, 16'(history[2][3]));
    end

    // LMS
    shift = 12;
    reg_write(LMS_SHIFT, 16'(shift));
    adapt = 4'b1011;
    reg_write(ADAPT_EN, 16'(adapt));
    run_frames(24);
    if (write_backs == 0) fail("no LMS write-back");

    // Back-to-back words, so slots run short and smp_ready throttles
    gap = 1;
    run_frames(24);
    gap = 6;
    if (short_slots == 0) fail("no 12-cycle slot");
    for (int t = 0; t < 8; t++) begin
      check_coefficients(0, t);
    end
    check_coefficients(2, 6);

    if (outputs != 4 * int'(symbol)) begin
      fail($sformatf("%0d outputs for %0d symbols of four pairs", outputs, symbol));
    end

    // BIST with every pair disabled
    reg_write(PAIR_EN, 16'h0);
    repeat (200) @(posedge clk);
    @(posedge clk);
    bist_start <= 1'b1;
    bist_cycles = 0;
    while (!bist_busy) begin
      @(posedge clk);
      bist_cycles++;
    end
    bist_start <= 1'b0;
    reg_expect(PAIR_EN, 16'h0);
    while (!bist_done) begin
      @(posedge clk);
      bist_cycles++;
    end
    if (bist_busy) fail("bist_busy high with bist_done");
    if (bist_fail != 6'd0) fail($sformatf("BIST fail bits %b", bist_fail));
    if (bist_operations != 11520) fail($sformatf("%0d BIST operations", bist_operations));
    $display("FIGURE rx_dsp_bist_cycles %0d", bist_cycles);

    // A stuck read bit of u_coef_mid must fail that macro alone
    @(posedge clk);
    bist_start <= 1'b1;
    while (!bist_busy) @(posedge clk);
    bist_start <= 1'b0;
    if (bist_done) fail("bist_done still high in a new run");
    force dut.coef_mid_rdata[9] = 1'b1;
    while (!bist_done) @(posedge clk);
    release dut.coef_mid_rdata[9];
    if (bist_fail != 6'b001000) fail($sformatf("BIST fail bits %b with a stuck bit in u_coef_mid", bist_fail));
    $display("slots %0d, short slots %0d, write-backs %0d, windows in slots %0d",
             outputs, short_slots, write_backs, windows_in_slot);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
