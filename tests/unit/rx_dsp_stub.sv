// Behavioural stand-in for the partition in the chip top smoke bench.
module rx_dsp (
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

  // Register 0x3E counts received words, 0x3F reads the last word and a
  // write to it starts a 16-symbol burst: pair in [1:0], first bits in [6:2].
  localparam logic [5:0] BIST_LENGTH = 6'd40;

  logic [15:0] registers [32];
  logic [3:0]  init_count;
  logic        req_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [15:0] wdata_q;
  logic        start_q;
  logic [5:0]  bist_count;
  logic [15:0] word_count;
  logic [15:0] last_word;
  logic [4:0]  burst_count;
  logic [1:0]  burst_pair;
  logic [4:0]  burst_bits;

  assign reg_irq  = 1'b0;
  assign scan_out = scan_in & {8{scan_en && test_mode}};
  assign dsp_busy = init_count != '0 || bist_busy || burst_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        registers[i] <= '0;
      end
      init_count  <= 4'd10;
      smp_ready   <= 1'b0;
      req_q       <= 1'b0;
      we_q        <= 1'b0;
      addr_q      <= '0;
      wdata_q     <= '0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
      start_q     <= 1'b0;
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= '0;
      bist_count  <= '0;
      word_count  <= '0;
      last_word   <= '0;
      burst_count <= '0;
      burst_pair  <= '0;
      burst_bits  <= '0;
      dec_valid   <= 1'b0;
      dec_pair    <= '0;
      dec_bits    <= '0;
    end else begin
      // memory initialization
      if (init_count != '0) begin
        init_count <= init_count - 4'd1;
      end
      smp_ready <= init_count == '0;

      // samples
      if (smp_valid) begin
        word_count <= word_count + 16'd1;
        last_word  <= {smp_first, smp_pair, smp_data[12:0]};
      end

      // register port
      req_q   <= reg_req;
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;

      if (req_q && !reg_ack) begin
        reg_ack <= 1'b1;
        if (we_q && addr_q == 7'h3F) begin
          burst_count <= 5'd16;
          burst_pair  <= wdata_q[1:0];
          burst_bits  <= wdata_q[6:2];
        end else if (we_q) begin
          registers[addr_q[4:0]] <= wdata_q;
        end

        case (addr_q)
          7'h3E:   reg_rdata <= word_count;
          7'h3F:   reg_rdata <= last_word;
          default: reg_rdata <= registers[addr_q[4:0]];
        endcase
      end else if (!req_q) begin
        reg_ack <= 1'b0;
      end

      // decoded burst
      dec_valid <= burst_count != '0;
      dec_pair  <= burst_pair;
      dec_bits  <= burst_bits;
      if (burst_count != '0) begin
        burst_count <= burst_count - 5'd1;
        burst_bits  <= burst_bits + 5'd1;
      end

      // BIST
      start_q <= bist_start;
      if (start_q && !bist_busy && bist_count == '0) begin
        bist_busy  <= 1'b1;
        bist_done  <= 1'b0;
        bist_count <= BIST_LENGTH;
      end else if (bist_count == 6'd1) begin
        bist_busy  <= 1'b0;
        bist_done  <= 1'b1;
        bist_fail  <= 6'b000100;
        bist_count <= '0;
      end else if (bist_count != '0) begin
        bist_count <= bist_count - 6'd1;
      end
    end
  end

endmodule
