`timescale 1ns/1ps

module scan_flush_tb;
  localparam int CHAINS = 8;

  int unsigned cycles;
  int unsigned tolerance;
  int unsigned seed;

  logic       core_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] fe_data = '0;
  wire  [7:0] fr_data;
  wire  [1:0] fr_pair;
  wire        fr_clk;
  wire        fr_valid;
  wire        spi_miso;
  wire        irq_n;
  wire        bist_done;
  wire        bist_fail;

  mahlab_rx dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .fe_clk    (1'b0),
    .fe_strobe (1'b0),
    .fe_data   (fe_data),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spare_in  (1'b0),
    .fr_clk    (fr_clk),
    .fr_valid  (fr_valid),
    .fr_pair   (fr_pair),
    .fr_data   (fr_data),
    .spi_miso  (spi_miso),
    .irq_n     (irq_n),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // 25 MHz shift clock
  always #20 core_clk = !core_clk;

  bit sent [CHAINS][];
  bit seen [CHAINS][];

  // Bits of the first and last third are the 0011 pattern, the middle third random.
  function automatic bit is_random(int unsigned t);
    return t >= cycles && t < 2 * cycles;
  endfunction

  // Every delay is judged on the same window, the last two thirds.
  function automatic int unsigned mismatches(int chain, int unsigned length, int unsigned limit);
    int unsigned count = 0;
    for (int unsigned t = cycles; t < 3 * cycles; t++) begin
      if (seen[chain][t] != sent[chain][t - length]) begin
        count++;
        if (count > limit) return count;
      end
    end
    return count;
  endfunction

  initial begin
    int unsigned length [CHAINS];
    bit          intact [CHAINS];
    int unsigned shortest;
    int unsigned longest;
    bit          pass;

    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "missing +cycles");
    if (!$value$plusargs("tolerance=%d", tolerance)) $fatal(1, "missing +tolerance");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    for (int i = 0; i < CHAINS; i++) begin
      sent[i] = new[3 * cycles];
      seen[i] = new[3 * cycles];
    end

    // RESET
    // The reset synchronizers stay out of the chains and need core_clk
    // edges to release, so the shift starts a few cycles after rst_n rises.
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // SHIFT
    for (int unsigned t = 0; t < 3 * cycles; t++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][t] = fr_data[i];
        sent[i][t] = is_random(t) ? 1'($urandom) : 1'((t % 4) >= 2);
        fe_data[i] = sent[i][t];
      end
    end

    // CHAIN LENGTHS
    // The first delay at which every bit matches is the length. A chain
    // without one reports the delay with the fewest wrong bits.
    pass = 1'b1;
    shortest = '1;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      automatic int unsigned wrong_pattern = 0;
      automatic int unsigned wrong_random = 0;
      automatic int unsigned best = '1;

      length[i] = 0;
      for (int unsigned l = 1; l <= cycles && length[i] == 0; l++) begin
        if (mismatches(i, l, 0) == 0) length[i] = l;
      end
      intact[i] = length[i] != 0;
      if (!intact[i]) begin
        for (int unsigned l = 1; l <= cycles; l++) begin
          automatic int unsigned count = mismatches(i, l, best);
          if (count < best) begin
            best = count;
            length[i] = l;
          end
        end
      end

      for (int unsigned t = cycles; t < 3 * cycles; t++) begin
        if (seen[i][t] != sent[i][t - length[i]]) begin
          if (is_random(t - length[i])) wrong_random++;
          else wrong_pattern++;
        end
      end
      if (intact[i]) begin
        $display("chain %0d: %0d cycles, 0011 pattern %0d of %0d bits wrong, random pattern %0d of %0d bits wrong  ok",
                 i, length[i], wrong_pattern, cycles, wrong_random, cycles);
        if (length[i] < shortest) shortest = length[i];
        if (length[i] > longest) longest = length[i];
      end else begin
        $display("chain %0d: no length, closest at %0d cycles with 0011 pattern %0d of %0d bits wrong, random pattern %0d of %0d bits wrong  FAIL",
                 i, length[i], wrong_pattern, cycles, wrong_random, cycles);
        pass = 1'b0;
      end
    end

    // BALANCE
    // Judged over the intact chains.
    if (longest == 0) begin
      $display("lengths: no intact chain  FAIL");
      pass = 1'b0;
    end else if (longest * 100 > shortest * (100 + tolerance)) begin
      $display("lengths %0d to %0d cycles, %0d over the shortest by more than %0d%%  FAIL",
               shortest, longest, longest - shortest, tolerance);
      pass = 1'b0;
    end else begin
      $display("lengths %0d to %0d cycles, within %0d%% of the shortest  ok", shortest, longest, tolerance);
    end

    $display("SCAN FLUSH %s", pass ? "PASS" : "FAIL");
    $finish;
  end
endmodule
