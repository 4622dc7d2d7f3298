// Traceback over the stored decisions and bursts of decoded symbols.
module tcm_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,
  input  logic        request_valid,
  input  logic [1:0]  request_pair,
  input  logic [2:0]  request_state,
  input  logic [1:0]  request_quarter,
  output logic        tb_men,
  output logic        tb_wen,
  output logic        tb_ren,
  output logic [7:0]  tb_addr,
  output logic [47:0] tb_wdata,
  input  logic [47:0] tb_rdata,
  output logic        dec_valid,
  output logic [1:0]  dec_pair,
  output logic [4:0]  dec_bits,
  output logic        busy
);

  localparam int DEPTH = 4;
  localparam int STEPS = 48;
  localparam int SYMBOLS = 16;

  // REQUEST QUEUE
  // A request runs even when its pair is cleared after it, since the words
  // that it reads are kept and its burst is owed.
  logic [1:0]       queue_pair [DEPTH];
  logic [2:0]       queue_state [DEPTH];
  logic [1:0]       queue_quarter [DEPTH];
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             queue_pop;

  logic active;

  assign queue_pop = !active && queue_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        queue_pair[k] <= '0;
        queue_state[k] <= '0;
        queue_quarter[k] <= '0;
      end
    end else begin
      if (request_valid) begin
        queue_pair[queue_tail] <= request_pair;
        queue_state[queue_tail] <= request_state;
        queue_quarter[queue_tail] <= request_quarter;
        queue_tail <= queue_tail + 2'd1;
      end

      if (queue_pop)
        queue_head <= queue_head + 2'd1;

      queue_count <= queue_count + 3'(request_valid) - 3'(queue_pop);
    end
  end

  // READ ISSUE
  logic [1:0] trace_pair;
  logic [5:0] read_step;
  logic [5:0] reads_left;
  logic       read_issue;

  assign read_issue = active && reads_left != 6'd0 && !write_valid;

  // MEMORY PORT
  // The decision write always wins, and the traceback reads in the cycles
  // left over.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_men <= 1'b0;
      tb_wen <= 1'b0;
      tb_ren <= 1'b0;
      tb_addr <= '0;
      tb_wdata <= '0;
    end else begin
      tb_men <= write_valid || read_issue;
      tb_wen <= write_valid;
      tb_ren <= read_issue;
      if (write_valid) begin
        tb_addr <= write_address;
        tb_wdata <= write_data;
      end else if (read_issue) begin
        tb_addr <= {trace_pair, read_step};
      end
    end
  end

  // TRACEBACK
  logic [2:1] read_flight;
  logic [5:0] words_done;
  logic [2:0] trace_state;
  logic [5:1] index_upper;
  logic       survivor_high;
  logic       word_ready;
  logic       trace_end;

  assign word_ready = read_flight[2];
  assign index_upper = tb_rdata[6 * trace_state + 1 +: 5];
  assign survivor_high = index_upper[1] ^ trace_state[0] ^ trace_state[1];
  assign trace_end = word_ready && words_done == 6'(STEPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      trace_pair <= '0;
      trace_state <= '0;
      read_step <= '0;
      reads_left <= '0;
      words_done <= '0;
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[1], tb_ren};

      if (queue_pop) begin
        active <= 1'b1;
        trace_pair <= queue_pair[queue_head];
        trace_state <= queue_state[queue_head];
        read_step <= {queue_quarter[queue_head], 4'hf};
        reads_left <= 6'(STEPS);
        words_done <= '0;
      end

      if (read_issue) begin
        read_step <= read_step - 6'd1;
        reads_left <= reads_left - 6'd1;
      end

      if (word_ready) begin
        trace_state <= {survivor_high, trace_state[2:1]};
        words_done <= words_done + 6'd1;
      end

      if (trace_end)
        active <= 1'b0;
    end
  end

  // SYMBOL STORE
  // The last 16 words of a traceback are the oldest steps and are stored
  // newest first, so the burst reads the store upwards.
  logic [4:0] symbols [SYMBOLS];

  always_ff @(posedge clk) begin
    if (word_ready && words_done >= 6'(STEPS - SYMBOLS))
      symbols[~words_done[3:0]] <= {index_upper[5:2], trace_state[0]};
  end

  // BURST
  logic       burst_active;
  logic [1:0] burst_pair;
  logic [3:0] burst_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_pair <= '0;
      burst_index <= '0;
      dec_valid <= 1'b0;
      dec_pair <= '0;
      dec_bits <= '0;
    end else begin
      if (trace_end) begin
        burst_active <= 1'b1;
        burst_pair <= trace_pair;
        burst_index <= '0;
      end else if (burst_active) begin
        burst_index <= burst_index + 4'd1;
        if (burst_index == 4'(SYMBOLS - 1))
          burst_active <= 1'b0;
      end

      dec_valid <= burst_active;
      if (burst_active) begin
        dec_pair <= burst_pair;
        dec_bits <= symbols[burst_index];
      end
    end
  end

  assign busy = queue_count != 3'd0 || active || burst_active || dec_valid;

endmodule
