// Input queue, per-pair sample buffers and the slot schedule.
module slot_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [1:0]  smp_pair,
  input  logic [13:0] smp_data,
  output logic        smp_ready,

  input  logic [3:0]  pair_enable,
  input  logic        bist_busy,
  output logic [3:0]  pair_clear,
  output logic [3:0]  pair_clear_dec,
  output logic [3:0]  pair_clear_snr,

  output logic        slot_active,
  output logic [3:0]  slot_cycle,
  output logic [1:0]  slot_pair,
  output logic [1:0]  slot_pair_lms,
  output logic [13:0] slot_even,
  output logic [13:0] slot_odd,

  output logic        init_active,
  output logic [5:0]  init_address,

  input  logic        window_request,
  input  logic [1:0]  window_operation,
  output logic        window_grant,

  input  logic        slip_clear,
  output logic        slip_sticky,
  output logic [15:0] slip_count,

  output logic        busy
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [1:0] WINDOW_FETCH = 2'd0;

  // INPUT QUEUE

  logic [16:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic        queue_pop;

  logic        head_first;
  logic [1:0]  head_pair;
  logic [13:0] head_data;

  assign {head_first, head_pair, head_data} = queue[queue_read];

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      queue[queue_write] <= {smp_first, smp_pair, smp_data};
    end
  end

  assign queue_count_next = queue_count + {3'd0, smp_valid} - {3'd0, queue_pop};

  // Four words can still arrive after smp_ready falls: one in each register
  // of the handshake loop, counted from the queue write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      smp_ready   <= 1'b0;
    end else begin
      queue_write <= queue_write + {2'd0, smp_valid};
      queue_read  <= queue_read + {2'd0, queue_pop};
      queue_count <= queue_count_next;
      smp_ready   <= !init_active && (queue_count_next <= 4'd4);
    end
  end

  // PAIR ENABLES

  logic [3:0] pair_enable_last;

  // Copies for distant units
  // The decoder and the SNR estimator take copies of pair_clear, and the
  // FFE's LMS logic a copy of slot_pair, each placed beside its loads: one
  // register across the macro stack missed setup by 2.7 ns (run r8). The
  // keep attribute stops synthesis from merging them back.
  (* keep *) logic [3:0] pair_clear_dec_copy;
  (* keep *) logic [3:0] pair_clear_snr_copy;
  (* keep *) logic [1:0] slot_pair_lms_copy;

  assign pair_clear_dec = pair_clear_dec_copy;
  assign pair_clear_snr = pair_clear_snr_copy;
  assign slot_pair_lms  = slot_pair_lms_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_enable_last    <= '0;
      pair_clear          <= '0;
      pair_clear_dec_copy <= '0;
      pair_clear_snr_copy <= '0;
    end else begin
      pair_enable_last    <= pair_enable;
      pair_clear          <= pair_enable & ~pair_enable_last;
      pair_clear_dec_copy <= pair_enable & ~pair_enable_last;
      pair_clear_snr_copy <= pair_enable & ~pair_enable_last;
    end
  end

  // SAMPLE BUFFERS

  logic [1:0]  buffer_state [4];        // 0 empty, 1 even held, 2 both held
  logic [1:0]  frame_words  [4];
  logic [13:0] buffer_even  [4];
  logic [13:0] buffer_odd   [4];
  logic [3:0]  pair_ready;
  logic [3:0]  pair_full;
  logic [3:0]  slip_event;
  logic [3:0]  store_even;
  logic [3:0]  store_odd;
  logic [3:0]  restart_pair;
  logic        head_enabled;
  logic        head_full;
  logic        head_extra;

  for (genvar p = 0; p < 4; p++) begin : g_pair_flags
    assign pair_full[p]  = (buffer_state[p] == 2'd2);
    assign pair_ready[p] = pair_full[p] && pair_enable[p];
  end

  assign head_enabled = pair_enable[head_pair];
  assign head_full    = pair_full[head_pair];
  assign head_extra   = !head_first && (frame_words[head_pair] == 2'd2);

  // A word waits in the queue while its pair's buffer still waits for its slot.
  assign queue_pop = (queue_count != 4'd0) && !(head_enabled && head_full && !head_extra);

  always_comb begin
    restart_pair = '0;
    store_even   = '0;
    store_odd    = '0;
    slip_event   = '0;

    // A frame start realigns every pair, whatever its own pair's enable.
    if (queue_pop && head_first) begin
      restart_pair = '1;
      for (int p = 0; p < 4; p++) begin
        slip_event[p] = (buffer_state[p] == 2'd1);
      end
      store_even[head_pair] = head_enabled;
    end else if (queue_pop && head_enabled) begin
      if (head_extra) begin
        slip_event[head_pair] = 1'b1;
      end else if (buffer_state[head_pair] == 2'd0) begin
        store_even[head_pair] = 1'b1;
      end else begin
        store_odd[head_pair] = 1'b1;
      end
    end
  end

  logic [1:0] head;
  logic       ready_any;
  logic       slot_start;

  for (genvar p = 0; p < 4; p++) begin : g_buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_state[p] <= '0;
        frame_words[p]  <= '0;
        buffer_even[p]  <= '0;
        buffer_odd[p]   <= '0;
      end else begin
        if (pair_clear[p] || !pair_enable[p]) begin
          buffer_state[p] <= '0;
          frame_words[p]  <= '0;
        end else begin
          if (store_even[p]) begin
            buffer_state[p] <= 2'd1;
          end else if (store_odd[p]) begin
            buffer_state[p] <= 2'd2;
          end else if (restart_pair[p] && buffer_state[p] == 2'd1) begin
            buffer_state[p] <= 2'd0;
          end else if (slot_start && head == 2'(p)) begin
            buffer_state[p] <= 2'd0;
          end

          if (store_even[p] && restart_pair[p]) begin
            frame_words[p] <= 2'd1;
          end else if (restart_pair[p]) begin
            frame_words[p] <= 2'd0;
          end else if (store_even[p] || store_odd[p]) begin
            frame_words[p] <= frame_words[p] + 2'd1;
          end
        end

        if (store_even[p]) begin
          buffer_even[p] <= head_data;
        end
        if (store_odd[p]) begin
          buffer_odd[p] <= head_data;
        end
      end
    end
  end

  // ARRIVAL ORDER
  // older[i][j] is set while pair i became ready before pair j.

  logic [3:0] older [4];
  logic [3:0] head_candidate;

  for (genvar p = 0; p < 4; p++) begin : g_order
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        older[p] <= '0;
      end else begin
        for (int j = 0; j < 4; j++) begin
          if (store_odd[p] && j != p) begin
            older[p][j] <= 1'b0;
          end else if (store_odd[j] && j != p) begin
            older[p][j] <= 1'b1;
          end
        end
      end
    end

    assign head_candidate[p] = pair_ready[p] && ((pair_ready & ~older[p] & ~(4'b0001 << p)) == 4'd0);
  end

  always_comb begin
    head = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (head_candidate[p]) begin
        head = 2'(p);
      end
    end
  end

  assign ready_any = |pair_ready;

  // SLOT SCHEDULE

  logic slot_last;

  assign slot_last  = slot_active && (slot_cycle == 4'd12 || (slot_cycle == 4'd11 && ready_any));
  assign slot_start = ready_any && (!slot_active || slot_last) && !init_active && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active        <= 1'b0;
      slot_cycle         <= '0;
      slot_pair          <= '0;
      slot_pair_lms_copy <= '0;
      slot_even          <= '0;
      slot_odd           <= '0;
    end else begin
      if (slot_start) begin
        slot_active        <= 1'b1;
        slot_cycle         <= '0;
        slot_pair          <= head;
        slot_pair_lms_copy <= head;
        slot_even   <= buffer_even[head];
        slot_odd    <= buffer_odd[head];
      end else if (slot_last) begin
        slot_active <= 1'b0;
        slot_cycle  <= '0;
      end else if (slot_active) begin
        slot_cycle  <= slot_cycle + 4'd1;
      end
    end
  end

  // SRAM WINDOW
  // Fetches read the coefficients in cycle 11 and the other commands take
  // cycle 12, so a window is only granted inside a 13-cycle slot.

  logic window_in_slot;

  assign window_in_slot = (slot_cycle == 4'd11 && !ready_any && window_operation == WINDOW_FETCH)
                       || (slot_cycle == 4'd12 && window_operation != WINDOW_FETCH);

  assign window_grant = window_request && !init_active && !bist_busy && (!slot_active || window_in_slot);

  // MEMORY INITIALIZATION

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active  <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 6'd1;
      init_active  <= (init_address != 6'd63);
    end
  end

  // SLIPS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_sticky <= 1'b0;
      slip_count  <= '0;
    end else begin
      if (|slip_event) begin
        slip_sticky <= 1'b1;
      end else if (slip_clear) begin
        slip_sticky <= 1'b0;
      end

      for (int p = 0; p < 4; p++) begin
        if (slip_event[p] && slip_count[4*p +: 4] != 4'hf) begin
          slip_count[4*p +: 4] <= slip_count[4*p +: 4] + 4'd1;
        end
      end
    end
  end

  assign busy = slot_active || init_active || (queue_count != 4'd0);

endmodule
