// Chip top of mahlab-rx: pads, clocking, resets, interface units and the DSP partition.
module mahlab_rx (
  input  logic       fe_clk,
  input  logic       fe_strobe,
  input  logic [7:0] fe_data,
  output logic       fr_clk,
  output logic       fr_valid,
  output logic [1:0] fr_pair,
  output logic [7:0] fr_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,
  input  logic       rst_n,
  input  logic       core_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic       bist_done,
  output logic       bist_fail,
  input  logic       spare_in
);

  // PADS
  logic       fe_clk_from_pad;
  logic       fe_strobe_from_pad;
  logic [7:0] fe_data_from_pad;
  logic       fr_clk_to_pad;
  logic       fr_valid_to_pad;
  logic [1:0] fr_pair_to_pad;
  logic [7:0] fr_data_to_pad;
  logic       spi_sclk_from_pad;
  logic       spi_cs_n_from_pad;
  logic       spi_mosi_from_pad;
  logic       spi_miso_to_pad;
  logic       irq_n_to_pad;
  logic       rst_n_from_pad;
  logic       core_clk_from_pad;
  logic       scan_en_from_pad;
  logic       test_mode_from_pad;
  logic       bist_done_to_pad;
  logic       bist_fail_to_pad;
  logic       spare_in_from_pad;

  pad_ring u_pad_ring (
    .fe_clk             (fe_clk),
    .fe_strobe          (fe_strobe),
    .fe_data            (fe_data),
    .fr_clk             (fr_clk),
    .fr_valid           (fr_valid),
    .fr_pair            (fr_pair),
    .fr_data            (fr_data),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .irq_n              (irq_n),
    .rst_n              (rst_n),
    .core_clk           (core_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .spare_in           (spare_in),
    .fe_clk_from_pad    (fe_clk_from_pad),
    .fe_strobe_from_pad (fe_strobe_from_pad),
    .fe_data_from_pad   (fe_data_from_pad),
    .fr_clk_to_pad      (fr_clk_to_pad),
    .fr_valid_to_pad    (fr_valid_to_pad),
    .fr_pair_to_pad     (fr_pair_to_pad),
    .fr_data_to_pad     (fr_data_to_pad),
    .spi_sclk_from_pad  (spi_sclk_from_pad),
    .spi_cs_n_from_pad  (spi_cs_n_from_pad),
    .spi_mosi_from_pad  (spi_mosi_from_pad),
    .spi_miso_to_pad    (spi_miso_to_pad),
    .irq_n_to_pad       (irq_n_to_pad),
    .rst_n_from_pad     (rst_n_from_pad),
    .core_clk_from_pad  (core_clk_from_pad),
    .scan_en_from_pad   (scan_en_from_pad),
    .test_mode_from_pad (test_mode_from_pad),
    .bist_done_to_pad   (bist_done_to_pad),
    .bist_fail_to_pad   (bist_fail_to_pad),
    .spare_in_from_pad  (spare_in_from_pad)
  );

  logic core_clock;

  assign core_clock = core_clk_from_pad;

  // TEST CONTROL
  logic       fe_clock;
  logic       spi_clock;
  logic       framer_clock;
  logic       clk_fr;
  logic       clk_fr_q;
  logic       core_rst_n;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       fr_valid_core;
  logic [1:0] fr_pair_core;
  logic [7:0] fr_data_core;
  logic       result_done;
  logic       result_fail_any;
  logic       pad_bist_request;

  test_ctrl u_test_ctrl (
    .core_clock         (core_clock),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode_from_pad),
    .scan_en            (scan_en_from_pad),
    .fe_clock_from_pad  (fe_clk_from_pad),
    .spi_clock_from_pad (spi_sclk_from_pad),
    .clk_fr_q           (clk_fr_q),
    .fe_clock           (fe_clock),
    .spi_clock          (spi_clock),
    .framer_clock       (framer_clock),
    .fe_data            (fe_data_from_pad),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .clk_fr             (clk_fr),
    .fr_valid           (fr_valid_core),
    .fr_pair            (fr_pair_core),
    .fr_data            (fr_data_core),
    .fr_clk_to_pad      (fr_clk_to_pad),
    .fr_valid_to_pad    (fr_valid_to_pad),
    .fr_pair_to_pad     (fr_pair_to_pad),
    .fr_data_to_pad     (fr_data_to_pad),
    .result_done        (result_done),
    .result_fail_any    (result_fail_any),
    .bist_done_to_pad   (bist_done_to_pad),
    .bist_fail_to_pad   (bist_fail_to_pad),
    .pad_bist_request   (pad_bist_request)
  );

  // RESET SYNCHRONIZERS
  // Kept out of the scan chains. In test mode both run on core_clk through
  // the clock muxes, so a release of rst_n still lands on a clock edge.
  logic fe_rst_n;

  sync_2ff u_core_reset_sync (
    .clk   (core_clock),
    .rst_n (rst_n_from_pad),
    .d     (1'b1),
    .q     (core_rst_n)
  );

  sync_2ff u_fe_reset_sync (
    .clk   (fe_clock),
    .rst_n (rst_n_from_pad),
    .d     (1'b1),
    .q     (fe_rst_n)
  );

  // PARTITION RESET
  // This flop is kept out of the scan chains as well. The soft reset is
  // masked in test mode, so it holds high there while rst_n is high.
  logic soft_reset;
  logic dsp_rst_n;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dsp_rst_n <= 1'b0;
    end else begin
      dsp_rst_n <= !soft_reset;
    end
  end

  // FRONT END
  logic        any_pair_enabled;
  logic        fifo_not_empty;
  logic        fifo_overflow;
  logic        smp_ready_copy;
  logic        smp_valid;
  logic        smp_first;
  logic [1:0]  smp_pair;
  logic [13:0] smp_data;
  logic        smp_ready;

  fe_rx u_fe_rx (
    .fe_clock         (fe_clock),
    .fe_rst_n         (fe_rst_n),
    .fe_strobe        (fe_strobe_from_pad),
    .fe_data          (fe_data_from_pad),
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .any_pair_enabled (any_pair_enabled),
    .soft_reset       (soft_reset),
    .fifo_not_empty   (fifo_not_empty),
    .fifo_overflow    (fifo_overflow),
    .ready_copy       (smp_ready_copy),
    .smp_valid        (smp_valid),
    .smp_first        (smp_first),
    .smp_pair         (smp_pair),
    .smp_data         (smp_data),
    .smp_ready        (smp_ready)
  );

  // SPI AND REGISTERS
  logic        command_toggle;
  logic        command_read;
  logic [6:0]  command_address;
  logic [15:0] command_data;
  logic [15:0] read_data;

  spi_slave u_spi_slave (
    .spi_clock       (spi_clock),
    .rst_n           (rst_n_from_pad),
    .test_mode       (test_mode_from_pad),
    .spi_cs_n        (spi_cs_n_from_pad),
    .spi_mosi        (spi_mosi_from_pad),
    .spi_miso        (spi_miso_to_pad),
    .command_toggle  (command_toggle),
    .command_read    (command_read),
    .command_address (command_address),
    .command_data    (command_data),
    .read_data       (read_data)
  );

  logic        reg_req;
  logic        reg_we;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_ack;
  logic        reg_irq;
  logic        bist_start;
  logic        bist_busy;
  logic        dsp_bist_done;
  logic [5:0]  dsp_bist_fail;
  logic        handshake_busy;

  chip_regs u_chip_regs (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode_from_pad),
    .command_toggle   (command_toggle),
    .command_read     (command_read),
    .command_address  (command_address),
    .command_data     (command_data),
    .read_data        (read_data),
    .fifo_overflow    (fifo_overflow),
    .spare_in         (spare_in_from_pad),
    .pad_bist_request (pad_bist_request),
    .smp_ready_copy   (smp_ready_copy),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .reg_irq          (reg_irq),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (dsp_bist_done),
    .bist_fail        (dsp_bist_fail),
    .soft_reset       (soft_reset),
    .any_pair_enabled (any_pair_enabled),
    .handshake_busy   (handshake_busy),
    .result_done      (result_done),
    .result_fail_any  (result_fail_any),
    .irq_n            (irq_n_to_pad)
  );

  // OUTPUT FORMATTER
  logic       dec_valid;
  logic [1:0] dec_pair;
  logic [4:0] dec_bits;

  fmt_out u_fmt_out (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .soft_reset   (soft_reset),
    .dec_valid    (dec_valid),
    .dec_pair     (dec_pair),
    .dec_bits     (dec_bits),
    .clk_fr       (clk_fr),
    .clk_fr_q     (clk_fr_q),
    .framer_clock (framer_clock),
    .fr_valid     (fr_valid_core),
    .fr_pair      (fr_pair_core),
    .fr_data      (fr_data_core)
  );

  // PARTITION CLOCK GATE
  // The gate stays open for eight cycles after the partition's reset ends,
  // until dsp_busy for the memory initialization has come back through
  // the port registers. The partition's reset ends one cycle after the
  // soft reset, hence nine.
  logic       dsp_busy;
  logic       dsp_busy_q;
  logic [3:0] wake_count;
  logic       dsp_clock_enable;
  logic       dsp_clock;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dsp_busy_q <= 1'b0;
      wake_count <= 4'd9;
    end else begin
      dsp_busy_q <= dsp_busy;

      if (soft_reset) begin
        wake_count <= 4'd9;
      end else if (wake_count != '0) begin
        wake_count <= wake_count - 4'd1;
      end
    end
  end

  assign dsp_clock_enable = any_pair_enabled || soft_reset || wake_count != '0
                            || fifo_not_empty || smp_valid || handshake_busy || dsp_busy_q;

  clk_gate u_dsp_clock_gate (
    .clk         (core_clock),
    .enable      (dsp_clock_enable),
    .test_enable (test_mode_from_pad),
    .gated_clk   (dsp_clock)
  );

  // PARTITION
  rx_dsp u_rx_dsp (
    .clk        (dsp_clock),
    .rst_n      (dsp_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_first  (smp_first),
    .smp_pair   (smp_pair),
    .smp_data   (smp_data),
    .dec_valid  (dec_valid),
    .dec_pair   (dec_pair),
    .dec_bits   (dec_bits),
    .dsp_busy   (dsp_busy),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .reg_irq    (reg_irq),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (dsp_bist_done),
    .bist_fail  (dsp_bist_fail),
    .scan_en    (scan_en_from_pad),
    .test_mode  (test_mode_from_pad),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
