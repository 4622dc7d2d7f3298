// Sixteen-word clock-crossing FIFO with Gray-coded pointers.
module fe_fifo (
  // write side
  input  logic        write_clock,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [16:0] write_data,
  output logic        full,

  // read side
  input  logic        read_clock,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic [16:0] read_data,
  output logic        empty
);

  logic [16:0] memory [16];

  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] write_binary_next;
  logic [4:0] read_gray_synced;

  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_binary_next;
  logic [4:0] write_gray_synced;

  // WRITE SIDE
  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge write_clock) begin
    if (write_enable && !full) begin
      memory[write_binary[3:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable && !full) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // READ SIDE
  assign empty = read_gray == write_gray_synced;
  assign read_binary_next = read_binary + 5'd1;

  // The word under the read pointer was written before the pointer that
  // exposes it crossed, so it is stable when read from the core domain.
  assign read_data = memory[read_binary[3:0]];

  always_ff @(posedge read_clock or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable && !empty) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // POINTER CROSSINGS
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    sync_2ff u_read_to_write (
      .clk   (write_clock),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );

    sync_2ff u_write_to_read (
      .clk   (read_clock),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

endmodule
