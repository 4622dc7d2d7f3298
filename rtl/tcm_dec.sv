// Noise-predictive eight-state trellis decoder shared by the four pairs.
module tcm_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        y_valid,
  input  logic [1:0]  y_pair,
  input  logic [15:0] y,
  input  logic [3:0]  pair_clear,
  input  logic [63:0] pred,
  output logic        err_valid,
  output logic [1:0]  err_pair,
  output logic [11:0] err,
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

  // Stage k holds a step k cycles after its input register (stage 0). The
  // new path metrics are registered as stage ACS_STAGE.
  localparam int ACS_STAGE = 7;
  localparam int STEP_CYCLES_MAX = 8;
  localparam int STAGES = ACS_STAGE + 3;

  // PIPELINE CONTROL
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_live;
  logic [1:0]        stage_pair [STAGES];

  always_comb begin
    for (int k = 0; k < STAGES; k++)
      stage_live[k] = stage_valid[k] && !pair_clear[stage_pair[k]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int k = 0; k < STAGES; k++)
        stage_pair[k] <= '0;
    end else begin
      stage_valid[0] <= y_valid && !pair_clear[y_pair];
      stage_pair[0] <= y_pair;
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k] <= stage_live[k-1];
        stage_pair[k] <= stage_pair[k-1];
      end
    end
  end

  // INPUT AND SAMPLE DELAY
  // A packed array, since synthesis maps an unpacked shift register as a
  // memory and names its flops out of stage order.
  logic [ACS_STAGE:0][15:0] y_stage;

  always_ff @(posedge clk) begin
    if (y_valid)
      y_stage[0] <= y;
    for (int k = 1; k <= ACS_STAGE; k++)
      y_stage[k] <= y_stage[k-1];
  end

  // PAIR CONTEXT
  logic [19:0]        path_metric [4][8];
  logic signed [11:0] history1 [4][8];
  logic signed [11:0] history2 [4][8];
  logic [5:0]         step_count [4];
  logic [1:0]         step_origin [4];
  logic [3:0]         step_primed;

  // CONTEXT READ FOR THE PREDICTOR
  // The pair's history and predictor get a stage of their own, because the
  // select fans out to 200 bits and leaves too little of the cycle for the
  // multiply behind it.
  logic signed [7:0]  p1_now;
  logic signed [7:0]  p2_now;
  logic signed [11:0] history1_now [8];
  logic signed [11:0] history2_now [8];

  always_ff @(posedge clk) begin
    p1_now <= pred[16 * stage_pair[0] +: 8];
    p2_now <= pred[16 * stage_pair[0] + 8 +: 8];
    for (int s = 0; s < 8; s++) begin
      history1_now[s] <= history1[stage_pair[0]][s];
      history2_now[s] <= history2[stage_pair[0]][s];
    end
  end

  // STATE UNITS
  logic [19:0] metric_now [8];
  logic [19:0] next_metric [8];
  logic [5:0]  decision [8];
  logic        winner [8];

  // The pair's path metrics are read a stage early, which keeps the pair
  // select out of the add-compare-select.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++)
      metric_now[s] <= path_metric[stage_pair[ACS_STAGE-2]][s];
  end

  for (genvar q = 0; q < 4; q++) begin : g_unit
    logic [19:0] unit_metric [2];
    logic [5:0]  unit_decision [2];
    logic        unit_winner [2];

    tcm_state_unit #(
      .UNIT (q)
    ) u_unit (
      .clk         (clk),
      .p1          (p1_now),
      .p2          (p2_now),
      .history1    ('{history1_now[q], history1_now[q+4]}),
      .history2    ('{history2_now[q], history2_now[q+4]}),
      .y           (y_stage[2]),
      .path_metric ('{metric_now[q], metric_now[q+4]}),
      .next_metric (unit_metric),
      .decision    (unit_decision),
      .winner      (unit_winner)
    );

    for (genvar u = 0; u < 2; u++) begin : g_state
      assign next_metric[2*q+u] = unit_metric[u];
      assign decision[2*q+u] = unit_decision[u];
      assign winner[2*q+u] = unit_winner[u];
    end
  end

  // PATH METRIC AND STEP UPDATE
  logic [1:0]  acs_pair;
  logic [5:0]  acs_step;
  logic        acs_request;
  logic [47:0] survivor_word;
  logic [7:0]  survivor_high;
  logic [5:0]  survivor_step;
  logic        survivor_request;
  logic        acs_first;

  // A pair's first request comes at the end of its third quarter after the
  // origin, once 48 steps are stored.
  assign acs_pair = stage_pair[ACS_STAGE-1];
  assign acs_step = step_count[acs_pair];
  assign acs_first = acs_step == {step_origin[acs_pair] + 2'd2, 4'hf};
  assign acs_request = acs_step[3:0] == 4'hf && (step_primed[acs_pair] || acs_first);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      survivor_word[6*s +: 6] <= decision[s];
      survivor_high[s] <= winner[s];
    end
    survivor_step <= acs_step;
    survivor_request <= acs_request;
  end

  // NOISE HISTORY UPDATE
  logic [1:0]         history_pair;
  logic signed [7:0]  level_scale [8];
  logic signed [16:0] noise_wide [8];
  logic signed [11:0] noise [8];

  assign history_pair = stage_pair[ACS_STAGE];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      level_scale[s] = {1'b0, survivor_word[6*s +: 6], 1'b0} - 8'd63;
      noise_wide[s] = $signed(y_stage[ACS_STAGE]) - (17'(level_scale[s]) <<< 7);
      if (noise_wide[s] > 17'sd2047)
        noise[s] = 12'sd2047;
      else if (noise_wide[s] < -17'sd2048)
        noise[s] = -12'sd2048;
      else
        noise[s] = 12'(noise_wide[s]);
    end
  end

  // CONTEXT WRITE
  // A clear wins over a write of the same pair in the same cycle, since the
  // step in flight is dropped anyway. A cleared pair's steps go on from the
  // start of the quarter that it was writing, which no requested traceback
  // reads: the last request read the three quarters before it, and the words
  // that it reads last are written again only 16 steps after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 8; s++) begin
          path_metric[p][s] <= '0;
          history1[p][s] <= '0;
          history2[p][s] <= '0;
        end
        step_count[p] <= '0;
        step_origin[p] <= '0;
      end
      step_primed <= '0;
    end else begin
      if (stage_live[ACS_STAGE-1]) begin
        for (int s = 0; s < 8; s++)
          path_metric[acs_pair][s] <= next_metric[s];
        step_count[acs_pair] <= acs_step + 6'd1;
        if (acs_first)
          step_primed[acs_pair] <= 1'b1;
      end

      if (stage_live[ACS_STAGE]) begin
        for (int s = 0; s < 8; s++) begin
          history1[history_pair][s] <= noise[s];
          history2[history_pair][s] <= history1[history_pair][{survivor_high[s], s[2:1]}];
        end
      end

      for (int p = 0; p < 4; p++) begin
        if (pair_clear[p]) begin
          for (int s = 0; s < 8; s++) begin
            path_metric[p][s] <= '0;
            history1[p][s] <= '0;
            history2[p][s] <= '0;
          end
          step_count[p] <= {step_count[p][5:4], 4'h0};
          step_origin[p] <= step_count[p][5:4];
          step_primed[p] <= 1'b0;
        end
      end
    end
  end

  // BEST STATE
  // The lower index wins a tie at every level of the tournament, which gives
  // the lowest index among the smallest metrics.
  function automatic logic metric_less(input logic [19:0] a, input logic [19:0] b);
    logic signed [19:0] difference;
    difference = a - b;
    return difference < 0;
  endfunction

  logic [19:0] new_metric [8];
  logic [19:0] final_metric [4];
  logic [3:0]  final_high;
  logic [1:0]  final_quarter;
  logic        final_request;
  logic [19:0] semi_metric [2];
  logic [1:0]  semi_index [2];
  logic [2:0]  best_index;
  logic [2:0]  best_state;
  logic [1:0]  best_quarter;
  logic        best_request;

  always_comb begin
    for (int s = 0; s < 8; s++)
      new_metric[s] = path_metric[history_pair][s];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      final_high[k] <= metric_less(new_metric[2*k+1], new_metric[2*k]);
      if (metric_less(new_metric[2*k+1], new_metric[2*k]))
        final_metric[k] <= new_metric[2*k+1];
      else
        final_metric[k] <= new_metric[2*k];
    end
    final_quarter <= survivor_step[5:4];
    final_request <= survivor_request;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (metric_less(final_metric[2*k+1], final_metric[2*k])) begin
        semi_metric[k] = final_metric[2*k+1];
        semi_index[k] = {1'b1, final_high[2*k+1]};
      end else begin
        semi_metric[k] = final_metric[2*k];
        semi_index[k] = {1'b0, final_high[2*k]};
      end
    end
    if (metric_less(semi_metric[1], semi_metric[0]))
      best_index = {1'b1, semi_index[1]};
    else
      best_index = {1'b0, semi_index[0]};
  end

  always_ff @(posedge clk) begin
    best_state <= best_index;
    best_quarter <= final_quarter;
    best_request <= final_request;
  end

  // ERROR OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_pair <= '0;
      err <= '0;
    end else begin
      err_valid <= stage_live[STAGES-1];
      if (stage_live[STAGES-1]) begin
        err_pair <= stage_pair[STAGES-1];
        err <= history1[stage_pair[STAGES-1]][best_state];
      end
    end
  end

  // TRACEBACK
  logic traceback_busy;

  tcm_traceback u_traceback (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (stage_live[ACS_STAGE]),
    .write_address   ({history_pair, survivor_step}),
    .write_data      (survivor_word),
    .request_valid   (stage_live[STAGES-1] && best_request),
    .request_pair    (stage_pair[STAGES-1]),
    .request_state   (best_state),
    .request_quarter (best_quarter),
    .tb_men          (tb_men),
    .tb_wen          (tb_wen),
    .tb_ren          (tb_ren),
    .tb_addr         (tb_addr),
    .tb_wdata        (tb_wdata),
    .tb_rdata        (tb_rdata),
    .dec_valid       (dec_valid),
    .dec_pair        (dec_pair),
    .dec_bits        (dec_bits),
    .busy            (traceback_busy)
  );

  assign busy = stage_valid != '0 || traceback_busy;

  // ASSERTIONS
  // The noise history is written from stage ACS_STAGE and read by the next
  // step of the pair in its input stage, so that step must not arrive while
  // the one before it is still short of ACS_STAGE. The check rests during
  // reset: a reset that is low from power-up gives no edge, so the stage
  // registers hold their power-up state until the first clock clears them.
  initial assert (ACS_STAGE <= STEP_CYCLES_MAX);

  for (genvar k = 0; k < ACS_STAGE; k++) begin : g_spacing
    assert property (@(posedge clk) disable iff (!rst_n)
      !(y_valid && stage_valid[k] && stage_pair[k] == y_pair));
  end

endmodule
