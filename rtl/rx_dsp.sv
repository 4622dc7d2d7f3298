// Receive DSP partition: slot control, FFE, decoder, SNR estimator, registers and BIST.
module rx_dsp #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic [1:0]  smp_pair,
  input  logic [13:0] smp_data,

  output logic        dec_valid,
  output logic [1:0]  dec_pair,
  output logic [4:0]  dec_bits,
  output logic        dsp_busy,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_irq,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [5:0]  bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // PORT REGISTERS
  // Outputs not registered here come straight from unit flops. The test
  // controls stay unregistered, because a scan flop on them would change
  // the clock gates and scan muxes during shift.

  logic        smp_valid_q;
  logic        smp_first_q;
  logic [1:0]  smp_pair_q;
  logic [13:0] smp_data_q;
  logic        reg_req_q;
  logic        reg_we_q;
  logic [21:0] reg_select_q;
  logic [15:0] reg_wdata_q;
  logic        bist_start_q;

  // The register address is decoded before its port register, one bit for
  // each of 0x20 to 0x35, so that the read mux across the partition starts
  // from registered selects.
  logic [21:0] reg_select;

  for (genvar k = 0; k < 22; k++) begin : g_reg_select
    assign reg_select[k] = (reg_addr == 7'(32 + k));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q  <= 1'b0;
      smp_first_q  <= 1'b0;
      smp_pair_q   <= '0;
      smp_data_q   <= '0;
      reg_req_q    <= 1'b0;
      reg_we_q     <= 1'b0;
      reg_select_q <= '0;
      reg_wdata_q  <= '0;
      bist_start_q <= 1'b0;
    end else begin
      smp_valid_q  <= smp_valid;
      smp_first_q  <= smp_first;
      smp_pair_q   <= smp_pair;
      smp_data_q   <= smp_data;
      reg_req_q    <= reg_req;
      reg_we_q     <= reg_we;
      reg_select_q <= reg_select;
      reg_wdata_q  <= reg_wdata;
      bist_start_q <= bist_start;
    end
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  // UNIT SIGNALS

  logic [3:0]  pair_enable;
  logic [3:0]  adapt_enable;
  logic [4:0]  lms_shift;
  logic [3:0]  snr_shift;
  logic [63:0] pred;
  logic [63:0] noise;
  logic [3:0]  pair_clear;
  logic [3:0]  pair_clear_dec;
  logic [3:0]  pair_clear_snr;

  logic        slot_active;
  logic [3:0]  slot_cycle;
  logic [1:0]  slot_pair;
  logic [1:0]  slot_pair_lms;
  logic [13:0] slot_even;
  logic [13:0] slot_odd;
  logic        slot_busy;
  logic        init_active;
  logic [5:0]  init_address;
  logic        slip_clear;
  logic        slip_sticky;
  logic [15:0] slip_count;

  logic                window_request;
  logic [1:0]          window_operation;
  logic [5:0]          window_coef_address;
  logic [5:0]          window_sample_address;
  logic [LANES*24-1:0] window_coef_wdata;
  logic [LANES*24-1:0] window_coef_rdata;
  logic [LANES*16-1:0] window_sample_rdata;
  logic                window_grant;
  logic                window_busy;

  logic        y_valid;
  logic [1:0]  y_pair;
  logic [15:0] y;
  logic        ffe_busy;
  logic        err_valid;
  logic [1:0]  err_pair;
  logic [11:0] err;
  logic        dec_valid_unit;
  logic [1:0]  dec_pair_unit;
  logic [4:0]  dec_bits_unit;
  logic        dec_busy;
  logic        snr_busy;

  // SRAM PORTS

  logic        smp_men;
  logic        smp_wen;
  logic        smp_ren;
  logic [5:0]  smp_addr;
  logic [63:0] smp_lo_wdata;
  logic [63:0] smp_hi_wdata;
  logic [63:0] smp_lo_rdata;
  logic [63:0] smp_hi_rdata;
  logic        coef_men;
  logic        coef_wen;
  logic        coef_ren;
  logic [5:0]  coef_addr;
  logic [63:0] coef_lo_wdata;
  logic [63:0] coef_mid_wdata;
  logic [63:0] coef_hi_wdata;
  logic [63:0] coef_lo_rdata;
  logic [63:0] coef_mid_rdata;
  logic [63:0] coef_hi_rdata;
  logic        tb_men;
  logic        tb_wen;
  logic        tb_ren;
  logic [7:0]  tb_addr;
  logic [47:0] tb_wdata;
  logic [47:0] tb_rdata;

  logic        bist_en;
  logic [5:0]  bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  // Slices of lanes at and above LANES are written as zero.
  if (LANES < 8) begin : g_unused_slices
    assign smp_lo_wdata[63:LANES*8]   = '0;
    assign smp_hi_wdata[63:LANES*8]   = '0;
    assign coef_lo_wdata[63:LANES*8]  = '0;
    assign coef_mid_wdata[63:LANES*8] = '0;
    assign coef_hi_wdata[63:LANES*8]  = '0;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_window_lane
    assign window_coef_rdata[24*l +: 24]  = {coef_hi_rdata[8*l +: 8], coef_mid_rdata[8*l +: 8], coef_lo_rdata[8*l +: 8]};
    assign window_sample_rdata[16*l +: 16] = {smp_hi_rdata[8*l +: 8], smp_lo_rdata[8*l +: 8]};
  end

  sram_64x64 u_smp_lo (
    .clk        (clk),
    .men        (smp_men),
    .wen        (smp_wen),
    .ren        (smp_ren),
    .addr       (smp_addr),
    .wdata      (smp_lo_wdata),
    .rdata      (smp_lo_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men[0]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata)
  );

  sram_64x64 u_smp_hi (
    .clk        (clk),
    .men        (smp_men),
    .wen        (smp_wen),
    .ren        (smp_ren),
    .addr       (smp_addr),
    .wdata      (smp_hi_wdata),
    .rdata      (smp_hi_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men[1]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata)
  );

  sram_64x64 u_coef_lo (
    .clk        (clk),
    .men        (coef_men),
    .wen        (coef_wen),
    .ren        (coef_ren),
    .addr       (coef_addr),
    .wdata      (coef_lo_wdata),
    .rdata      (coef_lo_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men[2]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata)
  );

  sram_64x64 u_coef_mid (
    .clk        (clk),
    .men        (coef_men),
    .wen        (coef_wen),
    .ren        (coef_ren),
    .addr       (coef_addr),
    .wdata      (coef_mid_wdata),
    .rdata      (coef_mid_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men[3]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata)
  );

  sram_64x64 u_coef_hi (
    .clk        (clk),
    .men        (coef_men),
    .wen        (coef_wen),
    .ren        (coef_ren),
    .addr       (coef_addr),
    .wdata      (coef_hi_wdata),
    .rdata      (coef_hi_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men[4]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata)
  );

  sram_256x48 u_tb (
    .clk        (clk),
    .men        (tb_men),
    .wen        (tb_wen),
    .ren        (tb_ren),
    .addr       (tb_addr),
    .wdata      (tb_wdata),
    .rdata      (tb_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men[5]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[47:0])
  );

  // CLOCK GATES
  // Each gate stays open while its unit reports work in flight, so a unit's
  // last register update always gets its edge.

  // Every gate is open while the reset is asserted, so that each unit's
  // registers see clock edges in reset and leave it in a known state even
  // where the reset arrives without an edge of its own.
  logic in_reset;

  assign in_reset = !rst_n;

  logic ffe_clk;
  logic dec_clk;
  logic snr_clk;
  logic regs_clk;
  logic bist_clk;

  clk_gate u_gate_ffe (
    .clk         (clk),
    .enable      (in_reset || slot_active || init_active || window_grant || err_valid || (|pair_clear) || ffe_busy),
    .test_enable (test_mode),
    .gated_clk   (ffe_clk)
  );

  clk_gate u_gate_dec (
    .clk         (clk),
    .enable      (in_reset || y_valid || (|pair_clear_dec) || dec_busy || dec_valid_unit || err_valid),
    .test_enable (test_mode),
    .gated_clk   (dec_clk)
  );

  clk_gate u_gate_snr (
    .clk         (clk),
    .enable      (in_reset || err_valid || (|pair_clear_snr) || snr_busy),
    .test_enable (test_mode),
    .gated_clk   (snr_clk)
  );

  clk_gate u_gate_regs (
    .clk         (clk),
    .enable      (in_reset || reg_req_q || reg_ack || window_busy),
    .test_enable (test_mode),
    .gated_clk   (regs_clk)
  );

  clk_gate u_gate_bist (
    .clk         (clk),
    .enable      (in_reset || bist_start_q || bist_busy),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // UNITS

  slot_ctrl u_slot_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid_q),
    .smp_first        (smp_first_q),
    .smp_pair         (smp_pair_q),
    .smp_data         (smp_data_q),
    .smp_ready        (smp_ready),
    .pair_enable      (pair_enable),
    .bist_busy        (bist_busy),
    .pair_clear       (pair_clear),
    .pair_clear_dec   (pair_clear_dec),
    .pair_clear_snr   (pair_clear_snr),
    .slot_active      (slot_active),
    .slot_cycle       (slot_cycle),
    .slot_pair        (slot_pair),
    .slot_pair_lms    (slot_pair_lms),
    .slot_even        (slot_even),
    .slot_odd         (slot_odd),
    .init_active      (init_active),
    .init_address     (init_address),
    .window_request   (window_request),
    .window_operation (window_operation),
    .window_grant     (window_grant),
    .slip_clear       (slip_clear),
    .slip_sticky      (slip_sticky),
    .slip_count       (slip_count),
    .busy             (slot_busy)
  );

  ffe #(
    .LANES (LANES)
  ) u_ffe (
    .clk                   (ffe_clk),
    .rst_n                 (rst_n),
    .slot_active           (slot_active),
    .slot_cycle            (slot_cycle),
    .slot_pair             (slot_pair),
    .slot_pair_lms         (slot_pair_lms),
    .slot_even             (slot_even),
    .slot_odd              (slot_odd),
    .pair_enable           (pair_enable),
    .pair_clear            (pair_clear),
    .adapt_enable          (adapt_enable),
    .lms_shift             (lms_shift),
    .init_active           (init_active),
    .init_address          (init_address),
    .window_grant          (window_grant),
    .window_operation      (window_operation),
    .window_coef_address   (window_coef_address),
    .window_sample_address (window_sample_address),
    .window_coef_wdata     (window_coef_wdata),
    .err_valid             (err_valid),
    .err_pair              (err_pair),
    .err                   (err),
    .y_valid               (y_valid),
    .y_pair                (y_pair),
    .y                     (y),
    .busy                  (ffe_busy),
    .smp_men               (smp_men),
    .smp_wen               (smp_wen),
    .smp_ren               (smp_ren),
    .smp_addr              (smp_addr),
    .smp_lo_wdata          (smp_lo_wdata[LANES*8-1:0]),
    .smp_hi_wdata          (smp_hi_wdata[LANES*8-1:0]),
    .smp_lo_rdata          (smp_lo_rdata[LANES*8-1:0]),
    .smp_hi_rdata          (smp_hi_rdata[LANES*8-1:0]),
    .coef_men              (coef_men),
    .coef_wen              (coef_wen),
    .coef_ren              (coef_ren),
    .coef_addr             (coef_addr),
    .coef_lo_wdata         (coef_lo_wdata[LANES*8-1:0]),
    .coef_mid_wdata        (coef_mid_wdata[LANES*8-1:0]),
    .coef_hi_wdata         (coef_hi_wdata[LANES*8-1:0]),
    .coef_lo_rdata         (coef_lo_rdata[LANES*8-1:0]),
    .coef_mid_rdata        (coef_mid_rdata[LANES*8-1:0]),
    .coef_hi_rdata         (coef_hi_rdata[LANES*8-1:0])
  );

  tcm_dec u_tcm_dec (
    .clk        (dec_clk),
    .rst_n      (rst_n),
    .y_valid    (y_valid),
    .y_pair     (y_pair),
    .y          (y),
    .pair_clear (pair_clear_dec),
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
    .dec_valid  (dec_valid_unit),
    .dec_pair   (dec_pair_unit),
    .dec_bits   (dec_bits_unit),
    .busy       (dec_busy)
  );

  snr_est u_snr_est (
    .clk        (snr_clk),
    .rst_n      (rst_n),
    .err_valid  (err_valid),
    .err_pair   (err_pair),
    .err        (err),
    .pair_clear (pair_clear_snr),
    .snr_shift  (snr_shift),
    .noise      (noise),
    .busy       (snr_busy)
  );

  dsp_regs #(
    .LANES (LANES)
  ) u_dsp_regs (
    .clk                   (regs_clk),
    .rst_n                 (rst_n),
    .reg_req               (reg_req_q),
    .reg_we                (reg_we_q),
    .reg_select            (reg_select_q),
    .reg_wdata             (reg_wdata_q),
    .reg_rdata             (reg_rdata),
    .reg_ack               (reg_ack),
    .pair_enable           (pair_enable),
    .adapt_enable          (adapt_enable),
    .lms_shift             (lms_shift),
    .snr_shift             (snr_shift),
    .pred                  (pred),
    .noise                 (noise),
    .slip_count            (slip_count),
    .slip_sticky           (slip_sticky),
    .slip_clear            (slip_clear),
    .init_active           (init_active),
    .window_request        (window_request),
    .window_operation      (window_operation),
    .window_coef_address   (window_coef_address),
    .window_sample_address (window_sample_address),
    .window_coef_wdata     (window_coef_wdata),
    .window_grant          (window_grant),
    .coef_rdata            (window_coef_rdata),
    .sample_rdata          (window_sample_rdata),
    .window_busy           (window_busy)
  );

  mbist u_mbist (
    .clk            (bist_clk),
    .rst_n          (rst_n),
    .bist_start     (bist_start_q),
    .memories_ready (!init_active),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .smp_lo_rdata   (smp_lo_rdata),
    .smp_hi_rdata   (smp_hi_rdata),
    .coef_lo_rdata  (coef_lo_rdata),
    .coef_mid_rdata (coef_mid_rdata),
    .coef_hi_rdata  (coef_hi_rdata),
    .tb_rdata       (tb_rdata)
  );

  // BOUNDARY OUTPUTS

  assign reg_irq = slip_sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_pair  <= '0;
      dec_bits  <= '0;
      dsp_busy  <= 1'b0;
    end else begin
      dec_valid <= dec_valid_unit;
      dec_pair  <= dec_pair_unit;
      dec_bits  <= dec_bits_unit;
      dsp_busy  <= slot_busy || ffe_busy || dec_busy || dec_valid_unit || dec_valid
                || err_valid || snr_busy || window_busy;
    end
  end

endmodule
