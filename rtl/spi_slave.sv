// SPI mode 0 slave with a command holding register for the core domain.
module spi_slave (
  input  logic        spi_clock,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // holding register, read by the core domain after the toggle
  output logic        command_toggle,
  output logic        command_read,
  output logic [6:0]  command_address,
  output logic [15:0] command_data,
  input  logic [15:0] read_data
);

  // Select high clears the transfer state. SCLK is stopped then, so the
  // release needs no synchronizer; test mode masks it for scan shift.
  logic transfer_rst_n;

  assign transfer_rst_n = rst_n && (!spi_cs_n || test_mode);

  // RECEIVE
  logic [21:0] shift_in;

  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[20:0], spi_mosi};
    end
  end

  // TRANSFER START
  // A transfer is taken only if its first SCLK edge comes after rst_n is
  // released. transfer_begun marks an edge since the select was last high,
  // and rst_n leaves it alone, so after a release in the middle of a transfer
  // the rest of that transfer is ignored. The first edge of the next transfer
  // sets transfer_taken, which holds until rst_n.
  logic begun_rst_n;
  logic transfer_begun;
  logic transfer_taken;
  logic transfer_valid;

  assign begun_rst_n = test_mode ? rst_n : !spi_cs_n;
  assign transfer_valid = transfer_taken || !transfer_begun || test_mode;

  always_ff @(posedge spi_clock or negedge begun_rst_n) begin
    if (!begun_rst_n) begin
      transfer_begun <= 1'b0;
    end else begin
      transfer_begun <= 1'b1;
    end
  end

  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      transfer_taken <= 1'b0;
    end else begin
      transfer_taken <= transfer_valid;
    end
  end

  // BIT COUNTER AND SHIFT CONTROL
  logic [5:0] bit_count;
  logic       read_transfer;

  always_ff @(posedge spi_clock or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count     <= '0;
      read_transfer <= 1'b0;
    end else if (transfer_valid) begin
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end

      if (bit_count == 6'd7) begin
        read_transfer <= shift_in[6];
      end
    end
  end

  // COMMAND HOLDING REGISTER
  // A read is handed over after its command byte, a write after its last
  // data bit. Only the pad reset clears it, so a select that rises right
  // after the last edge cannot lose the write.
  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      command_toggle  <= 1'b0;
      command_read    <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
    end else if (bit_count == 6'd7 && shift_in[6]) begin
      command_toggle  <= !command_toggle;
      command_read    <= 1'b1;
      command_address <= {shift_in[5:0], spi_mosi};
    end else if (bit_count == 6'd23 && !read_transfer) begin
      command_toggle  <= !command_toggle;
      command_read    <= 1'b0;
      command_address <= shift_in[21:15];
      command_data    <= {shift_in[14:0], spi_mosi};
    end
  end

  // TRANSMIT
  // The read word is taken on the falling edge after the 16th rising edge
  // and shifted out until the 32nd.
  logic [14:0] shift_out;

  always_ff @(negedge spi_clock or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      spi_miso <= 1'b0;
    end else if (read_transfer && bit_count == 6'd16) begin
      spi_miso <= read_data[15];
    end else if (read_transfer && bit_count > 6'd16 && bit_count < 6'd32) begin
      spi_miso <= shift_out[14];
    end else begin
      spi_miso <= 1'b0;
    end
  end

  always_ff @(negedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
    end else if (read_transfer && bit_count == 6'd16) begin
      shift_out <= read_data[14:0];
    end else begin
      shift_out <= {shift_out[13:0], 1'b0};
    end
  end

endmodule
