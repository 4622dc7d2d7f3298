// Front-end bus receiver: beat capture, word assembly and the crossing FIFO.
module fe_rx (
  // front-end domain
  input  logic        fe_clock,
  input  logic        fe_rst_n,
  input  logic        fe_strobe,
  input  logic [7:0]  fe_data,

  // core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        any_pair_enabled,
  input  logic        soft_reset,
  output logic        fifo_not_empty,
  output logic        fifo_overflow,
  output logic        ready_copy,

  // partition sample port
  output logic        smp_valid,
  output logic        smp_first,
  output logic [1:0]  smp_pair,
  output logic [13:0] smp_data,
  input  logic        smp_ready
);

  // CAPTURE
  logic       beat_strobe;
  logic [7:0] beat_data;

  always_ff @(posedge fe_clock or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      beat_strobe <= 1'b0;
      beat_data   <= '0;
    end else begin
      beat_strobe <= fe_strobe;
      beat_data   <= fe_data;
    end
  end

  // WORD ASSEMBLY
  logic        framing;
  logic        second_beat;
  logic        word_first;
  logic [7:0]  high_beat;
  logic        word_valid;
  logic [16:0] word;

  // A strobe in any beat starts a new word and drops a half-built one.
  always_ff @(posedge fe_clock or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      framing     <= 1'b0;
      second_beat <= 1'b0;
      word_first  <= 1'b0;
      high_beat   <= '0;
      word_valid  <= 1'b0;
      word        <= '0;
    end else begin
      word_valid <= 1'b0;

      if (beat_strobe) begin
        framing     <= 1'b1;
        second_beat <= 1'b1;
        word_first  <= 1'b1;
        high_beat   <= beat_data;
      end else if (framing && !second_beat) begin
        second_beat <= 1'b1;
        word_first  <= 1'b0;
        high_beat   <= beat_data;
      end else if (framing) begin
        second_beat <= 1'b0;
        word_valid  <= 1'b1;
        word        <= {word_first, high_beat, beat_data};
      end
    end
  end

  // FIFO WRITE
  logic fe_pair_enabled;
  logic fifo_write;
  logic fifo_full;
  logic overflow_toggle;

  sync_2ff u_enable_sync (
    .clk   (fe_clock),
    .rst_n (fe_rst_n),
    .d     (any_pair_enabled),
    .q     (fe_pair_enabled)
  );

  assign fifo_write = word_valid && fe_pair_enabled;

  always_ff @(posedge fe_clock or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (fifo_write && fifo_full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  logic        fifo_read;
  logic [16:0] fifo_word;
  logic        fifo_empty;

  fe_fifo u_fifo (
    .write_clock  (fe_clock),
    .write_rst_n  (fe_rst_n),
    .write_enable (fifo_write),
    .write_data   (word),
    .full         (fifo_full),
    .read_clock   (clk),
    .read_rst_n   (rst_n),
    .read_enable  (fifo_read),
    .read_data    (fifo_word),
    .empty        (fifo_empty)
  );

  assign fifo_not_empty = !fifo_empty;

  // OVERFLOW CROSSING
  logic overflow_synced;
  logic overflow_previous;

  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_previous <= 1'b0;
      fifo_overflow     <= 1'b0;
    end else begin
      overflow_previous <= overflow_synced;
      fifo_overflow     <= overflow_synced != overflow_previous;
    end
  end

  // READ SIDE
  logic discarding;
  logic dropping;
  logic sending;

  // During a soft reset every word is dropped. After it, words are dropped
  // up to the next frame start, which is then sent.
  assign dropping  = discarding || soft_reset;
  assign sending   = !dropping && ready_copy;
  assign fifo_read = !fifo_empty && (dropping ? (soft_reset || !fifo_word[16]) : ready_copy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
      discarding <= 1'b0;
      smp_valid  <= 1'b0;
      smp_first  <= 1'b0;
      smp_pair   <= '0;
      smp_data   <= '0;
    end else begin
      ready_copy <= smp_ready;
      smp_valid  <= 1'b0;

      if (soft_reset) begin
        discarding <= 1'b1;
      end else if (discarding && !fifo_empty && fifo_word[16]) begin
        discarding <= 1'b0;
      end

      if (sending && !fifo_empty) begin
        smp_valid <= 1'b1;
        smp_first <= fifo_word[16];
        smp_pair  <= fifo_word[15:14];
        smp_data  <= fifo_word[13:0];
      end
    end
  end

endmodule
