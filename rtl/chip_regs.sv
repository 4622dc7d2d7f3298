// Chip registers, SPI command execution and the partition's register and BIST masters.
module chip_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // SPI holding register
  input  logic        command_toggle,
  input  logic        command_read,
  input  logic [6:0]  command_address,
  input  logic [15:0] command_data,
  output logic [15:0] read_data,

  // status sources
  input  logic        fifo_overflow,
  input  logic        spare_in,
  input  logic        pad_bist_request,
  input  logic        smp_ready_copy,

  // partition register port
  output logic        reg_req,
  output logic        reg_we,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_ack,
  input  logic        reg_irq,

  // partition BIST port
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [5:0]  bist_fail,

  // to the rest of the top
  output logic        soft_reset,
  output logic        any_pair_enabled,
  output logic        handshake_busy,
  output logic        result_done,
  output logic        result_fail_any,
  output logic        irq_n
);

  localparam logic [15:0] CHIP_ID = 16'h4D52;
  localparam int QUEUE_DEPTH = 4;

  // The partition may hold reg_ack for a long time (a window command during
  // BIST), so the read of a later command would miss its data phase. A read
  // result is only written within this many cycles of the command, before
  // the SPI domain takes the word at the 16th falling edge.
  localparam logic [4:0] READ_WINDOW = 5'd24;

  // CAPTURE OF PARTITION OUTPUTS
  logic [15:0] reg_rdata_q;
  logic        reg_ack_q;
  logic        slip_q;
  logic        bist_busy_q;
  logic        bist_done_q;
  logic [5:0]  bist_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata_q <= '0;
      reg_ack_q   <= 1'b0;
      slip_q      <= 1'b0;
      bist_busy_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      reg_rdata_q <= reg_rdata;
      reg_ack_q   <= reg_ack;
      slip_q      <= reg_irq;
      bist_busy_q <= bist_busy;
      bist_done_q <= bist_done;
      bist_fail_q <= bist_fail;
    end
  end

  // COMMAND ARRIVAL
  logic toggle_synced;
  logic toggle_previous;
  logic command_arrived;

  sync_2ff u_command_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_toggle),
    .q     (toggle_synced)
  );

  assign command_arrived = toggle_synced != toggle_previous;

  // COMMAND QUEUE
  logic [23:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        queue_full;
  logic        queue_empty;
  logic        command_taken;
  logic [23:0] head_command;
  logic        head_read;
  logic [6:0]  head_address;
  logic [15:0] head_data;

  assign queue_full   = queue_tail == {!queue_head[2], queue_head[1:0]};
  assign queue_empty  = queue_tail == queue_head;
  assign head_command = queue[queue_head[1:0]];
  assign head_read    = head_command[23];
  assign head_address = head_command[22:16];
  assign head_data    = head_command[15:0];

  always_ff @(posedge clk) begin
    if (command_arrived && !queue_full) begin
      queue[queue_tail[1:0]] <= {command_read, command_address, command_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous <= 1'b0;
      queue_tail      <= '0;
      queue_head      <= '0;
    end else begin
      toggle_previous <= toggle_synced;

      if (command_arrived && !queue_full) begin
        queue_tail <= queue_tail + 3'd1;
      end

      if (command_taken) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  // COMMAND DECODE
  logic partition_address;
  logic soft_reset_running;
  logic soft_reset_request;
  logic read_done;
  logic [15:0] read_value;
  logic [15:0] chip_value;

  // Commands run one at a time, each after the last reg_ handshake is idle.
  assign command_taken      = !queue_empty && !reg_req && !reg_ack_q;
  assign partition_address  = head_address[6:5] == 2'b01;
  assign soft_reset_request = command_taken && !head_read && head_address == 7'h01 && head_data[0] && !test_mode;

  // CHIP REGISTERS
  logic [4:0] soft_reset_count;
  logic [3:0] pair_enable;
  logic       irq_enable;
  logic       overflow_flag;
  logic       bist_refused;
  logic       init_busy;
  logic       spare_synced;
  logic       done_previous;
  logic [5:0] result_fail;

  assign soft_reset_running = soft_reset_count != '0;
  assign soft_reset         = soft_reset_running && !test_mode;

  sync_2ff u_spare_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spare_in),
    .q     (spare_synced)
  );

  always_comb begin
    case (head_address)
      7'h00:   chip_value = CHIP_ID;
      7'h01:   chip_value = {13'd0, irq_enable, bist_start, soft_reset};
      7'h02:   chip_value = {8'd0, init_busy, spare_synced, bist_refused, bist_busy_q,
                             result_fail_any, result_done, slip_q, overflow_flag};
      7'h03:   chip_value = {7'd0, result_done, 2'd0, result_fail};
      default: chip_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_count <= '0;
      irq_enable       <= 1'b0;
      overflow_flag    <= 1'b0;
      bist_refused     <= 1'b0;
      bist_start       <= 1'b0;
    end else begin
      if (soft_reset_request) begin
        soft_reset_count <= 5'd16;
      end else if (soft_reset_running) begin
        soft_reset_count <= soft_reset_count - 5'd1;
      end

      if (fifo_overflow) begin
        overflow_flag <= 1'b1;
      end else if (command_taken && !head_read && head_address == 7'h02 && head_data[0]) begin
        overflow_flag <= 1'b0;
      end

      // A soft reset cancels a BIST request that the partition has not taken.
      if (soft_reset_request) begin
        bist_start <= 1'b0;
      end else if (bist_busy_q) begin
        bist_start <= 1'b0;
      end else if (pad_bist_request) begin
        bist_start <= 1'b1;
      end else if (command_taken && !head_read && head_address == 7'h01 && head_data[1] && pair_enable == '0) begin
        bist_start <= 1'b1;
      end

      if (command_taken && !head_read && head_address == 7'h01 && head_data[1] && !soft_reset_request
          && !bist_busy_q && pair_enable != '0) begin
        bist_refused <= 1'b1;
      end else if (command_taken && !head_read && head_address == 7'h02 && head_data[5]) begin
        bist_refused <= 1'b0;
      end

      if (command_taken && !head_read && head_address == 7'h01) begin
        irq_enable <= head_data[2];
      end
    end
  end

  // The partition reports INIT_BUSY only over reg_, so the top keeps its
  // own copy: set by the partition's reset, cleared when smp_ready first
  // rises, which happens when the memory initialization ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
    end else if (soft_reset) begin
      init_busy <= 1'b1;
    end else if (smp_ready_copy) begin
      init_busy <= 1'b0;
    end
  end

  // BIST RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_previous   <= 1'b0;
      result_done     <= 1'b0;
      result_fail     <= '0;
      result_fail_any <= 1'b0;
    end else begin
      done_previous <= bist_done_q;

      if (bist_busy_q) begin
        result_done     <= 1'b0;
        result_fail     <= '0;
        result_fail_any <= 1'b0;
      end else if (bist_done_q && !done_previous) begin
        result_done     <= 1'b1;
        result_fail     <= bist_fail_q;
        result_fail_any <= bist_fail_q != '0;
      end
    end
  end

  // PARTITION REGISTER MASTER
  // While a soft reset runs, partition reads return zero and writes are
  // dropped without a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req     <= 1'b0;
      reg_we      <= 1'b0;
      reg_addr    <= '0;
      reg_wdata   <= '0;
      pair_enable <= '0;
    end else begin
      if (command_taken && partition_address && !soft_reset) begin
        reg_req   <= 1'b1;
        reg_we    <= !head_read;
        reg_addr  <= head_address;
        reg_wdata <= head_data;
      end else if (reg_req && reg_ack_q) begin
        reg_req <= 1'b0;
      end

      if (soft_reset_request) begin
        pair_enable <= '0;
      end else if (reg_req && reg_ack_q && reg_we && reg_addr == 7'h20) begin
        pair_enable <= reg_wdata[3:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_pair_enabled <= 1'b0;
    end else if (soft_reset_request) begin
      any_pair_enabled <= 1'b0;
    end else if (reg_req && reg_ack_q && reg_we && reg_addr == 7'h20) begin
      any_pair_enabled <= reg_wdata[3:0] != '0;
    end
  end

  assign handshake_busy = reg_req || reg_ack_q || bist_start || bist_busy_q;

  // READ RESULT
  logic [4:0] read_window;
  logic [2:0] reads_waiting;
  logic       read_arrived;

  assign read_arrived = command_arrived && !queue_full && command_read;

  always_comb begin
    read_done  = 1'b0;
    read_value = '0;

    if (command_taken && head_read && !(partition_address && !soft_reset)) begin
      read_done  = 1'b1;
      read_value = partition_address ? '0 : chip_value;
    end else if (reg_req && reg_ack_q && !reg_we) begin
      read_done  = 1'b1;
      read_value = reg_rdata_q;
    end
  end

  // The word is cleared when a read arrives, so a read that misses its
  // window returns zero rather than an older result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data     <= '0;
      read_window   <= '0;
      reads_waiting <= '0;
    end else begin
      reads_waiting <= reads_waiting + {2'd0, read_arrived} - {2'd0, read_done};

      if (read_arrived) begin
        read_data   <= '0;
        read_window <= READ_WINDOW;
      end else begin
        if (read_window != '0) begin
          read_window <= read_window - 5'd1;
        end

        if (read_done && reads_waiting == 3'd1 && read_window != '0) begin
          read_data <= read_value;
        end
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_n <= 1'b1;
    end else begin
      irq_n <= !(irq_enable && (overflow_flag || slip_q));
    end
  end

endmodule
