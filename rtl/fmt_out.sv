// Output formatter: symbols to bytes per pair, byte queue and framer bus.
module fmt_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       soft_reset,

  // partition decoded symbols
  input  logic       dec_valid,
  input  logic [1:0] dec_pair,
  input  logic [4:0] dec_bits,

  // framer clocks
  output logic       clk_fr,
  output logic       clk_fr_q,
  input  logic       framer_clock,

  // framer bus, on framer_clock
  output logic       fr_valid,
  output logic [1:0] fr_pair,
  output logic [7:0] fr_data
);

  // CAPTURE
  logic       symbol_valid;
  logic [1:0] symbol_pair;
  logic [4:0] symbol_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_pair  <= '0;
      symbol_bits  <= '0;
    end else begin
      symbol_valid <= dec_valid;
      symbol_pair  <= dec_pair;
      symbol_bits  <= dec_bits;
    end
  end

  // BIT ACCUMULATORS
  logic [6:0]  held_bits  [4];
  logic [2:0]  held_count [4];
  logic [11:0] joined_bits;
  logic [3:0]  joined_count;
  logic        byte_ready;

  assign joined_bits  = {5'd0, held_bits[symbol_pair]} | ({7'd0, symbol_bits} << held_count[symbol_pair]);
  assign joined_count = {1'b0, held_count[symbol_pair]} + 4'd5;
  assign byte_ready   = symbol_valid && !soft_reset && joined_count[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        held_bits[p]  <= '0;
        held_count[p] <= '0;
      end
    end else if (soft_reset) begin
      for (int p = 0; p < 4; p++) begin
        held_bits[p]  <= '0;
        held_count[p] <= '0;
      end
    end else if (symbol_valid && joined_count[3]) begin
      held_bits[symbol_pair]  <= {3'd0, joined_bits[11:8]};
      held_count[symbol_pair] <= joined_count[2:0];
    end else if (symbol_valid) begin
      held_bits[symbol_pair]  <= joined_bits[6:0];
      held_count[symbol_pair] <= joined_count[2:0];
    end
  end

  // BYTE QUEUE
  logic [9:0] queue [32];
  logic [5:0] queue_head;
  logic [5:0] queue_tail;
  logic       queue_full;
  logic       queue_empty;
  logic       byte_taken;

  assign queue_full  = queue_tail == {!queue_head[5], queue_head[4:0]};
  assign queue_empty = queue_tail == queue_head;

  always_ff @(posedge clk) begin
    if (byte_ready && !queue_full) begin
      queue[queue_tail[4:0]] <= {symbol_pair, joined_bits[7:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
      queue_head <= '0;
    end else begin
      if (byte_ready && !queue_full) begin
        queue_tail <= queue_tail + 6'd1;
      end

      if (byte_taken) begin
        queue_head <= queue_head + 6'd1;
      end
    end
  end

  // FRAMER CLOCK DIVIDER
  // Two-flop Johnson counter: clk_fr is high two core cycles and low two,
  // clk_fr_q follows it one core cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_fr   <= 1'b0;
      clk_fr_q <= 1'b0;
    end else begin
      clk_fr   <= !clk_fr_q;
      clk_fr_q <= clk_fr;
    end
  end

  // STAGING
  // The next byte is staged in the core cycle after clk_fr_q rises, so it
  // is three core cycles old when the framer registers take it.
  logic       stage_valid;
  logic [1:0] stage_pair;
  logic [7:0] stage_data;

  assign byte_taken = clk_fr && clk_fr_q && !queue_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_pair  <= '0;
      stage_data  <= '0;
    end else if (clk_fr && clk_fr_q) begin
      stage_valid <= !queue_empty;
      stage_pair  <= queue_empty ? 2'd0 : queue[queue_head[4:0]][9:8];
      stage_data  <= queue_empty ? 8'd0 : queue[queue_head[4:0]][7:0];
    end
  end

  // FRAMER REGISTERS
  always_ff @(posedge framer_clock or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      fr_pair  <= '0;
      fr_data  <= '0;
    end else begin
      fr_valid <= stage_valid;
      fr_pair  <= stage_pair;
      fr_data  <= stage_data;
    end
  end

endmodule
