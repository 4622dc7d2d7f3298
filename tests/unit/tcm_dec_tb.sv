`timescale 1ns/1ps

module tcm_dec_tb;

  localparam int ENTRIES = 8192;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.756 clk = ~clk;

  // DEVICE UNDER TEST
  logic        y_valid = 1'b0;
  logic [1:0]  y_pair = '0;
  logic [15:0] y = '0;
  logic [3:0]  pair_clear = '0;
  logic [63:0] pred;
  logic [3:0]  snr_shift;
  logic        err_valid;
  logic [1:0]  err_pair;
  logic [11:0] err;
  logic        tb_men;
  logic        tb_wen;
  logic        tb_ren;
  logic [7:0]  tb_addr;
  logic [47:0] tb_wdata;
  logic [47:0] tb_rdata;
  logic        dec_valid;
  logic [1:0]  dec_pair;
  logic [4:0]  dec_bits;
  logic        decoder_busy;
  logic [63:0] noise;
  logic        estimator_busy;

  tcm_dec u_dec (
    .clk        (clk),
    .rst_n      (rst_n),
    .y_valid    (y_valid),
    .y_pair     (y_pair),
    .y          (y),
    .pair_clear (pair_clear),
    .pred       (pred),
    .err_valid  (err_valid),
    .err_pair   (err_pair),
    .err        (err),
    .tb_men     (tb_men),
    .tb_wen     (tb_wen),
    .tb_ren     (tb_ren),
    .tb_addr    (tb_addr),
    .tb_wdata   (tb_wdata),
    .tb_rdata   (tb_rdata),
    .dec_valid  (dec_valid),
    .dec_pair   (dec_pair),
    .dec_bits   (dec_bits),
    .busy       (decoder_busy)
  );

  snr_est u_snr (
    .clk        (clk),
    .rst_n      (rst_n),
    .err_valid  (err_valid),
    .err_pair   (err_pair),
    .err        (err),
    .pair_clear (pair_clear),
    .snr_shift  (snr_shift),
    .noise      (noise),
    .busy       (estimator_busy)
  );

  // DECISION MEMORY
  // The macro output is unknown except in the cycle after a read, so a word
  // taken in the wrong cycle shows up as a mismatch.
  logic [47:0] decision_memory [256];
  logic [47:0] macro_out;

  always @(posedge clk) begin
    if (tb_men && tb_wen)
      decision_memory[tb_addr] <= tb_wdata;
    if (tb_men && tb_ren)
      macro_out <= decision_memory[tb_addr];
    else
      macro_out <= 'x;
    tb_rdata <= macro_out;
  end

  // VECTORS
  string       case_path;
  logic [67:0] config_word [1];
  logic [31:0] stimulus [ENTRIES];
  logic [31:0] expected_err [ENTRIES];
  logic [8:0]  expected_dec [ENTRIES];

  initial begin
    for (int k = 0; k < ENTRIES; k++) begin
      stimulus[k] = '0;
      expected_err[k] = '0;
      expected_dec[k] = '0;
    end
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("FAIL no +case=<path prefix>");
      $finish;
    end
    $readmemh({case_path, ".cfg"}, config_word);
    $readmemh({case_path, ".stim"}, stimulus);
    $readmemh({case_path, ".err"}, expected_err);
    $readmemh({case_path, ".dec"}, expected_dec);
    if (config_word[0][63:0] === 'x || !stimulus[0][31] || !expected_err[0][31]) begin
      $display("FAIL vectors of %s missing or unreadable", case_path);
      $finish;
    end
    pred = config_word[0][63:0];
    snr_shift = config_word[0][67:64];
  end

  // STIMULUS
  int  cycle = 0;
  int  stimulus_index = 0;
  int  gap_left = -1;
  bit  stimulus_done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    y_valid <= 1'b0;
    pair_clear <= '0;
    if (rst_n && !stimulus_done) begin
      if (gap_left < 0) begin
        gap_left <= int'(stimulus[stimulus_index][7:0]);
      end else if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else begin
        y_valid <= stimulus[stimulus_index][26];
        y_pair <= stimulus[stimulus_index][25:24];
        y <= stimulus[stimulus_index][23:8];
        pair_clear <= stimulus[stimulus_index][30:27];
        if (stimulus[stimulus_index + 1][31])
          gap_left <= int'(stimulus[stimulus_index + 1][7:0]);
        else
          stimulus_done <= 1'b1;
        stimulus_index <= stimulus_index + 1;
      end
    end
  end

  // CHECKS
  int errors = 0;
  int err_index = 0;
  int dec_index = 0;
  int steps_in_flight = 0;
  int steps_done [4] = '{0, 0, 0, 0};
  int bursts_owed = 0;
  int burst_length = 0;
  int noise_check_cycle [4] = '{-1, -1, -1, -1};
  logic [15:0] noise_expected [4];
  int request_cycle [$];
  int trace_min = 1 << 30;
  int trace_max = 0;
  int entry_cycle [$];
  int latency_min = 1 << 30;
  int latency_max = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // error stream
      for (int p = 0; p < 4; p++) begin
        if (pair_clear[p])
          steps_done[p] = 0;
      end
      if (err_valid) begin
        int latency;
        int step;
        logic [31:0] word;
        latency = cycle - entry_cycle.pop_front();
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        steps_in_flight--;
        word = expected_err[err_index];
        if (!word[31])
          fail("err beyond the expected stream");
        else if (err_pair !== word[29:28] || err !== word[27:16])
          fail($sformatf("err %0d: pair %0d err %0d, expected pair %0d err %0d", err_index, err_pair, $signed(err), word[29:28], $signed(word[27:16])));
        step = steps_done[err_pair];
        steps_done[err_pair]++;
        if (step % 16 == 15 && step >= 47) begin
          bursts_owed++;
          request_cycle.push_back(cycle);
        end
        noise_check_cycle[err_pair] = cycle + 6;
        noise_expected[err_pair] = word[15:0];
        err_index++;
      end

      // noise power after each update
      for (int p = 0; p < 4; p++) begin
        if (noise_check_cycle[p] == cycle) begin
          if (noise[16*p +: 16] !== noise_expected[p])
            fail($sformatf("noise of pair %0d is %0h, expected %0h", p, noise[16*p +: 16], noise_expected[p]));
        end
      end

      // decoded bursts
      if (dec_valid) begin
        if (burst_length == 0) begin
          int trace;
          trace = cycle - request_cycle.pop_front();
          trace_min = trace < trace_min ? trace : trace_min;
          trace_max = trace > trace_max ? trace : trace_max;
        end
        if (!expected_dec[dec_index][8])
          fail("decoded symbol beyond the expected stream");
        else if (dec_pair !== expected_dec[dec_index][6:5] || dec_bits !== expected_dec[dec_index][4:0])
          fail($sformatf("symbol %0d: pair %0d bits %h, expected pair %0d bits %h", dec_index, dec_pair, dec_bits, expected_dec[dec_index][6:5], expected_dec[dec_index][4:0]));
        if (burst_length != 0 && dec_pair !== expected_dec[dec_index - 1][6:5])
          fail("pair changed within a burst");
        dec_index++;
        burst_length++;
        if (burst_length == 16) begin
          burst_length = 0;
          bursts_owed--;
        end
      end else if (burst_length != 0) begin
        fail($sformatf("burst broken after %0d symbols", burst_length));
        burst_length = 0;
      end

      // busy, for steps entered before this cycle
      if ((steps_in_flight > 0 || bursts_owed > 0 || dec_valid) && !decoder_busy)
        fail("decoder busy low with work in flight");
      if (y_valid) begin
        steps_in_flight++;
        entry_cycle.push_back(cycle);
      end

      // memory port
      if (tb_men && tb_wen && tb_ren)
        fail("read and write in one cycle");
      if (tb_men !== (tb_wen || tb_ren))
        fail("memory enable without an operation");

    end
  end

  // RUN
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (stimulus_done);
    repeat (2000) begin
      @(posedge clk);
      if (!decoder_busy && !estimator_busy && steps_in_flight == 0 && bursts_owed == 0)
        break;
    end
    repeat (20) @(posedge clk);
    if (decoder_busy || estimator_busy)
      fail("busy still high at the end");
    if (expected_err[err_index][31])
      fail($sformatf("only %0d errors of the expected stream", err_index));
    if (expected_dec[dec_index][8])
      fail($sformatf("only %0d decoded symbols of the expected stream", dec_index));
    $display("%s: %0d steps, %0d symbols, step latency %0d to %0d cycles, traceback %0d to %0d cycles",
      case_path, err_index, dec_index, latency_min, latency_max, trace_min, trace_max);
    if (errors == 0)
      $display("PASS %s", case_path);
    else
      $display("FAIL %s: %0d errors", case_path, errors);
    $finish;
  end

endmodule
