// Feed-forward equalizer: MAC lanes, adder tree, delay-line writes and LMS update.
module ffe #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  slot_active,
  input  logic [3:0]            slot_cycle,
  input  logic [1:0]            slot_pair,
  input  logic [1:0]            slot_pair_lms,     // a copy of slot_pair
  input  logic [13:0]           slot_even,
  input  logic [13:0]           slot_odd,

  input  logic [3:0]            pair_enable,
  input  logic [3:0]            pair_clear,
  input  logic [3:0]            adapt_enable,
  input  logic [4:0]            lms_shift,

  input  logic                  init_active,
  input  logic [5:0]            init_address,

  input  logic                  window_grant,
  input  logic [1:0]            window_operation,
  input  logic [5:0]            window_coef_address,
  input  logic [5:0]            window_sample_address,
  input  logic [LANES*24-1:0]   window_coef_wdata,

  input  logic                  err_valid,
  input  logic [1:0]            err_pair,
  input  logic [11:0]           err,

  output logic                  y_valid,
  output logic [1:0]            y_pair,
  output logic [15:0]           y,
  output logic                  busy,

  output logic                  smp_men,
  output logic                  smp_wen,
  output logic                  smp_ren,
  output logic [5:0]            smp_addr,
  output logic [LANES*8-1:0]    smp_lo_wdata,
  output logic [LANES*8-1:0]    smp_hi_wdata,
  input  logic [LANES*8-1:0]    smp_lo_rdata,
  input  logic [LANES*8-1:0]    smp_hi_rdata,

  output logic                  coef_men,
  output logic                  coef_wen,
  output logic                  coef_ren,
  output logic [5:0]            coef_addr,
  output logic [LANES*8-1:0]    coef_lo_wdata,
  output logic [LANES*8-1:0]    coef_mid_wdata,
  output logic [LANES*8-1:0]    coef_hi_wdata,
  input  logic [LANES*8-1:0]    coef_lo_rdata,
  input  logic [LANES*8-1:0]    coef_mid_rdata,
  input  logic [LANES*8-1:0]    coef_hi_rdata
);

  localparam logic [1:0] WINDOW_FETCH  = 2'd0;
  localparam logic [1:0] WINDOW_COMMIT = 2'd1;
  localparam logic [1:0] WINDOW_SAMPLE = 2'd2;
  localparam int GROUPS = (LANES + 3) / 4;

  // READ WORDS BY LANE

  logic signed [15:0] sample_word [LANES];
  logic signed [23:0] coef_word   [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_read_lane
    assign sample_word[l] = {smp_hi_rdata[8*l +: 8], smp_lo_rdata[8*l +: 8]};
    assign coef_word[l]   = {coef_hi_rdata[8*l +: 8], coef_mid_rdata[8*l +: 8], coef_lo_rdata[8*l +: 8]};
  end

  // SLOT CYCLES

  logic at_cycle [13];

  for (genvar c = 0; c < 13; c++) begin : g_cycle
    assign at_cycle[c] = slot_active && (slot_cycle == 4'(c));
  end

  // PER-PAIR STATE

  logic [3:0] write_pointer [4];
  logic [2:0] slot_count    [4];        // slots of the pair, modulo 8
  logic [3:0] slot_count_ge2;
  logic [2:0] err_count     [4];
  logic [11:0] err_store    [4][2];     // e[k] for k a multiple of 4, by bit 2 of k

  for (genvar p = 0; p < 4; p++) begin : g_pair_state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[p]  <= '0;
        slot_count[p]     <= '0;
        slot_count_ge2[p] <= 1'b0;
      end else if (pair_clear[p]) begin
        write_pointer[p]  <= '0;
        slot_count[p]     <= '0;
        slot_count_ge2[p] <= 1'b0;
      end else if (at_cycle[11] && slot_pair == 2'(p)) begin
        write_pointer[p] <= write_pointer[p] + 4'd2;
        slot_count[p]    <= slot_count[p] + 3'd1;
        if (slot_count[p] == 3'd1) begin
          slot_count_ge2[p] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        err_count[p]    <= '0;
        err_store[p][0] <= '0;
        err_store[p][1] <= '0;
      end else if (pair_clear[p]) begin
        err_count[p] <= '0;
      end else if (err_valid && err_pair == 2'(p)) begin
        err_count[p] <= err_count[p] + 3'd1;
        if (err_count[p][1:0] == 2'd0) begin
          err_store[p][err_count[p][2]] <= err;
        end
      end
    end
  end

  logic [3:0] pointer;
  logic [2:0] lms_index;                // (n - 2) modulo 8
  logic [1:0] lms_phase;
  logic [2:0] update_tap_first;

  assign pointer          = write_pointer[slot_pair];
  assign lms_index        = slot_count[slot_pair_lms] - 3'd2;
  assign lms_phase        = lms_index[1:0];
  assign update_tap_first = 3'd6 - {lms_phase, 1'b0};

  // NEXT ENABLED PAIR

  logic [1:0] next_pair;
  logic [3:0] next_pointer;

  always_comb begin
    next_pair = slot_pair;
    for (int step = 3; step >= 1; step--) begin
      if (pair_enable[slot_pair + 2'(step)]) begin
        next_pair = slot_pair + 2'(step);
      end
    end
  end

  // Read for the slot's own pair, the ring has moved on by this slot's two writes.
  assign next_pointer = (next_pair == slot_pair) ? pointer + 4'd2 : write_pointer[next_pair];

  // SAMPLE MACRO ACCESS

  logic [15:0] tap6_word   [LANES];
  logic [15:0] write_lane  [LANES];
  logic        smp_issue;
  logic        smp_issue_write;
  logic [5:0]  smp_issue_addr;

  for (genvar l = 0; l < LANES; l++) begin : g_write_lane
    if (l == 0) begin : g_first
      assign write_lane[l] = at_cycle[10] ? {{2{slot_even[13]}}, slot_even} : {{2{slot_odd[13]}}, slot_odd};
    end else begin : g_other
      assign write_lane[l] = at_cycle[10] ? sample_word[l-1] : tap6_word[l-1];
    end
  end

  always_comb begin
    smp_issue       = 1'b0;
    smp_issue_write = 1'b0;
    smp_issue_addr  = '0;

    if (init_active) begin
      smp_issue       = 1'b1;
      smp_issue_write = 1'b1;
      smp_issue_addr  = init_address;
    end else if (slot_active && slot_cycle <= 4'd7) begin
      smp_issue      = 1'b1;
      smp_issue_addr = {slot_pair, pointer - 4'd1 - slot_cycle};
    end else if (at_cycle[8]) begin
      smp_issue      = 1'b1;
      smp_issue_addr = {next_pair, next_pointer - 4'd11};
    end else if (at_cycle[9]) begin
      smp_issue      = 1'b1;
      smp_issue_addr = {next_pair, next_pointer - 4'd12};
    end else if (at_cycle[10]) begin
      smp_issue       = 1'b1;
      smp_issue_write = 1'b1;
      smp_issue_addr  = {slot_pair, pointer};
    end else if (at_cycle[11]) begin
      smp_issue       = 1'b1;
      smp_issue_write = 1'b1;
      smp_issue_addr  = {slot_pair, pointer + 4'd1};
    end else if (window_grant && window_operation == WINDOW_SAMPLE) begin
      smp_issue      = 1'b1;
      smp_issue_addr = window_sample_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_men  <= 1'b0;
      smp_wen  <= 1'b0;
      smp_ren  <= 1'b0;
      smp_addr <= '0;
    end else begin
      smp_men <= smp_issue;
      smp_wen <= smp_issue && smp_issue_write;
      smp_ren <= smp_issue && !smp_issue_write;
      if (smp_issue) begin
        smp_addr <= smp_issue_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_lo_wdata <= '0;
      smp_hi_wdata <= '0;
    end else if (smp_issue_write) begin
      for (int l = 0; l < LANES; l++) begin
        smp_lo_wdata[8*l +: 8] <= init_active ? 8'd0 : write_lane[l][7:0];
        smp_hi_wdata[8*l +: 8] <= init_active ? 8'd0 : write_lane[l][15:8];
      end
    end
  end

  // LMS SAMPLES
  // Read in cycles 8 and 9 for the next enabled pair, tagged with that pair.
  // The second sample moves into the first register after the first multiply.

  logic [2:0]         lms_read_first;
  logic [2:0]         lms_read_second;
  logic signed [15:0] lms_sample [2][LANES];
  logic [1:0]         lms_tag_pair;
  logic               lms_tag_valid;
  logic [4:0]         lms_stage;        // cycles 5 to 9 of a slot with an update

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_read_first  <= '0;
      lms_read_second <= '0;
      lms_tag_pair    <= '0;
      lms_tag_valid   <= 1'b0;
    end else begin
      lms_read_first  <= {lms_read_first[1:0], at_cycle[8]};
      lms_read_second <= {lms_read_second[1:0], at_cycle[9]};
      if (at_cycle[8]) begin
        lms_tag_pair  <= next_pair;
        lms_tag_valid <= 1'b1;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lms_sample
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lms_sample[0][l] <= '0;
        lms_sample[1][l] <= '0;
        tap6_word[l]     <= '0;
      end else begin
        if (lms_read_first[2]) begin
          lms_sample[0][l] <= sample_word[l];
        end else if (lms_stage[0]) begin
          lms_sample[0][l] <= lms_sample[1][l];
        end
        if (lms_read_second[2]) begin
          lms_sample[1][l] <= sample_word[l];
        end
        if (at_cycle[9]) begin
          tap6_word[l] <= sample_word[l];
        end
      end
    end
  end

  // LMS INCREMENTS
  // Decided in cycle 4, products from cycle 5, increments ready by cycles 8 and 9.

  logic               lms_go;
  logic               phase_zero;
  logic               writeback_first;  // cycle 9 of a slot with an update
  logic               writeback_second; // cycle 10 of a slot with an update
  logic signed [12:0] lms_error;
  logic signed [11:0] stored_error;

  assign stored_error = err_store[slot_pair_lms][lms_index[2]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_go           <= 1'b0;
      phase_zero       <= 1'b0;
      writeback_first  <= 1'b0;
      writeback_second <= 1'b0;
      lms_error        <= '0;
      lms_stage        <= '0;
    end else begin
      if (at_cycle[4]) begin
        lms_go     <= adapt_enable[slot_pair_lms] && slot_count_ge2[slot_pair_lms]
                   && lms_tag_valid && (lms_tag_pair == slot_pair_lms);
        phase_zero <= (lms_phase == 2'd0);
        lms_error  <= -13'(stored_error);
      end

      // Registered cycle flags keep the slot counter's decode out of the
      // write-back cycle.
      writeback_first  <= at_cycle[8] && lms_go;
      writeback_second <= at_cycle[9] && lms_go;
      lms_stage <= {lms_stage[3:0], at_cycle[4] && adapt_enable[slot_pair_lms]};
    end
  end

  logic signed [23:0] lms_new [LANES];

  // An increment beyond 25 bits saturates the sum exactly as the full one
  // would, because a coefficient never exceeds 24 bits.
  function automatic logic signed [24:0] increment_limit(input logic signed [28:0] value);
    if (value[28:24] == {5{value[28]}}) begin
      return value[24:0];
    end else begin
      return {value[28], {24{!value[28]}}};
    end
  endfunction

  function automatic logic signed [23:0] coef_saturate(input logic signed [25:0] value);
    if (value[25:23] == {3{value[25]}}) begin
      return value[23:0];
    end else begin
      return {value[25], {23{!value[25]}}};
    end
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lms
    logic signed [15:0] operand;
    logic signed [21:0] part_low;
    logic signed [20:0] part_high;
    logic signed [28:0] product;
    logic signed [24:0] increment [2];
    logic signed [23:0] held [2];
    logic signed [25:0] held_sum;
    logic signed [23:0] held_new;
    logic signed [25:0] coef_sum;
    logic signed [28:0] shifted;

    assign operand = lms_sample[0][l];
    assign shifted = product >>> lms_shift;

    // Two-stage multiply of -e by the sample, split at the sample's low byte
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_low  <= '0;
        part_high <= '0;
        product   <= '0;
      end else begin
        if (lms_stage[0] || lms_stage[1]) begin
          part_low  <= lms_error * $signed({1'b0, operand[7:0]});
          part_high <= lms_error * $signed(operand[15:8]);
        end
        if (lms_stage[1] || lms_stage[2]) begin
          product <= (29'(part_high) <<< 8) + 29'(part_low);
        end
      end
    end

    // Increment of the write-back in progress in increment[0]
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        increment[0] <= '0;
        increment[1] <= '0;
      end else begin
        if (lms_stage[2] || lms_stage[3]) begin
          increment[1] <= increment_limit(shifted);
        end
        if (lms_stage[3] || lms_stage[4]) begin
          increment[0] <= increment[1];
        end
      end
    end

    // Coefficients of the two updated taps, taken as the convolution reads
    // them. The second tap moves into held[0] in cycle 8, straight from the
    // read register in phase 1, where tap 5 arrives in that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[0] <= '0;
        held[1] <= '0;
      end else begin
        if (slot_active && slot_cycle == 4'd3 + 4'(update_tap_first)) begin
          held[0] <= coef_word[l];
        end else if (lms_stage[3]) begin
          held[0] <= (update_tap_first == 3'd4) ? coef_word[l] : held[1];
        end
        if (slot_active && slot_cycle == 4'd4 + 4'(update_tap_first)) begin
          held[1] <= coef_word[l];
        end
      end
    end

    // Held taps are updated a cycle before their write-back, as soon as the
    // increment is ready. In phase 0 taps 6 and 7 arrive in the write-back
    // cycles themselves, so only the read word meets an adder there.
    assign held_sum  = 26'(held[0]) + 26'(increment[1]);
    assign coef_sum  = 26'(coef_word[l]) + 26'(increment[0]);
    assign lms_new[l] = phase_zero ? coef_saturate(coef_sum) : held_new;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_new <= '0;
      end else if (lms_stage[3] || lms_stage[4]) begin
        held_new <= coef_saturate(held_sum);
      end
    end
  end

  // COEFFICIENT MACRO ACCESS

  logic        coef_issue;
  logic        coef_issue_write;
  logic [5:0]  coef_issue_addr;

  always_comb begin
    coef_issue       = 1'b0;
    coef_issue_write = 1'b0;
    coef_issue_addr  = '0;

    if (init_active) begin
      coef_issue       = 1'b1;
      coef_issue_write = 1'b1;
      coef_issue_addr  = init_address;
    end else if (slot_active && slot_cycle <= 4'd7) begin
      coef_issue      = 1'b1;
      coef_issue_addr = {1'b0, slot_pair, slot_cycle[2:0]};
    end else if (writeback_first) begin
      coef_issue       = 1'b1;
      coef_issue_write = 1'b1;
      coef_issue_addr  = {1'b0, slot_pair, update_tap_first};
    end else if (writeback_second) begin
      coef_issue       = 1'b1;
      coef_issue_write = 1'b1;
      coef_issue_addr  = {1'b0, slot_pair, update_tap_first + 3'd1};
    end else if (window_grant && window_operation == WINDOW_FETCH) begin
      coef_issue      = 1'b1;
      coef_issue_addr = window_coef_address;
    end else if (window_grant && window_operation == WINDOW_COMMIT) begin
      coef_issue       = 1'b1;
      coef_issue_write = 1'b1;
      coef_issue_addr  = window_coef_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_men  <= 1'b0;
      coef_wen  <= 1'b0;
      coef_ren  <= 1'b0;
      coef_addr <= '0;
    end else begin
      coef_men <= coef_issue;
      coef_wen <= coef_issue && coef_issue_write;
      coef_ren <= coef_issue && !coef_issue_write;
      if (coef_issue) begin
        coef_addr <= coef_issue_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_lo_wdata  <= '0;
      coef_mid_wdata <= '0;
      coef_hi_wdata  <= '0;
    end else if (coef_issue_write) begin
      for (int l = 0; l < LANES; l++) begin
        if (writeback_first || writeback_second) begin
          coef_lo_wdata[8*l +: 8]  <= lms_new[l][7:0];
          coef_mid_wdata[8*l +: 8] <= lms_new[l][15:8];
          coef_hi_wdata[8*l +: 8]  <= lms_new[l][23:16];
        end else if (init_active) begin
          coef_lo_wdata[8*l +: 8]  <= '0;
          coef_mid_wdata[8*l +: 8] <= '0;
          coef_hi_wdata[8*l +: 8]  <= '0;
        end else begin
          coef_lo_wdata[8*l +: 8]  <= window_coef_wdata[24*l +: 8];
          coef_mid_wdata[8*l +: 8] <= window_coef_wdata[24*l + 8 +: 8];
          coef_hi_wdata[8*l +: 8]  <= window_coef_wdata[24*l + 16 +: 8];
        end
      end
    end
  end

  // MAC LANES
  // Tap t is on the read registers in cycle t+3, so the lanes multiply in
  // cycles 3 to 10, and the products are summed two cycles later.

  logic mac_valid;
  logic mac_first;
  logic mac_last;
  logic [1:0] product_valid;
  logic [1:0] product_first;
  logic [1:0] product_last;
  logic       sum_ready;
  logic       group_ready;
  logic [1:0] mac_pair;

  assign mac_valid = slot_active && slot_cycle >= 4'd3 && slot_cycle <= 4'd10;
  assign mac_first = at_cycle[3];
  assign mac_last  = at_cycle[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_first <= '0;
      product_last  <= '0;
      sum_ready     <= 1'b0;
      group_ready   <= 1'b0;
      mac_pair      <= '0;
    end else begin
      product_valid <= {product_valid[0], mac_valid};
      product_first <= {product_first[0], mac_first};
      product_last  <= {product_last[0], mac_last};
      sum_ready     <= product_last[1];
      group_ready   <= sum_ready;
      if (mac_last) begin
        mac_pair <= slot_pair;
      end
    end
  end

  logic signed [22:0] lane_sum [LANES];

  // We build the product by hand, because synthesis maps the final adder of
  // a multiply as a ripple carry that took most of the cycle. The first stage
  // reduces it to a carry-save pair and keeps only the carry out of bits
  // 11..0, so the carry-propagate add moves to the second stage.
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_mac
    logic [31:0]        row [7][17];
    logic               low_carry;
    logic [31:12]       product_sum;
    logic [31:12]       product_carry;
    logic               product_round;
    logic signed [19:0] scaled;

    always_comb begin
      int count;

      // Baugh-Wooley rows: the bits that hold one sign bit enter inverted,
      // and row 16 adds the constant 2^31 + 2^16 that makes up for them.
      for (int k = 0; k < 17; k++) begin
        row[0][k] = '0;
      end
      for (int j = 0; j < 16; j++) begin
        for (int i = 0; i < 16; i++) begin
          row[0][j][i + j] = (sample_word[l][i] && coef_word[l][j + 8]) ^ ((i == 15) != (j == 15));
        end
      end
      row[0][16] = 32'h8001_0000;

      // Six levels of full adders take the 17 rows to two
      count = 17;
      for (int level = 1; level < 7; level++) begin
        for (int k = 0; k < 17; k++) begin
          row[level][k] = '0;
        end
        for (int group = 0; group < 5; group++) begin
          if (group < count / 3) begin
            {row[level][2 * group + 1], row[level][2 * group]} =
              carry_save(row[level - 1][3 * group], row[level - 1][3 * group + 1], row[level - 1][3 * group + 2]);
          end
        end
        for (int rest = 0; rest < 17; rest++) begin
          if (rest >= 3 * (count / 3) && rest < count) begin
            row[level][rest - count / 3] = row[level - 1][rest];
          end
        end
        count = 2 * (count / 3) + count % 3;
      end
    end

    assign low_carry = 1'((13'(row[6][0][11:0]) + 13'(row[6][1][11:0])) >> 12);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_sum   <= '0;
        product_carry <= '0;
        product_round <= 1'b0;
      end else if (mac_valid) begin
        product_sum   <= row[6][0][31:12];
        product_carry <= row[6][1][31:12];
        product_round <= low_carry;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scaled <= '0;
      end else if (product_valid[0]) begin
        scaled <= product_sum + product_carry + 20'(product_round);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_sum[l] <= '0;
      end else if (product_valid[1]) begin
        if (product_first[1]) begin
          lane_sum[l] <= 23'(scaled);
        end else begin
          lane_sum[l] <= lane_sum[l] + 23'(scaled);
        end
      end
    end
  end

  // ADDER TREE

  logic signed [24:0] group_sum [GROUPS];
  logic signed [25:0] total;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [24:0] partial;

    always_comb begin
      partial = '0;
      for (int l = 4 * g; l < 4 * g + 4 && l < LANES; l++) begin
        partial = partial + 25'(lane_sum[l]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_sum[g] <= '0;
      end else if (sum_ready) begin
        group_sum[g] <= partial;
      end
    end
  end

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + 26'(group_sum[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_pair  <= '0;
      y       <= '0;
    end else begin
      y_valid <= group_ready;
      if (group_ready) begin
        y_pair <= mac_pair;
        if ((total >>> 2) > 26'sd32767) begin
          y <= 16'sh7fff;
        end else if ((total >>> 2) < -26'sd32768) begin
          y <= 16'sh8000;
        end else begin
          y <= total[17:2];
        end
      end
    end
  end

  // WORK IN FLIGHT

  assign busy = smp_men || coef_men || (|lms_read_first) || (|lms_read_second) || (|lms_stage)
             || (|product_valid) || sum_ready || group_ready || y_valid;

endmodule
