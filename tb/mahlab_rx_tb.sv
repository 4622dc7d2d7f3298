`timescale 1ns / 1ps

module mahlab_rx_tb;

  // REGISTER MAP
  localparam logic [6:0] CHIP_ID     = 7'h00;
  localparam logic [6:0] CONTROL     = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] BIST_RESULT = 7'h03;
  localparam logic [6:0] PAIR_EN     = 7'h20;
  localparam logic [6:0] ADAPT_EN    = 7'h21;
  localparam logic [6:0] LMS_SHIFT   = 7'h22;
  localparam logic [6:0] SNR_SHIFT   = 7'h23;
  localparam logic [6:0] PRED0       = 7'h24;
  localparam logic [6:0] SNR_NOISE0  = 7'h28;
  localparam logic [6:0] SLIP_COUNT  = 7'h2C;
  localparam logic [6:0] DSP_STATUS  = 7'h2D;
  localparam logic [6:0] COEF_SEL    = 7'h30;
  localparam logic [6:0] COEF_LO     = 7'h31;
  localparam logic [6:0] COEF_HI     = 7'h32;
  localparam logic [6:0] WINDOW_CMD  = 7'h33;
  localparam logic [6:0] SMP_SEL     = 7'h34;
  localparam logic [6:0] SMP_DATA    = 7'h35;

  localparam logic [15:0] CHIP_ID_VALUE = 16'h4D52;

  // STATUS bits
  localparam int FIFO_OVERFLOW = 0;
  localparam int SLIP          = 1;
  localparam int BIST_DONE     = 2;
  localparam int BIST_FAIL     = 3;
  localparam int BIST_BUSY     = 4;
  localparam int BIST_REFUSED  = 5;
  localparam int SPARE_IN      = 6;

  // DSP_STATUS bits
  localparam int WINDOW_BUSY = 2;

  localparam real FE_NOMINAL   = 24.4140625;
  localparam real SPI_HALF     = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int  MARCH_CYCLES = 11520;  // 20 operations a word over 5 x 64 + 256 words

  // PINS
  logic       core_clk;
  logic       rst_n;
  logic       fe_clk;
  logic       fe_strobe;
  logic [7:0] fe_data;
  wire        fr_clk;
  wire        fr_valid;
  wire  [1:0] fr_pair;
  wire  [7:0] fr_data;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq_n;
  logic       scan_en;
  logic       test_mode;
  wire        bist_done;
  wire        bist_fail;
  logic       spare_in;

  mahlab_rx dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .fe_clk    (fe_clk),
    .fe_strobe (fe_strobe),
    .fe_data   (fe_data),
    .fr_clk    (fr_clk),
    .fr_valid  (fr_valid),
    .fr_pair   (fr_pair),
    .fr_data   (fr_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq_n     (irq_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .spare_in  (spare_in)
  );

  // RUN STATE
  string test_name;
  int    failures = 0;
  string first_failure = "";
  bit    outputs_judged = 1'b0;
  bit    power_idle = 1'b0;        // every pair disabled and no access: no gated clock may run

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(input string message);
    $display("MISMATCH at %s: %s", now(), message);
    if (failures == 0)
      first_failure = $sformatf("%s (at %s)", message, now());
    failures++;
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s; %0d mismatches", first_failure, failures);
    $finish;
  endtask

  // CORE CLOCK
  real core_period = 7.512;
  int unsigned core_cycles = 0;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.512;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // CASE DATA
  string       case_name = "";
  logic [31:0] meta_lines [0:15];
  logic [23:0] setup_lines [0:255];
  logic [8:0]  fe_lines [0:16383];
  logic [9:0]  byte_lines [0:4095];
  logic [31:0] coef_lines [0:511];
  logic [15:0] noise_lines [0:3];

  int          fe_count;
  int          lanes;
  int          expected_count [4];
  int          symbols;
  int          setup_count;
  logic [3:0]  case_pairs;
  int          coef_count;
  logic [7:0]  expected_bytes [4][0:2047];
  logic [23:0] expected_coef [4][8][8];
  bit          coef_listed [4][8][8];

  task automatic load_case(input string name);
    string folder;
    int    line;
    int    pair;
    int    tap;
    int    lane;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++)
      meta_lines[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta_lines);
    fe_count = meta_lines[0];
    lanes = meta_lines[1];
    for (int p = 0; p < 4; p++)
      expected_count[p] = meta_lines[2 + p];
    symbols = meta_lines[6];
    setup_count = meta_lines[7];
    case_pairs = meta_lines[8][3:0];
    coef_count = meta_lines[9];
    if (meta_lines[9] == 32'hFFFF_FFFF || fe_count < 16 || fe_count > 16384 || lanes < 4 || lanes > 8
        || setup_count > 256 || coef_count > 512) begin
      fail($sformatf("case %s: meta.hex is missing or out of range", name));
      finish_run();
    end

    $readmemh({folder, "setup.hex"}, setup_lines, 0, setup_count - 1);
    $readmemh({folder, "fe.hex"}, fe_lines, 0, fe_count - 1);
    $readmemh({folder, "coef.hex"}, coef_lines, 0, coef_count - 1);
    $readmemh({folder, "noise.hex"}, noise_lines);

    // Bytes
    line = 0;
    for (int p = 0; p < 4; p++)
      line += expected_count[p];
    if (line > 4096 || expected_count[0] > 2048 || expected_count[1] > 2048 || expected_count[2] > 2048
        || expected_count[3] > 2048) begin
      fail($sformatf("case %s: byte counts out of range", name));
      finish_run();
    end
    if (line > 0)
      $readmemh({folder, "bytes.hex"}, byte_lines, 0, line - 1);
    line = 0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < expected_count[p]; i++) begin
        if (byte_lines[line][9:8] != 2'(p))
          fail($sformatf("case %s: bytes.hex line %0d is not of pair %0d", name, line, p));
        expected_bytes[p][i] = byte_lines[line][7:0];
        line++;
      end
    end

    // Coefficients
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 8; t++)
        for (int l = 0; l < 8; l++)
          coef_listed[p][t][l] = 1'b0;
    for (int i = 0; i < coef_count; i++) begin
      pair = coef_lines[i][31:30];
      tap = coef_lines[i][29:27];
      lane = coef_lines[i][26:24];
      expected_coef[pair][tap][lane] = coef_lines[i][23:0];
      coef_listed[pair][tap][lane] = 1'b1;
    end
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 8; t++)
        for (int l = 0; l < lanes; l++)
          if (!coef_listed[p][t][l])
            fail($sformatf("case %s: coef.hex lacks pair %0d tap %0d lane %0d", name, p, t, l));

    $display("case %s: %0d beats, %0d lanes, %0d symbols, bytes %0d %0d %0d %0d", name, fe_count, lanes,
             symbols, expected_count[0], expected_count[1], expected_count[2], expected_count[3]);
  endtask

  // SPI MASTER
  bit spi_release = 1'b0;

  // spi_fault=sclk_high raises SCLK before spi_cs_n falls, so that the select timing check below
  // is seen to fail.
  string spi_fault = "";
  initial void'($value$plusargs("spi_fault=%s", spi_fault));

  // A transfer of 24 clocks (write) or 32 clocks (read), mode 0, MSB first. A nonzero cut_after raises
  // spi_cs_n after that many clocks. A tight end raises spi_cs_n 10 ns after the last rising edge,
  // with SCLK still high. A nonzero hold_edge waits for spi_release before that rising edge (24 for a
  // write, 8 for a read's command), which places the moment the command reaches the core.
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                              output logic [15:0] read_data, input int cut_after, input bit tight_end,
                              input int hold_edge);
    logic [31:0] frame;
    int          clocks;

    clocks = read ? 32 : 24;
    frame = read ? {1'b1, address, 24'h000000} : {1'b0, address, write_data, 8'h00};
    read_data = '0;

    if (spi_fault == "sclk_high")
      spi_sclk = 1'b1;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #(SPI_HALF);

    for (int i = 0; i < clocks; i++) begin
      if (cut_after != 0 && i == cut_after) begin
        #10.0 spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(core_period * 4.0 + 1.0);
        return;
      end

      if (hold_edge != 0 && i == hold_edge - 1) begin
        wait (spi_release);
        spi_release = 1'b0;
      end

      spi_sclk = 1'b1;
      if (read && i >= 16)
        read_data = {read_data[14:0], spi_miso};
      else if (read && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b during the command or turnaround of a read of 0x%02h (clock %0d)",
                       spi_miso, address, i));
      if (i == clocks - 1)
        break;

      #(SPI_HALF) spi_sclk = 1'b0;
      spi_mosi = frame[30 - i];
      #(SPI_HALF);
    end

    if (tight_end) begin
      #10.0 spi_cs_n = 1'b1;
      #10.0 spi_sclk = 1'b0;
    end else begin
      #(SPI_HALF) spi_sclk = 1'b0;
      #10.0 spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    #(core_period * 4.0 + 1.0);
  endtask

  // SPI SELECT TIMING
  // The func constraints time spi_cs_n's recovery to the first falling SCLK edge. That holds only
  // while SCLK is low when spi_cs_n falls and its first edge is a rising one half a period later.
  realtime select_time = 0.0;
  bit      select_edge_seen = 1'b1;

  always @(negedge spi_cs_n) begin
    select_time = $realtime;
    select_edge_seen = 1'b0;
    assert (spi_sclk === 1'b0)
      else fail($sformatf("spi_sclk is %b when spi_cs_n falls", spi_sclk));
  end

  always @(spi_sclk) begin
    if (spi_cs_n === 1'b0 && !select_edge_seen) begin
      select_edge_seen = 1'b1;
      assert (spi_sclk === 1'b1 && $realtime - select_time > SPI_HALF - 0.001)
        else fail($sformatf("first SCLK edge after spi_cs_n fell goes to %b after %0.3f ns", spi_sclk,
                            $realtime - select_time));
    end
  end

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer(1'b0, address, data, unused, 0, 1'b0, 0);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer(1'b1, address, 16'h0000, data, 0, 1'b0, 0);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] value,
                            input string what);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, address,
                     data, value, mask));
  endtask

  // A write whose last rising edge waits until the given byte of a pair has appeared on the framer bus.
  bit  trigger_armed = 1'b0;
  int  trigger_pair = 0;
  int  trigger_byte = 0;
  real trigger_delay = 0.0;

  initial forever begin
    wait (trigger_armed && log_count[trigger_pair] > trigger_byte);
    #(trigger_delay);
    trigger_armed = 1'b0;
    spi_release = 1'b1;
  end

  task automatic reg_write_on_byte(input logic [6:0] address, input logic [15:0] data, input int pair,
                                   input int byte_index, input real delay);
    logic [15:0] unused;
    trigger_pair = pair;
    trigger_byte = byte_index;
    trigger_delay = delay;
    trigger_armed = 1'b1;
    spi_transfer(1'b0, address, data, unused, 0, 1'b0, 24);
  endtask

  task automatic poll_status(input logic [6:0] address, input int bit_index, input logic value,
                             input real timeout, input string what);
    logic [15:0] data;
    realtime     deadline;
    deadline = $realtime + timeout;
    forever begin
      reg_read(address, data);
      if (data[bit_index] === value)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: bit %0d of register 0x%02h still 0x%04h after %0.0f ns", what, bit_index,
                       address, data, timeout));
        return;
      end
    end
  endtask

  task automatic soft_reset();
    reg_write(CONTROL, 16'h0001);
    poll_status(CONTROL, 0, 1'b0, 5000.0, "soft reset end");
  endtask

  task automatic clear_status();
    reg_write(STATUS, 16'h0021);
    reg_write(DSP_STATUS, 16'h0001);
  endtask

  // FRONT-END DRIVER
  localparam int FE_STOP   = 0;
  localparam int FE_QUIET  = 1;
  localparam int FE_CASE   = 2;
  localparam int FE_FRAMES = 3;
  localparam int FE_RANDOM = 4;
  localparam int FE_NONE   = 5;

  int      fe_mode = FE_QUIET;
  int      fe_pending = FE_NONE;
  real     fe_period = FE_NOMINAL;
  real     fe_phase = 0.0;
  int      fe_index = 0;
  int      fe_extra = 0;
  int      fe_tail = 0;
  int      fe_beat = 0;
  bit      fe_random_samples = 1'b0;
  bit      fe_done = 1'b0;
  realtime fe_done_time = 0.0;
  int      fe_frames = 0;
  logic [13:0] fe_sample = '0;

  task automatic fe_drive(input logic strobe, input logic [7:0] data);
    fe_strobe = strobe;
    fe_data = data;
  endtask

  task automatic fe_begin();
    case (fe_mode)
      // The case's leading idle beats write nothing only while fe_rx has seen no strobe since reset,
      // so a stream always starts at its first strobe.
      FE_CASE: begin
        fe_index = 0;
        while (fe_index < fe_count - 1 && fe_lines[fe_index][8] !== 1'b1)
          fe_index++;
        fe_drive(fe_lines[fe_index][8], fe_lines[fe_index][7:0]);
        fe_index++;
        fe_extra = 0;
        fe_done = 1'b0;
      end
      FE_FRAMES: begin
        fe_beat = 0;
        fe_next_frame_beat();
      end
      FE_RANDOM: fe_drive(1'b0, 8'($urandom));
      default: fe_drive(1'b0, 8'h00);
    endcase
  endtask

  task automatic fe_next_frame_beat();
    logic [1:0] pair;
    pair = 2'(fe_beat / 4);
    if (fe_beat % 2 == 0) begin
      fe_sample = fe_random_samples ? 14'($urandom) : 14'h0000;
      fe_drive(fe_beat == 0, {pair, fe_sample[13:8]});
    end else begin
      fe_drive(1'b0, fe_sample[7:0]);
    end
    if (fe_beat == 0)
      fe_frames++;
    fe_beat = (fe_beat + 1) % 16;
  endtask

  task automatic fe_advance();
    if (fe_pending != FE_NONE) begin
      fe_mode = fe_pending;
      fe_pending = FE_NONE;
      fe_begin();
      return;
    end
    case (fe_mode)
      FE_CASE: begin
        if (fe_index < fe_count) begin
          fe_drive(fe_lines[fe_index][8], fe_lines[fe_index][7:0]);
          fe_index++;
        end else begin
          fe_drive(1'b0, 8'h00);
          fe_extra++;
          if (fe_extra > fe_tail) begin
            fe_mode = FE_STOP;
            fe_done = 1'b1;
            fe_done_time = $realtime;
          end
        end
      end
      FE_FRAMES: fe_next_frame_beat();
      FE_RANDOM: fe_drive($urandom_range(0, 19) == 0, 8'($urandom));
      default: fe_drive(1'b0, 8'h00);
    endcase
  endtask

  // Data changes 5 ns after each rising edge, inside the board's window of 6 ns before to 3 ns after.
  initial begin
    fe_clk = 1'b0;
    fe_drive(1'b0, 8'h00);
    forever begin
      if (fe_mode == FE_STOP) begin
        fe_clk = 1'b0;
        wait (fe_mode != FE_STOP);
        #(fe_phase);
      end
      fe_clk = 1'b1;
      #5.0;
      fe_advance();
      #(fe_period / 2.0 - 5.0) fe_clk = 1'b0;
      #(fe_period / 2.0);
    end
  end

  task automatic fe_start(input int mode, input real ppm);
    fe_period = FE_NOMINAL / (1.0 + ppm * 1.0e-6);
    if (fe_mode == FE_STOP) begin
      fe_phase = real'($urandom_range(0, 24000)) / 1000.0;
      fe_mode = mode;
      fe_begin();
    end else begin
      fe_pending = mode;
      wait (fe_pending == FE_NONE);
    end
  endtask

  task automatic fe_stop();
    if (fe_mode == FE_STOP)
      return;
    fe_pending = FE_STOP;
    wait (fe_pending == FE_NONE);
  endtask

  task automatic fe_play_case(input real ppm);
    fe_start(FE_CASE, ppm);
  endtask

  // FRAMER MONITOR
  bit          monitor_strict = 1'b0;
  int          received_count [4];
  int          log_count [4];
  logic [7:0]  log_bytes [4][0:4095];
  realtime     log_time [4][0:4095];

  task automatic monitor_arm(input bit strict);
    for (int p = 0; p < 4; p++) begin
      received_count[p] = 0;
      log_count[p] = 0;
    end
    monitor_strict = strict;
  endtask

  always @(posedge fr_clk) begin
    if (outputs_judged && !test_mode) begin
      if (fr_valid === 1'b1) begin
        int p;
        p = int'(fr_pair);
        if (log_count[p] < 4096) begin
          log_bytes[p][log_count[p]] = fr_data;
          log_time[p][log_count[p]] = $realtime;
          log_count[p]++;
        end
        if (monitor_strict) begin
          if (received_count[p] >= expected_count[p])
            fail($sformatf("extra byte 0x%02h of pair %0d after its %0d expected bytes", fr_data, p,
                           expected_count[p]));
          else if (fr_data !== expected_bytes[p][received_count[p]])
            fail($sformatf("pair %0d byte %0d is 0x%02h, expected 0x%02h", p, received_count[p], fr_data,
                           expected_bytes[p][received_count[p]]));
          received_count[p]++;
        end
      end else if (fr_valid === 1'b0) begin
        if (fr_data !== 8'h00 || fr_pair !== 2'b00)
          fail($sformatf("idle framer bus carries pair %b data %b", fr_pair, fr_data));
      end else begin
        fail($sformatf("fr_valid is %b", fr_valid));
      end
    end
  end

  // TEST-MODE FRAMER CHECK
  always @(posedge core_clk) begin
    if (outputs_judged && test_mode && rst_n && (fr_clk !== 1'b0 || fr_valid !== 1'b0 || fr_pair !== 2'b00))
      fail($sformatf("in test mode fr_clk %b fr_valid %b fr_pair %b", fr_clk, fr_valid, fr_pair));
  end

  // RESETS
  // Assert rst_n for exactly 100 ns so that it is released the given time after a rising core_clk edge.
  task automatic pad_reset(input real release_phase);
    real offset;
    offset = release_phase - (RESET_LENGTH - core_period * $floor(RESET_LENGTH / core_period));
    while (offset < 0.0)
      offset += core_period;
    @(posedge core_clk);
    #(offset) rst_n = 1'b0;
    #(RESET_LENGTH) rst_n = 1'b1;
  endtask

  task automatic pad_pulse(input real delay_after_edge);
    @(posedge core_clk);
    #(delay_after_edge) rst_n = 1'b0;
    #(RESET_LENGTH) rst_n = 1'b1;
  endtask

  // The front-end domain needs fe_clk edges to leave reset, so the clock runs quiet across the release.
  task automatic pad_reset_quiet(input real release_phase);
    bit stopped;
    stopped = (fe_mode == FE_STOP);
    if (stopped || fe_mode != FE_QUIET)
      fe_start(FE_QUIET, 0.0);
    pad_reset(release_phase);
    repeat (6) @(posedge fe_clk);
    fe_stop();
  endtask

  task automatic start_run(input bit test);
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = test;
    spare_in = 1'b0;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    monitor_arm(1'b0);
    #(RESET_LENGTH) rst_n = 1'b1;
    core_wait(4);
    outputs_judged = 1'b1;
    repeat (6) @(posedge fe_clk);
    fe_stop();
  endtask

  // STREAMS
  task automatic run_setup();
    for (int i = 0; i < setup_count; i++)
      reg_write(setup_lines[i][22:16], setup_lines[i][15:0]);
    reg_expect(PAIR_EN, 16'h000F, {12'h000, case_pairs}, "PAIR_EN after setup");
    reg_write(7'h36, {12'h000, ~case_pairs});
    reg_expect(PAIR_EN, 16'h000F, {12'h000, case_pairs}, "PAIR_EN after a write to an unassigned address");
  endtask

  task automatic wait_for_bytes(input real timeout);
    realtime deadline;
    bit      complete;
    deadline = $realtime + timeout;
    forever begin
      complete = fe_done;
      for (int p = 0; p < 4; p++)
        if (received_count[p] < expected_count[p])
          complete = 1'b0;
      if (complete || $realtime > deadline)
        break;
      #100.0;
    end
    if (!fe_done)
      fail("front-end stream did not finish");
    for (int p = 0; p < 4; p++)
      if (received_count[p] < expected_count[p])
        fail($sformatf("pair %0d: %0d of %0d bytes on the framer bus", p, received_count[p],
                       expected_count[p]));

    // quiet stretch that catches extra bytes
    #3000.0;
  endtask

  task automatic check_noise(input logic [3:0] pairs);
    for (int p = 0; p < 4; p++)
      if (pairs[p])
        reg_expect(SNR_NOISE0 + 7'(p), 16'hFFFF, noise_lines[p], $sformatf("SNR_NOISE of pair %0d", p));
  endtask

  task automatic coef_fetch(input int pair, input int tap);
    reg_write(COEF_SEL, {8'h00, 2'(pair), 3'(tap), 3'd0});
    reg_write(WINDOW_CMD, 16'h0001);
    poll_status(DSP_STATUS, WINDOW_BUSY, 1'b0, 5000.0, "coefficient fetch");
  endtask

  task automatic coef_read_lane(input int pair, input int tap, input int lane, output logic [23:0] value);
    logic [15:0] low;
    logic [15:0] high;
    if (lane != 0)
      reg_write(COEF_SEL, {8'h00, 2'(pair), 3'(tap), 3'(lane)});
    reg_read(COEF_LO, low);
    reg_read(COEF_HI, high);
    value = {high[7:0], low};
  endtask

  task automatic check_coef_word(input int pair, input int tap);
    logic [23:0] value;
    coef_fetch(pair, tap);
    for (int l = 0; l < lanes; l++) begin
      coef_read_lane(pair, tap, l, value);
      if (value !== expected_coef[pair][tap][l])
        fail($sformatf("pair %0d tap %0d lane %0d coefficient 0x%06h, expected 0x%06h", pair, tap, l, value,
                       expected_coef[pair][tap][l]));
    end
  endtask

  // Taps 1 and 6 stand for the others in the short runs: the main tap and a tap that LMS moves.
  task automatic check_coefficients(input bit every_tap);
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 8; t++)
        if (every_tap || t == 1 || t == 6)
          check_coef_word(p, t);
  endtask

  // The case's words pair by pair, assembled as fe_rx does from each strobe on
  logic [13:0] case_samples [4][0:2047];
  int          case_sample_count [4];

  task automatic collect_case_samples();
    bit         started;
    bit         second;
    logic [7:0] high;
    int         pair;

    started = 1'b0;
    second = 1'b0;
    high = '0;
    for (int p = 0; p < 4; p++)
      case_sample_count[p] = 0;
    for (int i = 0; i < fe_count; i++) begin
      if (fe_lines[i][8] === 1'b1) begin
        started = 1'b1;
        second = 1'b0;
      end
      if (!started)
        continue;
      if (!second) begin
        high = fe_lines[i][7:0];
        second = 1'b1;
      end else begin
        pair = int'(high[7:6]);
        if (case_sample_count[pair] < 2048)
          case_samples[pair][case_sample_count[pair]] = {high[5:0], fe_lines[i][7:0]};
        case_sample_count[pair]++;
        second = 1'b0;
      end
    end
  endtask

  // After a stream from cleared delay lines, with every pair enabled throughout. Lane l's sample
  // at delay d is the pair's sample 8l + d before its newest, and sits in word (wp - 1 - d) mod 16,
  // where wp is the pair's sample count mod 16.
  task automatic check_delay_lines();
    logic [15:0] data;
    logic [15:0] expected;
    int          count;
    int          delay;
    int          index;

    for (int p = 0; p < 4; p++) begin
      count = case_sample_count[p];
      for (int w = 0; w < 16; w++) begin
        reg_write(SMP_SEL, {7'h00, 2'(p), 4'(w), 3'd0});
        reg_write(WINDOW_CMD, 16'h0004);
        poll_status(DSP_STATUS, WINDOW_BUSY, 1'b0, 5000.0, "sample fetch");
        delay = ((count - 1 - w) % 16 + 16) % 16;
        for (int l = 0; l < lanes; l++) begin
          if (l != 0)
            reg_write(SMP_SEL, {7'h00, 2'(p), 4'(w), 3'(l)});
          reg_read(SMP_DATA, data);
          index = count - 1 - 8 * l - delay;
          expected = (index >= 0) ? {{2{case_samples[p][index][13]}}, case_samples[p][index]} : 16'h0000;
          if (data !== expected)
            fail($sformatf("pair %0d word %0d lane %0d sample 0x%04h, expected 0x%04h", p, w, l, data,
                           expected));
        end
      end
    end

    // lanes from LANES up read zero
    reg_write(SMP_SEL, {7'h00, 2'd3, 4'd15, 3'd7});
    reg_expect(SMP_DATA, 16'hFFFF, 16'h0000, "sample of an absent lane");
  endtask

  task automatic check_clean_status(input string what);
    reg_expect(STATUS, 16'h0003, 16'h0000, {what, ": FIFO_OVERFLOW and SLIP"});
    reg_expect(SLIP_COUNT, 16'hFFFF, 16'h0000, {what, ": SLIP_COUNT"});
  endtask

  task automatic run_case(input string name, input real ppm, input int coef_checks);
    load_case(name);
    run_setup();
    monitor_arm(1'b1);
    fe_play_case(ppm);
    wait_for_bytes(real'(symbols) * 400.0 + 40000.0);
    check_noise(4'hF);
    if (coef_checks != 0)
      check_coefficients(coef_checks == 2);
    check_clean_status({"case ", name});
  endtask

  // WORKLOAD
  task automatic measure_payload();
    int      first_byte;
    int      last_byte;
    int      bytes;
    realtime window_start;
    realtime window_end;
    real     mbps;

    // Whole traceback periods: pair 0 starts a 10-byte burst every 16 symbols.
    first_byte = 10;
    last_byte = (expected_count[0] / 10 - 1) * 10;
    if (last_byte <= first_byte + 10 || log_count[0] <= last_byte) begin
      fail("too few bursts to measure the payload rate");
      return;
    end
    window_start = log_time[0][first_byte];
    window_end = log_time[0][last_byte];
    bytes = 0;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < log_count[p]; i++)
        if (log_time[p][i] >= window_start && log_time[p][i] < window_end)
          bytes++;
    mbps = real'(bytes) * 8.0 * 1000.0 / (window_end - window_start);
    $display("FIGURE payload_mbps %0.3f", mbps);
    if (mbps < 51.0 || mbps > 51.4)
      fail($sformatf("payload rate %0.3f Mb/s, expected 51.2", mbps));
  endtask

  task automatic test_workload();
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    int      bytes_before;

    start_run(1'b0);
    load_case("workload");
    run_setup();
    monitor_arm(1'b1);
    fe_play_case(0.0);
    wait (log_count[0] > 10);
    load_start = log_time[0][10];
    wait (fe_done);
    load_end = fe_done_time;
    wait_for_bytes(real'(symbols) * 400.0 + 40000.0);
    measure_payload();
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    check_noise(4'hF);
    check_coefficients(1'b1);
    check_clean_status("workload");

    // Idle: all pairs disabled, frames still arriving
    reg_write(PAIR_EN, 16'h0000);
    fe_random_samples = 1'b1;
    fe_start(FE_FRAMES, 0.0);
    bytes_before = log_count[0] + log_count[1] + log_count[2] + log_count[3];
    #2000.0;
    idle_start = $realtime;
    power_idle = 1'b1;
    #10000.0;
    power_idle = 1'b0;
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    fe_stop();
    if (log_count[0] + log_count[1] + log_count[2] + log_count[3] != bytes_before)
      fail("bytes on the framer bus with every pair disabled");
    check_clean_status("idle");
  endtask

  // BIST
  task automatic pad_bist(input real release_phase, input bit print_figure);
    int unsigned start;
    int unsigned cycles;
    realtime     deadline;

    rst_n = 1'b0;
    #(RESET_LENGTH);
    @(posedge core_clk);
    #(release_phase) rst_n = 1'b1;
    start = core_cycles;
    deadline = $realtime + 60000.0 * core_period;
    core_wait(8);
    if (bist_done !== 1'b0)
      fail($sformatf("bist_done is %b right after a pad start (release %0.2f ns after the edge)", bist_done,
                     release_phase));
    while (bist_done !== 1'b1 && $realtime < deadline)
      @(posedge core_clk);
    cycles = core_cycles - start;
    if (bist_done !== 1'b1) begin
      fail($sformatf("pad-started BIST (release %0.2f ns after the edge) not done after %0d cycles",
                     release_phase, cycles));
      return;
    end
    if (print_figure)
      $display("FIGURE bist_cycles %0d", cycles);
    $display("pad BIST, release %0.2f ns after the edge: done after %0d cycles", release_phase, cycles);
    if (bist_fail !== 1'b0)
      fail("bist_fail high after a pad-started BIST");
    if (cycles < MARCH_CYCLES || cycles >= 50000)
      fail($sformatf("pad-started BIST took %0d cycles, expected %0d to 49999", cycles, MARCH_CYCLES));
    core_wait(100);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail("BIST pads changed after the end of the run");
  endtask

  task automatic test_bist_pads();
    start_run(1'b1);
    rst_n = 1'b0;
    pad_bist(0.3, 1'b1);
    pad_bist(core_period * 0.5, 1'b0);
    pad_bist(core_period - 0.3, 1'b0);
    pad_bist(core_period * 0.25 + 0.1, 1'b0);

    // The SPI port runs on core_clk in test mode, so the result registers are read once
    // test_mode is low again, with rst_n held high throughout.
    test_mode = 1'b0;
    core_wait(8);
    reg_expect(STATUS, 16'h001C, 16'h0004, "STATUS after a pad-started BIST");
    reg_expect(BIST_RESULT, 16'h013F, 16'h0100, "BIST_RESULT after a pad-started BIST");
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("pads bist_done %b bist_fail %b after the SPI reads", bist_done, bist_fail));
  endtask

  task automatic bist_by_spi(input string what);
    reg_write(CONTROL, 16'h0002);
    poll_status(STATUS, BIST_BUSY, 1'b1, 5000.0, what);
    if (bist_done !== 1'b0)
      fail($sformatf("%s: bist_done is %b while BIST runs", what, bist_done));
  endtask

  // HELD REQUESTS
  // A staging write waits behind a window command that cannot run yet, and the commands after it
  // wait in the top's queue. The top clears the read word when a read arrives, so a read still
  // queued at its data phase returns zero, chip registers included.
  task automatic expect_word(input logic [6:0] address, input logic [15:0] data, input logic [15:0] value,
                             input string what);
    if (data !== value)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, data, value));
  endtask

  task automatic release_after_bist(input int delay);
    int unsigned start;
    start = core_cycles;
    while (bist_done !== 1'b1 && core_cycles - start < 60000)
      @(posedge core_clk);
    if (bist_done !== 1'b1)
      fail("bist_done not seen within 60000 cycles of a held transfer");
    core_wait(delay);
    spi_release = 1'b1;
  endtask

  task automatic read_at_bist_end(input logic [6:0] address, output logic [15:0] data);
    fork
      spi_transfer(1'b1, address, 16'h0000, data, 0, 1'b0, 8);
      release_after_bist(0);
    join
  endtask

  task automatic test_bist_spi();
    logic [15:0] data;
    realtime     requested;
    bit          seen_busy;
    realtime     deadline;
    logic [23:0] staged [8];
    logic [23:0] value;

    start_run(1'b0);
    load_case("short");
    reg_expect(STATUS, 16'h003D, 16'h0000, "STATUS after reset");
    reg_expect(BIST_RESULT, 16'h013F, 16'h0000, "BIST_RESULT after reset");

    // BIST by SPI with every pair idle, timed on the pins from the end of the request
    fork
      begin
        int unsigned start;
        int unsigned cycles;
        wait (spi_cs_n === 1'b0);
        wait (spi_cs_n === 1'b1);
        start = core_cycles;
        while (bist_done !== 1'b1 && core_cycles - start < 60000)
          @(posedge core_clk);
        cycles = core_cycles - start;
        $display("FIGURE bist_cycles %0d", cycles);
        if (cycles < MARCH_CYCLES || cycles >= 50000)
          fail($sformatf("BIST by SPI took %0d cycles to bist_done, expected %0d to 49999", cycles,
                         MARCH_CYCLES));
      end
    join_none
    reg_write(CONTROL, 16'h0002);
    requested = $realtime;
    seen_busy = 1'b0;
    deadline = $realtime + 60000.0 * core_period;
    forever begin
      reg_read(STATUS, data);
      if (data[BIST_BUSY])
        seen_busy = 1'b1;
      if (data[BIST_DONE] || $realtime > deadline)
        break;

      // registers stay reachable during BIST
      reg_write(ADAPT_EN, 16'h0005);
      reg_expect(ADAPT_EN, 16'h000F, 16'h0005, "ADAPT_EN during BIST");
      reg_write(ADAPT_EN, 16'h0000);
    end
    if (!data[BIST_DONE]) begin
      logic [15:0] control;
      reg_read(CONTROL, control);
      fail($sformatf("BIST by SPI not done after %0.0f ns: STATUS 0x%04h, CONTROL 0x%04h, busy seen %b",
                     $realtime - requested, data, control, seen_busy));
      return;
    end
    if (!seen_busy)
      fail("STATUS.BIST_BUSY never seen during the run");
    if (data[BIST_FAIL] || data[BIST_BUSY])
      fail($sformatf("STATUS 0x%04h at the end of BIST", data));
    if ($realtime - requested < real'(MARCH_CYCLES) * core_period)
      fail($sformatf("BIST by SPI finished in %0.0f ns", $realtime - requested));
    reg_expect(BIST_RESULT, 16'h013F, 16'h0100, "BIST_RESULT");
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("pads bist_done %b bist_fail %b after BIST by SPI", bist_done, bist_fail));

    // Request with a pair enabled
    reg_write(PAIR_EN, 16'h0004);
    reg_write(CONTROL, 16'h0002);
    reg_expect(STATUS, 16'h0030, 16'h0020, "STATUS after a refused BIST");
    #3000.0;
    reg_expect(STATUS, 16'h0034, 16'h0024, "STATUS a while after a refused BIST");
    if (bist_done !== 1'b1)
      fail("refused BIST request cleared bist_done");
    reg_write(STATUS, 16'h0020);
    reg_expect(STATUS, 16'h0020, 16'h0000, "BIST_REFUSED after write 1 to clear");
    reg_write(PAIR_EN, 16'h0000);

    // A commit waits for the end of BIST, and so does a later write to the staging word, which
    // therefore misses the commit. Other partition writes go through at once.
    for (int l = 0; l < lanes; l++) begin
      staged[l] = 24'($urandom);
      reg_write(COEF_SEL, {8'h00, 2'd1, 3'd2, 3'(l)});
      reg_write(COEF_LO, staged[l][15:0]);
      reg_write(COEF_HI, {8'h00, staged[l][23:16]});
    end
    reg_write(ADAPT_EN, 16'h0009);
    bist_by_spi("BIST with a commit");
    reg_write(WINDOW_CMD, 16'h0002);
    reg_expect(DSP_STATUS, 16'h0004, 16'h0004, "WINDOW_BUSY of a commit during BIST");
    reg_write(7'h36, 16'hFFFF);
    reg_expect(ADAPT_EN, 16'h000F, 16'h0009, "ADAPT_EN after a write to an unassigned address during BIST");
    reg_expect(STATUS, 16'h0010, 16'h0010, "BIST_BUSY after the window command");

    // Every command after this write waits as well. The reads queued behind it return zero, and
    // the hold ends within a read's turnaround of bist_done.
    reg_write(COEF_LO, ~staged[lanes - 1][15:0]);
    reg_read(CHIP_ID, data);
    expect_word(CHIP_ID, data, 16'h0000, "chip register read queued behind the held write");
    reg_read(ADAPT_EN, data);
    expect_word(ADAPT_EN, data, 16'h0000, "partition register read queued behind the held write");
    if (bist_done !== 1'b0)
      fail("BIST ended before the queued reads had passed their data phase");
    read_at_bist_end(CHIP_ID, data);
    expect_word(CHIP_ID, data, CHIP_ID_VALUE, "read arriving as BIST ends");
    poll_status(DSP_STATUS, WINDOW_BUSY, 1'b0, 5000.0, "commit after BIST");
    coef_fetch(1, 2);
    for (int l = 0; l < lanes; l++) begin
      coef_read_lane(1, 2, l, value);
      if (value !== staged[l])
        fail($sformatf("lane %0d committed during BIST reads back 0x%06h, expected 0x%06h", l, value,
                       staged[l]));
    end
    reg_expect(BIST_RESULT, 16'h013F, 16'h0100, "BIST_RESULT after BIST with a commit");

    // A soft reset queued behind a write that waits for BIST. The partition write and read right
    // behind it run while it does, so the write is dropped and the read returns zero.
    bist_by_spi("BIST with a soft reset queued");
    reg_write(WINDOW_CMD, 16'h0001);
    reg_write(COEF_SEL, {8'h00, 2'd1, 3'd2, 3'd0});
    reg_write(CONTROL, 16'h0001);
    reg_write(ADAPT_EN, 16'h0006);
    read_at_bist_end(LMS_SHIFT, data);
    if (data !== 16'h0000)
      fail($sformatf("LMS_SHIFT read during a soft reset returned 0x%04h", data));
    poll_status(CONTROL, 0, 1'b0, 5000.0, "soft reset after BIST");
    reg_expect(ADAPT_EN, 16'h000F, 16'h0000, "ADAPT_EN written during a soft reset");
    reg_expect(LMS_SHIFT, 16'h001F, 16'd16, "LMS_SHIFT after a soft reset");

    // The same queue with a chip read last. The dropped write holds nothing, so the read is
    // answered inside the soft reset.
    bist_by_spi("BIST with a soft reset and a chip read queued");
    reg_write(WINDOW_CMD, 16'h0001);
    reg_write(COEF_LO, 16'h1234);
    reg_write(CONTROL, 16'h0001);
    reg_write(ADAPT_EN, 16'h0006);
    read_at_bist_end(CONTROL, data);
    expect_word(CONTROL, data, 16'h0001, "CONTROL read behind a write dropped by the soft reset");
    poll_status(CONTROL, 0, 1'b0, 5000.0, "soft reset after BIST");
    reg_expect(ADAPT_EN, 16'h000F, 16'h0000, "ADAPT_EN written during the soft reset");
    reg_expect(COEF_LO, 16'hFFFF, 16'h0000, "staging lane written before the queued soft reset");

    held_initialization();

    // Traffic after BIST needs a soft reset, which clears the macros' test patterns.
    soft_reset();
    clear_status();
    run_case("short", 0.0, 1);
  endtask

  // The initialization holds window commands only, and no write can be held behind one: a
  // write takes 24 SCLK periods, longer than the 64 cycles, and commands queued behind a soft
  // reset run inside it. This shows a read and a write inside the initialization answered.
  localparam int INIT_WRITE_DELAY = 50;  // cycles from bist_done to the write's last edge

  task automatic held_initialization();
    logic [15:0] data;
    logic [15:0] unused;
    logic [15:0] staged;

    // The read right behind the soft reset's write lands about 30 cycles into the initialization.
    staged = 16'($urandom) | 16'h8001;
    reg_write(CONTROL, 16'h0001);
    reg_expect(DSP_STATUS, 16'h0007, 16'h0002, "DSP_STATUS read in the initialization");
    poll_status(DSP_STATUS, 1, 1'b0, 5000.0, "initialization end");

    // A soft reset queued behind a write that BIST holds starts about 10 cycles after bist_done,
    // so a staging write released 50 cycles after bist_done lands near the middle of the
    // initialization.
    bist_by_spi("BIST with a soft reset queued before a staging write");
    reg_write(WINDOW_CMD, 16'h0001);
    reg_write(COEF_SEL, {8'h00, 2'd1, 3'd2, 3'd0});
    reg_write(CONTROL, 16'h0001);
    fork
      spi_transfer(1'b0, COEF_LO, staged, unused, 0, 1'b0, 24);
      release_after_bist(INIT_WRITE_DELAY);
    join
    reg_read(COEF_LO, data);
    expect_word(COEF_LO, data, staged, "read behind a staging write in the initialization");
    reg_expect(DSP_STATUS, 16'h0006, 16'h0000, "DSP_STATUS after the initialization");
    reg_expect(COEF_SEL, 16'h00FF, 16'h0000, "COEF_SEL after the queued soft reset");
  endtask

  // RESETS
  task automatic random_state();
    for (int i = 0; i < 6; i++)
      reg_write(7'h20 + 7'($urandom_range(0, 4)), 16'($urandom));
    reg_write(PAIR_EN, 16'h000F);
    fe_start(FE_RANDOM, 0.0);
    #3000.0;
  endtask

  task automatic first_access_after_pad_reset(input real release_phase, input string what);
    logic [15:0] data;
    fork
      pad_reset(release_phase);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_read(CHIP_ID, data);
        if (data !== CHIP_ID_VALUE)
          fail($sformatf("%s: first transfer after rst_n read CHIP_ID 0x%04h", what, data));
      end
    join
    reg_write(ADAPT_EN, 16'h000A);
    reg_expect(ADAPT_EN, 16'h000F, 16'h000A, {what, ": partition register after rst_n"});
    reg_expect(LMS_SHIFT, 16'h001F, 16'd16, {what, ": LMS_SHIFT reset value"});
  endtask

  task automatic test_resets();
    logic [15:0] data;

    start_run(1'b0);
    load_case("short");

    // Pad reset from a random state, with traffic through the release
    random_state();
    first_access_after_pad_reset(2.0, "pad reset from random state");
    #500.0;
    fe_stop();
    monitor_arm(1'b0);
    run_case("short", 0.0, 1);

    // Soft reset alone in mid-traffic
    load_case("short");
    run_setup();
    monitor_arm(1'b0);
    fe_play_case(0.0);
    #15000.0;
    reg_write(CONTROL, 16'h0001);
    poll_status(CONTROL, 0, 1'b0, 5000.0, "soft reset in traffic");
    reg_write(ADAPT_EN, 16'h0003);
    reg_expect(ADAPT_EN, 16'h000F, 16'h0003, "first partition write after a soft reset");
    wait (fe_done);
    #3000.0;
    clear_status();
    run_case("short", 0.0, 0);

    // spi_cs_n reset alone in mid-traffic: a cut write must not disturb the stream.
    // A soft reset first, because the stream is compared from a cleared decoder.
    soft_reset();
    clear_status();
    load_case("short");
    run_setup();
    monitor_arm(1'b1);
    fe_play_case(0.0);
    #10000.0;
    spi_transfer(1'b0, PAIR_EN, 16'h0000, data, 23, 1'b0, 0);
    reg_expect(CHIP_ID, 16'hFFFF, CHIP_ID_VALUE, "first transfer after a cut write");
    spi_transfer(1'b1, DSP_STATUS, 16'h0000, data, 20, 1'b0, 0);
    reg_expect(PAIR_EN, 16'h000F, 16'h000F, "PAIR_EN after a cut write");
    wait_for_bytes(real'(symbols) * 400.0 + 40000.0);
    check_noise(4'hF);
    check_clean_status("traffic across cut transfers");

    // All resets together at their minimum lengths, in mid-traffic: rst_n falls while the soft
    // reset runs, and a transfer is cut while rst_n is low.
    load_case("short");
    run_setup();
    monitor_arm(1'b0);
    fe_play_case(0.0);
    #12000.0;
    fork
      begin
        reg_write(CONTROL, 16'h0001);
        spi_transfer(1'b0, ADAPT_EN, 16'h000F, data, 3, 1'b0, 0);
      end
      begin
        wait (spi_cs_n === 1'b0);
        wait (spi_cs_n === 1'b1);
        #40.0 rst_n = 1'b0;
        #(RESET_LENGTH) rst_n = 1'b1;
      end
    join
    reg_expect(CHIP_ID, 16'hFFFF, CHIP_ID_VALUE, "first transfer after all resets");
    reg_expect(ADAPT_EN, 16'h000F, 16'h0000, "ADAPT_EN after all resets");
    reg_expect(CONTROL, 16'h0001, 16'h0000, "CONTROL.SOFT_RESET after all resets");
    fe_stop();
    monitor_arm(1'b0);

    // Pad reset released at eight phases of core_clk, asserted at each cycle of a command handover
    for (int k = 0; k < 8; k++) begin
      fork
        reg_write(ADAPT_EN, 16'h0005);
        begin
          wait (spi_cs_n === 1'b0);
          wait (spi_cs_n === 1'b1);
          core_wait(k);
          pad_pulse(0.2 + real'(k) * core_period / 8.0);
        end
      join
      fe_start(FE_QUIET, 0.0);
      first_access_after_pad_reset(0.9 * real'(k), $sformatf("handover cycle %0d", k));
      fe_stop();
    end

    // Soft reset issued at eight phases of core_clk, each followed by an access
    for (int k = 0; k < 8; k++) begin
      @(posedge core_clk);
      #(real'(k) * core_period / 8.0);
      soft_reset();
      reg_write(LMS_SHIFT, 16'(k + 3));
      reg_expect(LMS_SHIFT, 16'h001F, 16'(k + 3), $sformatf("access after soft reset at phase %0d", k));
    end

    soft_reset();
    clear_status();
    run_case("short", 0.0, 1);
  endtask

  // FRONT-END CLOCK OFFSET
  // Each run then plays stressed cases, compared as exactly as the clean
  // streams: the slow one the noisy case with its decision errors and the
  // diverge case, whose LMS step saturates coefficients, equalizer outputs and
  // whitened samples, the fast one the edges case, whose outermost levels
  // drive the slicer clamps.
  task automatic test_ppm(input real ppm);
    start_run(1'b0);
    run_case("workload", ppm, 1);
    soft_reset();
    clear_status();
    if (ppm < 0.0) begin
      run_case("noisy", ppm, 1);
      soft_reset();
      clear_status();
      run_case("diverge", ppm, 2);
    end else begin
      run_case("edges", ppm, 1);
    end
  endtask

  // OVERFLOW
  function automatic bit tail_matches(input int pair, input int first, input int count, output int symbol);
    int expected_bits;
    bit same;
    expected_bits = expected_count[pair] * 8;
    for (int s = 0; 5 * s + count * 8 <= expected_bits; s++) begin
      same = 1'b1;
      for (int b = 0; b < count * 8 && same; b++) begin
        int e;
        e = 5 * s + b;
        if (log_bytes[pair][first + b / 8][b % 8] !== expected_bytes[pair][e / 8][e % 8])
          same = 1'b0;
      end
      if (same) begin
        symbol = s;
        return 1'b1;
      end
    end
    symbol = -1;
    return 1'b0;
  endfunction

  task automatic test_overflow();
    logic [15:0] data;
    realtime     episode_end;
    realtime     deadline;
    int          symbol;
    int          last;

    start_run(1'b0);

    // Sustained backlog, 5% fast, under what 12-cycle slots absorb
    run_case("short", 50000.0, 0);

    // Forced overflow, 12% fast for a stretch of the workload
    pad_reset_quiet(3.0);
    load_case("workload");
    reg_write(CONTROL, 16'h0004);
    run_setup();
    if (irq_n !== 1'b1)
      fail($sformatf("irq_n is %b before the overflow", irq_n));
    monitor_arm(1'b0);
    fe_play_case(0.0);
    wait (fe_index > 16 * 24);
    fe_period = FE_NOMINAL / 1.12;
    deadline = $realtime + 100000.0;
    forever begin
      reg_read(STATUS, data);
      if (data[FIFO_OVERFLOW] || $realtime > deadline)
        break;
    end
    fe_period = FE_NOMINAL;
    episode_end = $realtime;
    $display("overflow seen at %s, front end at beat %0d of %0d", now(), fe_index, fe_count);
    if (!data[FIFO_OVERFLOW])
      fail("no FIFO_OVERFLOW after 100 us of a 12% fast front end");
    #2000.0;
    reg_expect(STATUS, 16'h0003, 16'h0003, "STATUS after the overflow");
    if (irq_n !== 1'b0)
      fail($sformatf("irq_n is %b with FIFO_OVERFLOW and SLIP set", irq_n));
    wait (fe_done);
    #20000.0;

    // The first burst went out before the episode, and the last one must match the stream again.
    for (int p = 0; p < 4; p++) begin
      if (log_count[p] < 20) begin
        fail($sformatf("pair %0d: only %0d bytes in the overflow run", p, log_count[p]));
        continue;
      end
      for (int i = 0; i < 10; i++)
        if (log_bytes[p][i] !== expected_bytes[p][i])
          fail($sformatf("pair %0d byte %0d is 0x%02h before the overflow, expected 0x%02h", p, i,
                         log_bytes[p][i], expected_bytes[p][i]));
      last = (log_count[p] / 10 - 1) * 10;
      if (log_time[p][last] < episode_end + 48.0 * 390.625)
        fail($sformatf("pair %0d: no burst decoded wholly after the overflow", p));
      else if (!tail_matches(p, last, 10, symbol))
        fail($sformatf("pair %0d: last burst after the overflow matches the stream at no symbol offset", p));
      else
        $display("pair %0d: last burst after the overflow matches the stream from symbol %0d", p, symbol);
    end

    // Clearing both sticky bits releases the interrupt.
    clear_status();
    reg_expect(STATUS, 16'h0003, 16'h0000, "STATUS after write 1 to clear");
    reg_expect(DSP_STATUS, 16'h0001, 16'h0000, "DSP_STATUS.SLIP after write 1 to clear");
    core_wait(8);
    if (irq_n !== 1'b1)
      fail($sformatf("irq_n is %b after the status bits were cleared", irq_n));

    // A fresh stream after a soft reset
    soft_reset();
    clear_status();
    run_case("short", 0.0, 0);

    // Lost and extra words: pair 2 loses a word and later gets a third word
    // in one frame (two slips), pairs 0 and 1 lose words in 17 frames (their
    // counts saturate at 15); every pair realigns at the next frame start, and the
    // bytes, coefficients and noise still match the model.
    soft_reset();
    clear_status();
    load_case("slip");
    run_setup();
    monitor_arm(1'b1);
    fe_play_case(0.0);
    wait_for_bytes(real'(symbols) * 400.0 + 40000.0);
    check_noise(4'hF);
    check_coefficients(1'b0);
    reg_expect(SLIP_COUNT, 16'hFFFF, 16'h02FF, "slip case: SLIP_COUNT");
    reg_expect(STATUS, 16'h0003, 16'h0002, "slip case: FIFO_OVERFLOW and SLIP");

    check_framing();
  endtask

  // FRAMING
  // Random frames with every pair enabled and three faults of the front end: a frame sent without
  // its strobe, a lost odd word of pair 3, and a lost odd word of pair 0 after which the strobe
  // moves to pair 2's even word for good. The samples that the slot rules keep are worked out word
  // by word, and the delay lines and slip counts must show exactly those.
  localparam int FRAMING_FRAMES   = 24;
  localparam int NO_STROBE_FRAME  = 6;
  localparam int LOST_PAIR3_FRAME = 10;
  localparam int MOVED_FRAME      = 14;

  task automatic check_framing();
    logic [13:0] sample;
    logic [13:0] even_held [4];
    bit          half_filled [4];
    int          frame_words [4];
    int          slips [4];
    bit          first;
    int          beat;

    soft_reset();
    clear_status();
    load_case("short");
    reg_write(PAIR_EN, 16'h000F);

    for (int p = 0; p < 4; p++) begin
      case_sample_count[p] = 0;
      half_filled[p] = 1'b0;
      frame_words[p] = 0;
      slips[p] = 0;
    end

    beat = 0;
    for (int f = 0; f < FRAMING_FRAMES; f++) begin
      for (int w = 0; w < 8; w++) begin
        int pair;
        pair = w / 2;
        if ((f == LOST_PAIR3_FRAME && w == 7) || (f == MOVED_FRAME && w == 1))
          continue;
        if (f < MOVED_FRAME)
          first = (w == 0) && (f != NO_STROBE_FRAME);
        else
          first = (w == 0 && f == MOVED_FRAME) || w == 4;
        sample = 14'($urandom);
        fe_lines[beat] = {first, 2'(pair), sample[13:8]};
        fe_lines[beat + 1] = {1'b0, sample[7:0]};
        beat += 2;

        // A frame start drops every half-filled pair; a third word of a pair in a frame is dropped.
        if (first) begin
          for (int p = 0; p < 4; p++) begin
            if (half_filled[p])
              slips[p]++;
            half_filled[p] = 1'b0;
            frame_words[p] = 0;
          end
        end
        if (frame_words[pair] == 2) begin
          slips[pair]++;
          continue;
        end
        frame_words[pair]++;
        if (!half_filled[pair]) begin
          even_held[pair] = sample;
          half_filled[pair] = 1'b1;
        end else begin
          case_samples[pair][case_sample_count[pair]] = even_held[pair];
          case_samples[pair][case_sample_count[pair] + 1] = sample;
          case_sample_count[pair] += 2;
          half_filled[pair] = 1'b0;
        end
      end
    end

    // Strobe beats at the end complete no word and clock the last one through.
    for (int i = 0; i < 4; i++)
      fe_lines[beat + i] = 9'h100;
    fe_count = beat + 4;
    fe_tail = 0;

    monitor_arm(1'b0);
    fe_play_case(0.0);
    wait (fe_done);
    #3000.0;

    reg_expect(SLIP_COUNT, 16'hFFFF, {4'(slips[3]), 4'(slips[2]), 4'(slips[1]), 4'(slips[0])},
               "framing faults: SLIP_COUNT");
    reg_expect(STATUS, 16'h0003, 16'h0002, "framing faults: FIFO_OVERFLOW and SLIP");
    check_delay_lines();
  endtask

  // SOFT RESET
  task automatic test_softreset();
    logic [15:0] data;
    realtime     climb_start;
    real         climb;

    start_run(1'b0);
    load_case("short");

    // Time a backlog from empty to overflow with a 12% fast front end.
    reg_write(PAIR_EN, 16'h000F);
    fe_random_samples = 1'b1;
    fe_start(FE_FRAMES, 120000.0);
    climb_start = $realtime;
    forever begin
      reg_read(STATUS, data);
      if (data[FIFO_OVERFLOW] || $realtime > climb_start + 100000.0)
        break;
    end
    climb = $realtime - climb_start;
    fe_stop();
    if (!data[FIFO_OVERFLOW]) begin
      fail("no FIFO_OVERFLOW to time the backlog");
      return;
    end
    $display("backlog from empty to overflow in %0.0f ns", climb);
    soft_reset();
    clear_status();

    // Soft reset at sixteen points of that climb, so at FIFO levels from 0 to 15
    for (int k = 0; k < 16; k++) begin
      reg_write(PAIR_EN, 16'h000F);
      fe_start(FE_FRAMES, 120000.0);
      // the write takes effect about 24 SPI clocks after it starts
      if (climb * real'(k) / 16.0 > 2.0 * SPI_HALF * 24.5)
        #(climb * real'(k) / 16.0 - 2.0 * SPI_HALF * 24.5);
      fork
        reg_write(CONTROL, 16'h0001);
        begin
          wait (spi_cs_n === 1'b0);
          wait (spi_cs_n === 1'b1);
          fe_stop();
        end
      join
      poll_status(CONTROL, 0, 1'b0, 5000.0, "soft reset in a backlog");

      // The front end stopped in mid-word. A real fe_clk never stops, so run
      // it quietly while every pair is disabled and the last word leaves.
      fe_start(FE_QUIET, 0.0);
      #2000.0;
      fe_stop();
      clear_status();
      monitor_arm(1'b0);
      run_case("short", 0.0, 0);

      // The next backlog runs on the decoder's state from this stream, so
      // its tracebacks are not this case's bytes.
      monitor_arm(1'b0);
    end

    // Soft reset in the middle of a burst of decoded symbols
    for (int k = 0; k < 3; k++) begin
      load_case("short");
      run_setup();
      monitor_arm(1'b0);
      fe_play_case(0.0);
      reg_write_on_byte(CONTROL, 16'h0001, k % 4, 0, real'(k) * 20.0);
      poll_status(CONTROL, 0, 1'b0, 5000.0, "soft reset in a burst");
      $display("soft reset in a burst of pair %0d after its byte %0d", k % 4, log_count[k % 4]);
      wait (fe_done);
      #3000.0;
      clear_status();
      run_case("short", 0.0, 0);
    end
  endtask

  // SPI
  task automatic test_spi();
    logic [15:0] data;
    logic [6:0]  writable [13];
    logic [15:0] masks [13];
    logic [15:0] pattern;
    logic [23:0] staged [8];

    writable = '{CONTROL, PAIR_EN, ADAPT_EN, LMS_SHIFT, SNR_SHIFT, PRED0, PRED0 + 7'd1, PRED0 + 7'd2,
                 PRED0 + 7'd3, COEF_SEL, COEF_LO, COEF_HI, SMP_SEL};
    masks = '{16'h0004, 16'h000F, 16'h000F, 16'h001F, 16'h000F, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
              16'h00FF, 16'hFFFF, 16'h00FF, 16'h01FF};

    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    spare_in = 1'b1;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    load_case("short");

    // First transfer right at the release of rst_n
    fork
      begin
        #(RESET_LENGTH) rst_n = 1'b1;
      end
      begin
        #(RESET_LENGTH);
        #0.5;
        outputs_judged = 1'b1;
        reg_read(CHIP_ID, data);
        if (data !== CHIP_ID_VALUE)
          fail($sformatf("first transfer after power-on reset read CHIP_ID 0x%04h", data));
      end
    join
    fe_stop();

    // Reset values. No partition register has been touched yet, so the memory initialization
    // must have ended with nothing but its own work holding the partition's clock.
    reg_expect(CONTROL, 16'h0007, 16'h0000, "CONTROL reset value");
    reg_expect(STATUS, 16'h00FF, 16'h0040, "STATUS reset value with the strap high");
    reg_expect(PAIR_EN, 16'h000F, 16'h0000, "PAIR_EN reset value");
    reg_expect(ADAPT_EN, 16'h000F, 16'h0000, "ADAPT_EN reset value");
    reg_expect(LMS_SHIFT, 16'h001F, 16'd16, "LMS_SHIFT reset value");
    reg_expect(SNR_SHIFT, 16'h000F, 16'd6, "SNR_SHIFT reset value");
    for (int p = 0; p < 4; p++) begin
      reg_expect(PRED0 + 7'(p), 16'hFFFF, 16'h0000, "PRED reset value");
      reg_expect(SNR_NOISE0 + 7'(p), 16'hFFFF, 16'h0000, "SNR_NOISE reset value");
    end
    reg_expect(SLIP_COUNT, 16'hFFFF, 16'h0000, "SLIP_COUNT reset value");
    reg_expect(DSP_STATUS, 16'h0005, 16'h0000, "DSP_STATUS reset value");
    spare_in = 1'b0;
    #100.0;
    reg_expect(STATUS, 16'h0040, 16'h0000, "STATUS.SPARE_IN with the strap low");

    // Addresses outside both register ranges
    reg_write(7'h10, 16'hFFFF);
    reg_write(7'h45, 16'hFFFF);
    reg_expect(7'h10, 16'hFFFF, 16'h0000, "unmapped address 0x10");
    reg_expect(7'h1F, 16'hFFFF, 16'h0000, "unmapped address 0x1F");
    reg_expect(7'h45, 16'hFFFF, 16'h0000, "unmapped address 0x45");
    reg_expect(7'h7F, 16'hFFFF, 16'h0000, "unmapped address 0x7F");

    // Unassigned partition addresses and read-only registers
    reg_write(7'h2E, 16'hFFFF);
    reg_write(7'h36, 16'hFFFF);
    reg_write(7'h3F, 16'hFFFF);
    reg_expect(7'h2E, 16'hFFFF, 16'h0000, "unassigned partition address 0x2E");
    reg_expect(7'h36, 16'hFFFF, 16'h0000, "unassigned partition address 0x36");
    reg_expect(7'h3F, 16'hFFFF, 16'h0000, "unassigned partition address 0x3F");
    reg_write(CHIP_ID, 16'h0000);
    reg_write(BIST_RESULT, 16'h013F);
    reg_write(SNR_NOISE0 + 7'd1, 16'hFFFF);
    reg_write(SLIP_COUNT, 16'hFFFF);
    reg_expect(CHIP_ID, 16'hFFFF, CHIP_ID_VALUE, "CHIP_ID after a write");
    reg_expect(BIST_RESULT, 16'hFFFF, 16'h0000, "BIST_RESULT after a write");
    reg_expect(SNR_NOISE0 + 7'd1, 16'hFFFF, 16'h0000, "SNR_NOISE1 after a write");
    reg_expect(SLIP_COUNT, 16'hFFFF, 16'h0000, "SLIP_COUNT after a write");

    // Every writable register, with two complementary patterns, all pairs idle
    for (int round = 0; round < 2; round++) begin
      for (int r = 0; r < 13; r++) begin
        pattern = (round == 0) ? 16'hA5C3 : 16'h5A3C;
        if (writable[r] == CONTROL)
          pattern = (round == 0) ? 16'h0004 : 16'h0000;

        // the lane field stays below four, the smallest lane count
        if (writable[r] == COEF_SEL)
          pattern = (round == 0) ? 16'h00C2 : 16'h0039;
        reg_write(writable[r], pattern & masks[r]);
        reg_expect(writable[r], masks[r], pattern, $sformatf("read-back of register 0x%02h", writable[r]));
      end
      reg_write(PAIR_EN, 16'h0000);
    end

    // Staging word lane by lane
    for (int l = 0; l < lanes; l++) begin
      staged[l] = 24'($urandom);
      reg_write(COEF_SEL, {8'h00, 2'd2, 3'd5, 3'(l)});
      reg_write(COEF_LO, staged[l][15:0]);
      reg_write(COEF_HI, {8'h00, staged[l][23:16]});
    end
    for (int l = 0; l < lanes; l++) begin
      reg_write(COEF_SEL, {8'h00, 2'd2, 3'd5, 3'(l)});
      reg_expect(COEF_LO, 16'hFFFF, staged[l][15:0], $sformatf("staged lane %0d low", l));
      reg_expect(COEF_HI, 16'h00FF, {8'h00, staged[l][23:16]}, $sformatf("staged lane %0d high", l));
    end

    // Lanes from LANES up read zero and ignore writes; the commit below shows that the present
    // lanes kept their values.
    for (int l = lanes; l < 8; l++) begin
      reg_write(COEF_SEL, {8'h00, 2'd2, 3'd5, 3'(l)});
      reg_write(COEF_LO, 16'hFFFF);
      reg_write(COEF_HI, 16'h00FF);
      reg_expect(COEF_LO, 16'hFFFF, 16'h0000, $sformatf("absent lane %0d low", l));
      reg_expect(COEF_HI, 16'hFFFF, 16'h0000, $sformatf("absent lane %0d high", l));
    end

    // Commit and fetch back with all pairs idle
    reg_write(WINDOW_CMD, 16'h0002);
    for (int l = 0; l < lanes; l++) begin
      reg_write(COEF_SEL, {8'h00, 2'd2, 3'd4, 3'(l)});
      reg_write(COEF_LO, 16'h0000);
      reg_write(COEF_HI, 16'h0000);
    end
    coef_fetch(2, 5);
    for (int l = 0; l < lanes; l++) begin
      logic [23:0] value;
      coef_read_lane(2, 5, l, value);
      if (value !== staged[l])
        fail($sformatf("committed lane %0d reads back 0x%06h, expected 0x%06h", l, value, staged[l]));
    end

    // Writes whose spi_cs_n rises 10 ns after the last rising edge, at eight core_clk phases
    for (int k = 0; k < 8; k++) begin
      @(posedge core_clk);
      #(real'(k) * core_period / 8.0 + 0.1);
      spi_transfer(1'b0, ADAPT_EN, 16'(k + 1), data, 0, 1'b1, 0);
      reg_expect(ADAPT_EN, 16'h000F, 16'(k + 1), $sformatf("tight write at phase %0d", k));
      @(posedge core_clk);
      #(real'(k) * core_period / 8.0 + 0.1);
      spi_transfer(1'b0, CONTROL, 16'(((k % 2) == 0) ? 4 : 0), data, 0, 1'b1, 0);
      reg_expect(CONTROL, 16'h0004, 16'(((k % 2) == 0) ? 4 : 0), $sformatf("tight chip write at phase %0d", k));
    end

    // Cut transfers are ignored and the next one right after is executed
    reg_write(PAIR_EN, 16'h0000);
    spi_transfer(1'b0, PAIR_EN, 16'h0005, data, 23, 1'b0, 0);
    reg_expect(PAIR_EN, 16'h000F, 16'h0000, "PAIR_EN after a cut write");
    spi_transfer(1'b1, CHIP_ID, 16'h0000, data, 9, 1'b0, 0);
    reg_expect(CHIP_ID, 16'hFFFF, CHIP_ID_VALUE, "CHIP_ID after a cut read");
    spi_transfer(1'b0, LMS_SHIFT, 16'h0003, data, 1, 1'b0, 0);
    reg_write(LMS_SHIFT, 16'h0007);
    reg_expect(LMS_SHIFT, 16'h001F, 16'h0007, "write right after a one-clock transfer");

    // First transfer after a soft reset; chip registers survive it. Every
    // CONTROL write sets IRQ_EN from bit 2, so the soft reset keeps it set.
    reg_write(CONTROL, 16'h0004);
    reg_write(CONTROL, 16'h0005);
    poll_status(CONTROL, 0, 1'b0, 5000.0, "soft reset end");
    reg_expect(STATUS, 16'h0080, 16'h0000, "STATUS.INIT_BUSY after a soft reset, no partition access since");
    reg_write(SNR_SHIFT, 16'h0009);
    reg_expect(SNR_SHIFT, 16'h000F, 16'h0009, "first write after a soft reset");
    reg_expect(LMS_SHIFT, 16'h001F, 16'd16, "LMS_SHIFT cleared by the soft reset");
    reg_expect(CONTROL, 16'h0004, 16'h0004, "CONTROL.IRQ_EN across a soft reset");
    reg_write(CONTROL, 16'h0000);

    // rst_n in the middle of a transfer loses it
    fork
      spi_transfer(1'b0, ADAPT_EN, 16'h000A, data, 0, 1'b0, 0);
      begin
        #(SPI_HALF * 2.0 * 12.0);
        fe_start(FE_QUIET, 0.0);
        pad_reset(4.0);
      end
    join
    reg_expect(ADAPT_EN, 16'h000F, 16'h0000, "write cut by rst_n");
    reg_write(ADAPT_EN, 16'h0006);
    reg_expect(ADAPT_EN, 16'h000F, 16'h0006, "write after a transfer cut by rst_n");
    fe_stop();

    // A short stream closes the run, and the delay lines then hold its last samples.
    run_case("short", 0.0, 0);
    collect_case_samples();
    check_delay_lines();
  endtask

  // SPI CUT BY RST_N
  // A read whose first rising edges come while rst_n is low. rst_n rises release_delay after rising
  // edge release_edge, and a nonzero pulse_length drops it that long before, inside the transfer.
  // MOSI is high after the command byte, as many hosts send 0xFF where the data bits are free.
  task automatic spi_read_across_reset(input logic [6:0] address, input int release_edge,
                                       input real release_delay, input real pulse_length);
    logic [7:0] command;
    real        release_time;

    command = {1'b1, address};
    release_time = SPI_HALF + 2.0 * SPI_HALF * real'(release_edge - 1) + release_delay;
    spi_cs_n = 1'b0;
    spi_mosi = command[7];
    fork
      begin
        #(SPI_HALF);
        for (int i = 0; i < 32; i++) begin
          spi_sclk = 1'b1;
          if (i == 31)
            break;
          #(SPI_HALF) spi_sclk = 1'b0;
          spi_mosi = (i < 7) ? command[6 - i] : 1'b1;
          #(SPI_HALF);
        end
        #(SPI_HALF) spi_sclk = 1'b0;
        #10.0 spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
      end
      begin
        if (pulse_length > 0.0) begin
          #(release_time - pulse_length) rst_n = 1'b0;
          #(pulse_length) rst_n = 1'b1;
        end else begin
          #(release_time) rst_n = 1'b1;
        end
      end
    join
    #(core_period * 4.0 + 1.0);
  endtask

  // The first full transfer reads STATUS, whose BIST bits show a BIST started by the cut transfer's
  // tail and whose INIT_BUSY shows a soft reset still running. The strap is high, so a transfer that
  // is not executed cannot pass as the reset value.
  task automatic check_after_cut(input string what);
    logic [15:0] pattern;

    reg_expect(STATUS, 16'h00FF, 16'h0040, {what, ": STATUS in the first full transfer"});
    reg_expect(CHIP_ID, 16'hFFFF, CHIP_ID_VALUE, {what, ": CHIP_ID"});
    reg_expect(CONTROL, 16'h0007, 16'h0000, {what, ": CONTROL"});
    reg_expect(BIST_RESULT, 16'h013F, 16'h0000, {what, ": BIST_RESULT"});
    reg_expect(PAIR_EN, 16'h000F, 16'h0000, {what, ": PAIR_EN"});
    reg_expect(ADAPT_EN, 16'h000F, 16'h0000, {what, ": ADAPT_EN"});
    reg_expect(LMS_SHIFT, 16'h001F, 16'd16, {what, ": LMS_SHIFT"});
    reg_expect(SNR_SHIFT, 16'h000F, 16'd6, {what, ": SNR_SHIFT"});
    for (int p = 0; p < 4; p++) begin
      reg_expect(PRED0 + 7'(p), 16'hFFFF, 16'h0000, $sformatf("%s: PRED%0d", what, p));
      reg_expect(SNR_NOISE0 + 7'(p), 16'hFFFF, 16'h0000, $sformatf("%s: SNR_NOISE%0d", what, p));
    end
    reg_expect(SLIP_COUNT, 16'hFFFF, 16'h0000, {what, ": SLIP_COUNT"});
    reg_expect(DSP_STATUS, 16'h0007, 16'h0000, {what, ": DSP_STATUS"});
    reg_expect(COEF_SEL, 16'h00FF, 16'h0000, {what, ": COEF_SEL"});
    reg_expect(COEF_LO, 16'hFFFF, 16'h0000, {what, ": COEF_LO"});
    reg_expect(COEF_HI, 16'h00FF, 16'h0000, {what, ": COEF_HI"});
    reg_expect(SMP_SEL, 16'h01FF, 16'h0000, {what, ": SMP_SEL"});
    reg_expect(SMP_DATA, 16'hFFFF, 16'h0000, {what, ": SMP_DATA"});
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || irq_n !== 1'b1)
      fail($sformatf("%s: bist_done %b bist_fail %b irq_n %b", what, bist_done, bist_fail, irq_n));

    // next full write
    pattern = 16'($urandom);
    reg_write(PRED0 + 7'd1, pattern);
    reg_expect(PRED0 + 7'd1, 16'hFFFF, pattern, {what, ": write after the reset values"});
  endtask

  // Release points between rising edges 1 and 8, with rst_n held low from before the select and,
  // from edge 3 on, with a pulse of 100 to 200 ns that falls inside the transfer. The first point
  // is the power-on reset itself. The release keeps 6 ns from every SCLK edge.
  task automatic test_spi_cut();
    logic [6:0] addresses [4];
    real        delays [4];
    real        delay;
    real        pulse;
    string      what;

    addresses = '{CHIP_ID, PRED0, CONTROL, LMS_SHIFT};
    delays = '{8.0, 14.0, 26.0, 34.0};
    scan_en = 1'b0;
    test_mode = 1'b0;
    spare_in = 1'b1;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    #(RESET_LENGTH);

    for (int a = 0; a < 4; a++) begin
      for (int k = 1; k < 8; k++) begin
        delay = delays[(k + 2 * a) % 4];
        what = $sformatf("read of 0x%02h, rst_n low from before the select, released %0.0f ns after edge %0d",
                         addresses[a], delay, k);
        if (rst_n) begin
          core_wait(1);
          rst_n = 1'b0;
          #(2.0 * RESET_LENGTH);
        end
        spi_read_across_reset(addresses[a], k, delay, 0.0);
        outputs_judged = 1'b1;
        check_after_cut(what);

        if (k < 3)
          continue;
        delay = delays[(k + 2 * a + 1) % 4];
        pulse = RESET_LENGTH + 25.0 * real'(k - 3);
        what = $sformatf("read of 0x%02h, rst_n pulse of %0.0f ns released %0.0f ns after edge %0d",
                         addresses[a], pulse, delay, k);
        spi_read_across_reset(addresses[a], k, delay, pulse);
        check_after_cut(what);
      end
    end
  endtask

  // COEFFICIENT RACE
  // Zero samples make every LMS increment exactly zero whatever the error, so a write-back only
  // rewrites the value that its slot read. LMS_SHIFT at its largest alone would still add -1 for
  // negative products, because the shift rounds down.
  task automatic test_coef_race();
    logic [23:0] staged [8];
    logic [23:0] value;
    int          pair;
    int          lane;

    start_run(1'b0);
    load_case("short");
    reg_write(LMS_SHIFT, 16'd31);
    reg_write(ADAPT_EN, 16'h000F);
    reg_write(PAIR_EN, 16'h000F);
    fe_random_samples = 1'b0;
    fe_start(FE_FRAMES, 0.0);
    #2000.0;

    for (int l = 0; l < lanes; l++) begin
      staged[l] = 24'($urandom);
      reg_write(COEF_SEL, {8'h00, 2'd0, 3'd0, 3'(l)});
      reg_write(COEF_LO, staged[l][15:0]);
      reg_write(COEF_HI, {8'h00, staged[l][23:16]});
    end

    for (int round = 0; round < 8; round++) begin
      pair = round % 4;
      lane = round % lanes;
      staged[lane] = 24'($urandom);
      reg_write(COEF_SEL, {8'h00, 2'(pair), 3'd0, 3'(lane)});
      reg_write(COEF_LO, staged[lane][15:0]);
      reg_write(COEF_HI, {8'h00, staged[lane][23:16]});
      for (int t = 0; t < 8; t++) begin
        reg_write(COEF_SEL, {8'h00, 2'(pair), 3'(t), 3'(lane)});
        #(real'($urandom_range(0, 60)));
        reg_write(WINDOW_CMD, 16'h0002);
      end
      for (int t = 0; t < 8; t++) begin
        reg_write(COEF_SEL, {8'h00, 2'(pair), 3'(t), 3'(lane)});
        reg_write(WINDOW_CMD, 16'h0001);
        poll_status(DSP_STATUS, WINDOW_BUSY, 1'b0, 5000.0, "fetch in traffic");
        reg_read(COEF_LO, value[15:0]);
        begin
          logic [15:0] high;
          reg_read(COEF_HI, high);
          value[23:16] = high[7:0];
        end
        if (value !== staged[lane])
          fail($sformatf("pair %0d tap %0d lane %0d holds 0x%06h after a commit of 0x%06h", pair, t, lane,
                         value, staged[lane]));
      end
    end

    // Every lane of one pair
    for (int t = 0; t < 8; t++) begin
      coef_fetch(3, t);
      for (int l = 0; l < lanes; l++) begin
        coef_read_lane(3, t, l, value);
        if (value !== staged[l])
          fail($sformatf("pair 3 tap %0d lane %0d holds 0x%06h, staged 0x%06h", t, l, value, staged[l]));
      end
    end
    fe_stop();
    reg_expect(STATUS, 16'h0001, 16'h0000, "FIFO_OVERFLOW during the commits");

    held_window();
  endtask

  // A front end 12% fast keeps a backlog in which every slot ends at cycle 11 without its window,
  // so a fetch waits until the backlog drains at the nominal rate. It overflows the FIFO only
  // after about 37 us.
  task automatic held_window();
    logic [15:0] data;
    logic [15:0] staged;

    staged = 16'($urandom) | 16'h8001;
    reg_write(COEF_SEL, {8'h00, 2'd1, 3'd2, 3'd0});
    fe_start(FE_FRAMES, 120000.0);
    #2000.0;

    reg_write(WINDOW_CMD, 16'h0001);
    reg_expect(DSP_STATUS, 16'h0004, 16'h0004, "WINDOW_BUSY of a fetch in a backlog");
    reg_write(COEF_LO, staged);
    reg_read(CHIP_ID, data);
    expect_word(CHIP_ID, data, 16'h0000, "chip register read queued behind the held write");
    reg_read(DSP_STATUS, data);
    expect_word(DSP_STATUS, data, 16'h0000, "partition register read queued behind the held write");

    // Polling would fill the queue, so the backlog gets a fixed time to drain.
    fe_period = FE_NOMINAL;
    #10000.0;
    reg_expect(CHIP_ID, 16'hFFFF, CHIP_ID_VALUE, "first read after the backlog");
    reg_expect(DSP_STATUS, 16'h0004, 16'h0000, "WINDOW_BUSY after the backlog");
    reg_expect(COEF_LO, 16'hFFFF, staged, "staging lane written behind the fetch");
    fe_stop();
    reg_expect(STATUS, 16'h0001, 16'h0000, "FIFO_OVERFLOW after the backlog");
  endtask

  // PAIRS
  task automatic test_pairs02();
    start_run(1'b0);
    run_case("pairs02", 0.0, 2);
    pad_reset_quiet(5.0);
    run_case("single", 0.0, 2);
  endtask

  // DISABLE
  task automatic test_disable();
    start_run(1'b0);
    load_case("workload");
    run_setup();
    monitor_arm(1'b1);
    fe_play_case(0.0);

    // pair 1 in its fourth burst, pair 3 in its seventh
    reg_write_on_byte(PAIR_EN, {12'h000, case_pairs & 4'b1101}, 1, 30, 0.0);
    expected_count[1] = 40;
    reg_write_on_byte(PAIR_EN, {12'h000, case_pairs & 4'b0101}, 3, 60, 30.0);
    expected_count[3] = 70;
    wait (fe_done);
    wait_for_bytes(40000.0);
    for (int p = 1; p < 4; p += 2)
      if (received_count[p] != expected_count[p])
        fail($sformatf("pair %0d sent %0d bytes, expected %0d up to the end of the burst it was disabled in", p,
                       received_count[p], expected_count[p]));
    reg_expect(STATUS, 16'h0001, 16'h0000, "FIFO_OVERFLOW after the disables");

    disable_all_in_traceback();
  endtask

  // Every pair disabled at eight points of a traceback period, with frames still arriving. A
  // traceback requested before the write, and its burst, must finish on the partition's own
  // clock, so register accesses afterwards release no further byte.
  task automatic disable_all_in_traceback();
    int      settled [4];
    realtime first_burst;

    reg_write(PAIR_EN, 16'h0000);
    monitor_arm(1'b0);
    fe_random_samples = 1'b1;
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 4; p++)
        log_count[p] = 0;
      reg_write(PAIR_EN, 16'h000F);
      fe_start(FE_FRAMES, 0.0);
      wait (log_count[0] > 0);
      first_burst = log_time[0][0];
      #(first_burst + 16.0 * 390.625 * real'(k) / 8.0 + 2000.0 - $realtime);
      reg_write(PAIR_EN, 16'h0000);
      #5000.0;

      for (int p = 0; p < 4; p++) begin
        settled[p] = log_count[p];
        if (settled[p] % 10 != 0)
          fail($sformatf("disable %0d: pair %0d stopped after %0d bytes, not a whole burst", k, p, settled[p]));
      end
      for (int i = 0; i < 12; i++) begin
        logic [15:0] data;
        reg_read(ADAPT_EN, data);
      end
      #3000.0;
      for (int p = 0; p < 4; p++)
        if (log_count[p] != settled[p])
          fail($sformatf("disable %0d: pair %0d sent %0d more bytes after later register accesses", k, p,
                         log_count[p] - settled[p]));
      fe_stop();
    end
  endtask

  // WATCHDOG
  initial begin
    real limit;
    if (!$value$plusargs("watchdog_ns=%f", limit))
      limit = 6.0e6;
    #(limit);
    fail($sformatf("watchdog: run not finished after %0.0f ns", limit));
    finish_run();
  end

  // RUNS
  initial begin
    // Power-on: rst_n and the SPI transfer reset start high, so that their
    // fall is an edge. An asynchronous clear acts only on an edge, and from
    // a random start a reset that begins low would leave state unset.
    rst_n = 1'b1;
    test_mode = 1'b1;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    #0.001;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    spare_in = 1'b0;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, core_clk period %0.3f ns", test_name, core_period);

    case (test_name)
      "workload":  test_workload();
      "bist_pads": test_bist_pads();
      "bist_spi":  test_bist_spi();
      "resets":    begin test_resets(); test_spi_cut(); end
      "ppm_fast":  test_ppm(200.0);
      "ppm_slow":  test_ppm(-200.0);
      "overflow":  test_overflow();
      "softreset": test_softreset();
      "spi":       test_spi();
      "coef_race": test_coef_race();
      "pairs02":   test_pairs02();
      "disable":   test_disable();
      default:     fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
