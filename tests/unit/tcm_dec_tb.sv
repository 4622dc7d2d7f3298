`timescale 1ns/1ps

module tcm_dec_tb;

  localparam int ENTRIES = 4096;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.756 clk = ~clk;

  // DEVICE UNDER TEST
  logic        y_valid = 1'b0;
  logic [1:0]  y_pair = '0;
  logic [15:0] y = '0;
  logic [3:0]  pair_clear = '0;
  logic [63:0] pred = '0;
  logic [3:0]  snr_shift = '0;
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
  string        folder;
  string        run;
  int           run_index = 0;
  int           spacing = 13;
  bit           timed = 1'b0;
  logic [31:0]  meta [5];
  logic [63:0]  pred_lines [2];
  logic [31:0]  step_lines [ENTRIES];
  logic [47:0]  decision_lines [ENTRIES];
  logic [163:0] metric_lines [ENTRIES];
  logic [26:0]  power_lines [ENTRIES];
  logic [9:0]   symbol_lines [ENTRIES];
  logic [15:0]  timing_lines [ENTRIES];
  int           step_total;
  int           symbol_total;

  initial begin
    if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("run=%s", run)) begin
      $display("FAIL give +dir=<vector folder> +run=<run name>");
      $finish;
    end
    void'($value$plusargs("index=%d", run_index));
    void'($value$plusargs("spacing=%d", spacing));
    timed = $test$plusargs("timed");
    meta[0] = 'x;
    pred_lines[run_index] = 'x;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/pred.hex"}, pred_lines);
    step_total = meta[2 * run_index];
    symbol_total = meta[2 * run_index + 1];
    if ($isunknown(meta[4]) || $isunknown(pred_lines[run_index]) || step_total <= 0 || step_total > ENTRIES) begin
      $display("FAIL vectors in %s missing or unreadable", folder);
      $finish;
    end
    $readmemh({folder, "/", run, "_steps.hex"}, step_lines, 0, step_total - 1);
    $readmemh({folder, "/", run, "_decisions.hex"}, decision_lines, 0, step_total - 1);
    $readmemh({folder, "/", run, "_metrics.hex"}, metric_lines, 0, step_total - 1);
    $readmemh({folder, "/", run, "_power.hex"}, power_lines, 0, step_total - 1);
    if (symbol_total > 0)
      $readmemh({folder, "/", run, "_dec.hex"}, symbol_lines, 0, symbol_total - 1);
    if (timed)
      $readmemh({folder, "/", run, "_timing.hex"}, timing_lines, 0, step_total - 1);
    for (int k = 0; k < step_total; k++) begin
      if ($isunknown(step_lines[k]) || $isunknown(decision_lines[k]) || $isunknown(metric_lines[k]) ||
          $isunknown(power_lines[k]) || (timed && $isunknown(timing_lines[k]))) begin
        $display("FAIL step %0d of %s/%s unreadable", k, folder, run);
        $finish;
      end
    end
    pred = pred_lines[run_index];
    snr_shift = meta[4][3:0];
  end

  // STIMULUS
  // Each step waits its gap, with any pair clear in the last cycle before it.
  int cycle = 0;
  int step_index = 0;
  int gap_left = -1;
  bit stimulus_done = 1'b0;

  function automatic int gap_of(input int k);
    if (timed)
      return int'(timing_lines[k][11:0]);
    else
      return spacing - 1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    y_valid <= 1'b0;
    pair_clear <= '0;
    if (rst_n && !stimulus_done) begin
      if (gap_left < 0) begin
        gap_left <= gap_of(0);
      end else if (gap_left > 0) begin
        if (gap_left == 1 && timed)
          pair_clear <= timing_lines[step_index][15:12];
        gap_left <= gap_left - 1;
      end else begin
        y_valid <= 1'b1;
        y_pair <= step_lines[step_index][29:28];
        y <= step_lines[step_index][27:12];
        if (step_index + 1 < step_total)
          gap_left <= gap_of(step_index + 1);
        else
          stimulus_done <= 1'b1;
        step_index <= step_index + 1;
      end
    end
  end

  // CHECKS
  int errors = 0;
  int write_index = 0;
  int err_index = 0;
  int symbol_index = 0;
  int steps_in_flight = 0;
  int steps_done [4] = '{0, 0, 0, 0};
  int bursts_owed = 0;
  int burst_length = 0;
  int power_check_cycle [4] = '{-1, -1, -1, -1};
  int power_index [4];
  int request_cycle [$];
  int entry_cycle [$];
  int trace_min = 1 << 30;
  int trace_max = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int write_latency_max = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // decision write and path metrics
      if (tb_men && tb_wen) begin
        int pair;
        int step;
        pair = int'(step_lines[write_index][29:28]);
        step = steps_done[pair];
        if (tb_addr !== 8'(64 * pair + step % 64))
          fail($sformatf("step %0d written at %0h, expected %0h", write_index, tb_addr, 64 * pair + step % 64));
        if (tb_wdata !== decision_lines[write_index])
          fail($sformatf("step %0d decisions %h, expected %h", write_index, tb_wdata, decision_lines[write_index]));
        for (int s = 0; s < 8; s++) begin
          if (u_dec.path_metric[pair][s] !== metric_lines[write_index][20*s +: 20])
            fail($sformatf("step %0d path metric %0d is %h, expected %h", write_index, s, u_dec.path_metric[pair][s], metric_lines[write_index][20*s +: 20]));
        end
        write_index++;
      end

      // error stream
      for (int p = 0; p < 4; p++) begin
        if (pair_clear[p])
          steps_done[p] = 0;
      end
      if (err_valid) begin
        int latency;
        int step;
        latency = cycle - entry_cycle.pop_front();
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        steps_in_flight--;
        if (err_index >= step_total)
          fail("err beyond the expected stream");
        else begin
          if (err_pair !== step_lines[err_index][29:28] || err !== step_lines[err_index][11:0])
            fail($sformatf("step %0d: pair %0d err %0d, expected pair %0d err %0d", err_index, err_pair, $signed(err), step_lines[err_index][29:28], $signed(step_lines[err_index][11:0])));
          if (u_dec.best_state !== metric_lines[err_index][162:160])
            fail($sformatf("step %0d best state %0d, expected %0d", err_index, u_dec.best_state, metric_lines[err_index][163:160]));
          power_check_cycle[err_pair] = cycle + 6;
          power_index[err_pair] = err_index;
        end
        step = steps_done[err_pair];
        steps_done[err_pair]++;
        if (step % 16 == 15 && step >= 47) begin
          bursts_owed++;
          request_cycle.push_back(cycle);
        end
        err_index++;
      end

      // noise power after each update
      for (int p = 0; p < 4; p++) begin
        if (power_check_cycle[p] == cycle) begin
          if (u_snr.power[p] !== power_lines[power_index[p]] || noise[16*p +: 16] !== power_lines[power_index[p]][26:11])
            fail($sformatf("step %0d noise power of pair %0d is %h, expected %h", power_index[p], p, u_snr.power[p], power_lines[power_index[p]]));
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
        if (symbol_index >= symbol_total)
          fail("decoded symbol beyond the expected stream");
        else if (dec_pair !== symbol_lines[symbol_index][9:8] || dec_bits !== symbol_lines[symbol_index][4:0])
          fail($sformatf("symbol %0d: pair %0d bits %h, expected pair %0d bits %h", symbol_index, dec_pair, dec_bits, symbol_lines[symbol_index][9:8], symbol_lines[symbol_index][4:0]));
        if (burst_length != 0 && symbol_index < symbol_total && dec_pair !== symbol_lines[symbol_index - 1][9:8])
          fail("pair changed within a burst");
        symbol_index++;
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
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait (stimulus_done);
    repeat (2000) begin
      @(posedge clk);
      if (!decoder_busy && !estimator_busy && steps_in_flight == 0 && bursts_owed == 0)
        break;
    end
    repeat (20) @(posedge clk);
    if (decoder_busy || estimator_busy)
      fail("busy still high at the end");

    // clear of a pair with its step in flight
    @(negedge clk);
    y_valid = 1'b1;
    y_pair = 2'd2;
    y = 16'h7fff;
    repeat (4) @(negedge clk);
    pair_clear = 4'b0100;
    steps_in_flight--;
    void'(entry_cycle.pop_back());
    repeat (30) @(posedge clk);
    for (int s = 0; s < 8; s++) begin
      if (u_dec.path_metric[2][s] !== '0 || u_dec.history1[2][s] !== '0 || u_dec.history2[2][s] !== '0)
        fail($sformatf("state %0d of pair 2 not cleared", s));
    end
    if (u_dec.step_count[2] !== '0 || u_snr.power[2] !== '0)
      fail("step count or noise power of pair 2 not cleared");
    if (decoder_busy || estimator_busy)
      fail("busy still high after the clear");
    if (write_index != step_total || err_index != step_total)
      fail($sformatf("%0d writes and %0d errors of %0d steps", write_index, err_index, step_total));
    if (symbol_index != symbol_total)
      fail($sformatf("%0d decoded symbols of %0d", symbol_index, symbol_total));
    $display("%s/%s: %0d steps, %0d symbols, y_valid to err_valid %0d to %0d cycles, request to burst %0d to %0d cycles",
      folder, run, err_index, symbol_index, latency_min, latency_max, trace_min, trace_max);
    if (errors == 0)
      $display("PASS %s/%s", folder, run);
    else
      $display("FAIL %s/%s: %0d errors", folder, run, errors);
    $finish;
  end

endmodule
