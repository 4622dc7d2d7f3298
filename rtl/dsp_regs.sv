// Partition registers and the SRAM access window.
module dsp_regs #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [21:0]           reg_select,     // one bit for each address from 0x20
  input  logic [15:0]           reg_wdata,
  output logic [15:0]           reg_rdata,
  output logic                  reg_ack,

  output logic [3:0]            pair_enable,
  output logic [3:0]            adapt_enable,
  output logic [4:0]            lms_shift,
  output logic [3:0]            snr_shift,
  output logic [63:0]           pred,

  input  logic [63:0]           noise,
  input  logic [15:0]           slip_count,
  input  logic                  slip_sticky,
  output logic                  slip_clear,
  input  logic                  init_active,

  output logic                  window_request,
  output logic [1:0]            window_operation,
  output logic [5:0]            window_coef_address,
  output logic [5:0]            window_sample_address,
  output logic [LANES*24-1:0]   window_coef_wdata,
  input  logic                  window_grant,
  input  logic [LANES*24-1:0]   coef_rdata,
  input  logic [LANES*16-1:0]   sample_rdata,
  output logic                  window_busy
);

  localparam int ADDR_PAIR_EN    = 'h20;
  localparam int ADDR_ADAPT_EN   = 'h21;
  localparam int ADDR_LMS_SHIFT  = 'h22;
  localparam int ADDR_SNR_SHIFT  = 'h23;
  localparam int ADDR_PRED       = 'h24;
  localparam int ADDR_SNR_NOISE  = 'h28;
  localparam int ADDR_SLIP_COUNT = 'h2c;
  localparam int ADDR_DSP_STATUS = 'h2d;
  localparam int ADDR_COEF_SEL   = 'h30;
  localparam int ADDR_COEF_LO    = 'h31;
  localparam int ADDR_COEF_HI    = 'h32;
  localparam int ADDR_WINDOW_CMD = 'h33;
  localparam int ADDR_SMP_SEL    = 'h34;
  localparam int ADDR_SMP_DATA   = 'h35;

  localparam int LANE_BITS = $clog2(LANES);

  localparam logic [1:0] WINDOW_FETCH  = 2'd0;
  localparam logic [1:0] WINDOW_COMMIT = 2'd1;
  localparam logic [1:0] WINDOW_SAMPLE = 2'd2;

  // HANDSHAKE
  // Writes that touch the staging word or the window wait for every earlier
  // window command, so firmware can never change what a command uses.

  logic [ADDR_SMP_DATA:ADDR_PAIR_EN] selected;
  logic                              window_register;
  logic                              access;
  logic                              write;

  assign selected        = reg_select;
  assign window_register = |selected[ADDR_SMP_SEL:ADDR_COEF_SEL];
  assign access          = reg_req && !reg_ack && !(reg_we && window_register && window_busy);
  assign write           = access && reg_we;

  logic [7:0]  coef_select;
  logic [8:0]  sample_select;
  logic [23:0] staging     [LANES];
  logic [15:0] sample_copy [LANES];
  logic [15:0] read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (access) begin
      reg_ack   <= 1'b1;
      reg_rdata <= read_value;
    end else if (!reg_req) begin
      reg_ack   <= 1'b0;
    end
  end

  // CONTROL REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_enable  <= '0;
      adapt_enable <= '0;
      lms_shift    <= 5'd16;
      snr_shift    <= 4'd6;
      pred         <= '0;
      slip_clear   <= 1'b0;
    end else begin
      slip_clear <= write && selected[ADDR_DSP_STATUS] && reg_wdata[0];

      if (write && selected[ADDR_PAIR_EN]) begin
        pair_enable <= reg_wdata[3:0];
      end
      if (write && selected[ADDR_ADAPT_EN]) begin
        adapt_enable <= reg_wdata[3:0];
      end
      if (write && selected[ADDR_LMS_SHIFT]) begin
        lms_shift <= reg_wdata[4:0];
      end
      if (write && selected[ADDR_SNR_SHIFT]) begin
        snr_shift <= reg_wdata[3:0];
      end
      // Constant slices only: Yosys dropped the writes to PRED1 to PRED3
      // through a variable part-select on this register.
      for (int p = 0; p < 4; p++) begin
        if (write && selected[ADDR_PRED + p]) begin
          pred[16*p +: 16] <= reg_wdata;
        end
      end
    end
  end

  // STAGING WORD

  logic [2:0] coef_lane;
  logic [2:0] sample_lane;
  logic       coef_lane_present;
  logic       sample_lane_present;

  assign coef_lane           = coef_select[2:0];
  assign sample_lane         = sample_select[2:0];
  assign coef_lane_present   = (32'(coef_lane) < LANES);
  assign sample_lane_present = (32'(sample_lane) < LANES);

  logic [1:0] read_countdown;
  logic       read_sample;
  logic       read_capture;

  assign read_capture = (read_countdown == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_select   <= '0;
      sample_select <= '0;
    end else if (write) begin
      if (selected[ADDR_COEF_SEL]) begin
        coef_select <= reg_wdata[7:0];
      end
      if (selected[ADDR_SMP_SEL]) begin
        sample_select <= reg_wdata[8:0];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staging[l]     <= '0;
        sample_copy[l] <= '0;
      end else begin
        if (read_capture && !read_sample) begin
          staging[l] <= coef_rdata[24*l +: 24];
        end else if (write && coef_lane == 3'(l) && selected[ADDR_COEF_LO]) begin
          staging[l][15:0] <= reg_wdata;
        end else if (write && coef_lane == 3'(l) && selected[ADDR_COEF_HI]) begin
          staging[l][23:16] <= reg_wdata[7:0];
        end

        if (read_capture && read_sample) begin
          sample_copy[l] <= sample_rdata[16*l +: 16];
        end
      end
    end

    assign window_coef_wdata[24*l +: 24] = staging[l];
  end

  // WINDOW COMMANDS
  // One command at a time, fetch before commit before sample fetch. A read
  // is on the read registers three cycles after its grant.

  logic [2:0] window_pending;

  assign window_request = (window_pending != 3'd0) && (read_countdown == 2'd0);

  always_comb begin
    if (window_pending[0]) begin
      window_operation = WINDOW_FETCH;
    end else if (window_pending[1]) begin
      window_operation = WINDOW_COMMIT;
    end else begin
      window_operation = WINDOW_SAMPLE;
    end
  end

  assign window_coef_address   = {1'b0, coef_select[7:6], coef_select[5:3]};
  assign window_sample_address = {sample_select[8:7], sample_select[6:3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= '0;
      read_countdown <= '0;
      read_sample    <= 1'b0;
    end else begin
      if (write && selected[ADDR_WINDOW_CMD]) begin
        window_pending <= reg_wdata[2:0];
      end else if (window_grant) begin
        window_pending[window_operation] <= 1'b0;
      end

      if (window_grant && window_operation != WINDOW_COMMIT) begin
        read_countdown <= 2'd3;
        read_sample    <= (window_operation == WINDOW_SAMPLE);
      end else if (read_countdown != 2'd0) begin
        read_countdown <= read_countdown - 2'd1;
      end
    end
  end

  assign window_busy = (window_pending != 3'd0) || (read_countdown != 2'd0);

  // READ DATA
  // An OR of the selected registers, since at most one select is high

  logic [15:0] coef_lane_value;
  logic [15:0] coef_lane_high;
  logic [15:0] sample_lane_value;

  assign coef_lane_value   = coef_lane_present ? staging[coef_lane[LANE_BITS-1:0]][15:0] : 16'd0;
  assign coef_lane_high    = coef_lane_present ? {8'd0, staging[coef_lane[LANE_BITS-1:0]][23:16]} : 16'd0;
  assign sample_lane_value = sample_lane_present ? sample_copy[sample_lane[LANE_BITS-1:0]] : 16'd0;

  always_comb begin
    read_value = '0;
    read_value |= {16{selected[ADDR_PAIR_EN]}}    & {12'd0, pair_enable};
    read_value |= {16{selected[ADDR_ADAPT_EN]}}   & {12'd0, adapt_enable};
    read_value |= {16{selected[ADDR_LMS_SHIFT]}}  & {11'd0, lms_shift};
    read_value |= {16{selected[ADDR_SNR_SHIFT]}}  & {12'd0, snr_shift};
    read_value |= {16{selected[ADDR_SLIP_COUNT]}} & slip_count;
    read_value |= {16{selected[ADDR_DSP_STATUS]}} & {13'd0, window_busy, init_active, slip_sticky};
    read_value |= {16{selected[ADDR_COEF_SEL]}}   & {8'd0, coef_select};
    read_value |= {16{selected[ADDR_COEF_LO]}}    & coef_lane_value;
    read_value |= {16{selected[ADDR_COEF_HI]}}    & coef_lane_high;
    read_value |= {16{selected[ADDR_SMP_SEL]}}    & {7'd0, sample_select};
    read_value |= {16{selected[ADDR_SMP_DATA]}}   & sample_lane_value;
    for (int p = 0; p < 4; p++) begin
      read_value |= {16{selected[ADDR_PRED + p]}}      & pred[16*p +: 16];
      read_value |= {16{selected[ADDR_SNR_NOISE + p]}} & noise[16*p +: 16];
    end
  end

endmodule
