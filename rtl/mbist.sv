// March C- memory test of the six SRAMs through their BIST ports.
module mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_start,
  input  logic        memories_ready,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [5:0]  bist_fail,

  output logic        bist_en,
  output logic [5:0]  bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [63:0] bist_wdata,

  input  logic [63:0] smp_lo_rdata,
  input  logic [63:0] smp_hi_rdata,
  input  logic [63:0] coef_lo_rdata,
  input  logic [63:0] coef_mid_rdata,
  input  logic [63:0] coef_hi_rdata,
  input  logic [47:0] tb_rdata
);

  localparam logic [2:0] LAST_TARGET  = 3'd5;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Solid background is all zeros; the checkerboard alternates bits and rows.
  function automatic logic [63:0] pattern(input logic alternate, input logic row, input logic value);
    logic [63:0] word;
    word = alternate ? ({32{2'b10}} ^ {64{row}}) : 64'd0;
    return value ? ~word : word;
  endfunction

  // START HANDSHAKE
  // A run is requested by a start level seen low since the last run, so a
  // start still held at the end never repeats the run. A request that comes
  // while the memory initialization is still writing waits for its end, with
  // bist_busy high, so that no macro sees both ports in one cycle.

  logic armed;
  logic request;
  logic waiting;
  logic start;
  logic issuing;

  assign request = bist_start && armed && !bist_busy;
  assign start   = (request || waiting) && memories_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed   <= 1'b1;
      waiting <= 1'b0;
    end else begin
      waiting <= (request || waiting) && !memories_ready;
      if (request) begin
        armed <= 1'b0;
      end else if (!bist_start) begin
        armed <= 1'b1;
      end
    end
  end

  // MARCH SEQUENCE
  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0.

  logic [2:0] target;                   // macro under test, in fail bit order
  logic       board;                    // checkerboard background
  logic [2:0] element;
  logic [7:0] address;
  logic       second;                   // the write of a read-write element

  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       op_read;
  logic       op_value;
  logic       address_done;
  logic       element_end;
  logic       run_end;
  logic [7:0] last_address;

  assign element_reads  = (element != 3'd0);
  assign element_writes = (element != LAST_ELEMENT);
  assign element_down   = (element >= 3'd3);
  assign read_value     = (element == 3'd2) || (element == 3'd4);
  assign write_value    = (element == 3'd1) || (element == 3'd3);
  assign last_address   = (target == LAST_TARGET) ? 8'd255 : 8'd63;

  assign op_read      = element_reads && !second;
  assign op_value     = op_read ? read_value : write_value;
  assign address_done = !(element_reads && element_writes) || second;
  assign element_end  = address_done && (element_down ? (address == 8'd0) : (address == last_address));
  assign run_end      = element_end && (element == LAST_ELEMENT) && board && (target == LAST_TARGET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      target  <= '0;
      board   <= 1'b0;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      target  <= '0;
      board   <= 1'b0;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else if (issuing) begin
      second <= !address_done;
      if (run_end) begin
        issuing <= 1'b0;
      end else if (element_end) begin
        if (element == LAST_ELEMENT) begin
          element <= '0;
          address <= '0;
          board   <= !board;
          if (board) begin
            target <= target + 3'd1;
          end
        end else begin
          element <= element + 3'd1;
          address <= (element >= 3'd2) ? last_address : 8'd0;
        end
      end else if (address_done) begin
        address <= element_down ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // BIST PORT REGISTERS

  logic port_board;
  logic port_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men   <= '0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      bist_wdata <= '0;
      port_board <= 1'b0;
      port_value <= 1'b0;
    end else begin
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      if (issuing) begin
        bist_men[target] <= 1'b1;
        bist_wen         <= !op_read;
        bist_ren         <= op_read;
        bist_addr        <= address;
        bist_wdata       <= pattern(board, address[0], op_value);
        port_board       <= board;
        port_value       <= op_value;
      end
    end
  end

  // COMPARE
  // The read word is on the wrapper's register two cycles after the port
  // registers hold the read.

  logic        issue_last;
  logic [1:0]  check_last;
  logic [1:0]  check_valid;
  logic [5:0]  check_target [2];
  logic [1:0]  check_board;
  logic [1:0]  check_row;
  logic [1:0]  check_value;
  logic [63:0] expected;
  logic [5:0]  mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_last      <= 1'b0;
      check_last      <= '0;
      check_valid     <= '0;
      check_target[0] <= '0;
      check_target[1] <= '0;
      check_board     <= '0;
      check_row       <= '0;
      check_value     <= '0;
    end else begin
      issue_last      <= issuing && run_end;
      check_last      <= {check_last[0], issue_last};
      check_valid     <= {check_valid[0], bist_ren};
      check_target[0] <= bist_men;
      check_target[1] <= check_target[0];
      check_board     <= {check_board[0], port_board};
      check_row       <= {check_row[0], bist_addr[0]};
      check_value     <= {check_value[0], port_value};
    end
  end

  assign expected = pattern(check_board[1], check_row[1], check_value[1]);

  assign mismatch[0] = (smp_lo_rdata   != expected);
  assign mismatch[1] = (smp_hi_rdata   != expected);
  assign mismatch[2] = (coef_lo_rdata  != expected);
  assign mismatch[3] = (coef_mid_rdata != expected);
  assign mismatch[4] = (coef_hi_rdata  != expected);
  assign mismatch[5] = (tb_rdata       != expected[47:0]);

  // RESULT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_en   <= 1'b0;
    end else if (start) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_en   <= 1'b1;
    end else if (request) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | ({6{check_valid[1]}} & check_target[1] & mismatch);
      if (check_last[1]) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_en   <= 1'b0;
      end
    end
  end

endmodule
