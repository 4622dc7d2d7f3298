// Partition registers and the SRAM access window.
module dsp_regs #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [6:0]            reg_addr,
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

  localparam logic [6:0] ADDR_PAIR_EN     = 7'h20;
  localparam logic [6:0] ADDR_ADAPT_EN    = 7'h21;
  localparam logic [6:0] ADDR_LMS_SHIFT   = 7'h22;
  localparam logic [6:0] ADDR_SNR_SHIFT   = 7'h23;
  localparam logic [6:0] ADDR_PRED        = 7'h24;
  localparam logic [6:0] ADDR_SNR_NOISE   = 7'h28;
  localparam logic [6:0] ADDR_SLIP_COUNT  = 7'h2c;
  localparam logic [6:0] ADDR_DSP_STATUS  = 7'h2d;
  localparam logic [6:0] ADDR_COEF_SEL    = 7'h30;
  localparam logic [6:0] ADDR_COEF_LO     = 7'h31;
  localparam logic [6:0] ADDR_COEF_HI     = 7'h32;
  localparam logic [6:0] ADDR_WINDOW_CMD  = 7'h33;
  localparam logic [6:0] ADDR_SMP_SEL     = 7'h34;
  localparam logic [6:0] ADDR_SMP_DATA    = 7'h35;

  localparam logic [1:0] WINDOW_FETCH  = 2'd0;
  localparam logic [1:0] WINDOW_COMMIT = 2'd1;
  localparam logic [1:0] WINDOW_SAMPLE = 2'd2;

  // HANDSHAKE
  // Writes that touch the staging word or the window wait for every earlier
  // window command, so firmware can never change what a command uses.

  logic window_register;
  logic access;
  logic write;

  assign window_register = (reg_addr >= ADDR_COEF_SEL) && (reg_addr <= ADDR_SMP_SEL);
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
      slip_clear <= write && (reg_addr == ADDR_DSP_STATUS) && reg_wdata[0];

      if (write) begin
        case (reg_addr)
          ADDR_PAIR_EN:   pair_enable  <= reg_wdata[3:0];
          ADDR_ADAPT_EN:  adapt_enable <= reg_wdata[3:0];
          ADDR_LMS_SHIFT: lms_shift    <= reg_wdata[4:0];
          ADDR_SNR_SHIFT: snr_shift    <= reg_wdata[3:0];
          default: begin
            // Constant slices only: Yosys dropped the writes to PRED1 to
            // PRED3 through a variable part-select on this register.
            for (int p = 0; p < 4; p++) begin
              if (reg_addr[6:2] == ADDR_PRED[6:2] && reg_addr[1:0] == 2'(p)) begin
                pred[16*p +: 16] <= reg_wdata;
              end
            end
          end
        endcase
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
      if (reg_addr == ADDR_COEF_SEL) begin
        coef_select <= reg_wdata[7:0];
      end
      if (reg_addr == ADDR_SMP_SEL) begin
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
        end else if (write && coef_lane == 3'(l) && reg_addr == ADDR_COEF_LO) begin
          staging[l][15:0] <= reg_wdata;
        end else if (write && coef_lane == 3'(l) && reg_addr == ADDR_COEF_HI) begin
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
      if (write && reg_addr == ADDR_WINDOW_CMD) begin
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

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_PAIR_EN:    read_value = {12'd0, pair_enable};
      ADDR_ADAPT_EN:   read_value = {12'd0, adapt_enable};
      ADDR_LMS_SHIFT:  read_value = {11'd0, lms_shift};
      ADDR_SNR_SHIFT:  read_value = {12'd0, snr_shift};
      ADDR_SLIP_COUNT: read_value = slip_count;
      ADDR_DSP_STATUS: read_value = {13'd0, window_busy, init_active, slip_sticky};
      ADDR_COEF_SEL:   read_value = {8'd0, coef_select};
      ADDR_COEF_LO:    read_value = coef_lane_present ? staging[coef_lane][15:0] : 16'd0;
      ADDR_COEF_HI:    read_value = coef_lane_present ? {8'd0, staging[coef_lane][23:16]} : 16'd0;
      ADDR_SMP_SEL:    read_value = {7'd0, sample_select};
      ADDR_SMP_DATA:   read_value = sample_lane_present ? sample_copy[sample_lane] : 16'd0;
      default: begin
        for (int p = 0; p < 4; p++) begin
          if (reg_addr[6:2] == ADDR_PRED[6:2] && reg_addr[1:0] == 2'(p)) begin
            read_value = pred[16*p +: 16];
          end
          if (reg_addr[6:2] == ADDR_SNR_NOISE[6:2] && reg_addr[1:0] == 2'(p)) begin
            read_value = noise[16*p +: 16];
          end
        end
      end
    endcase
  end

endmodule
