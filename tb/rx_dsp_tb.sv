`timescale 1ns / 1ps

module rx_dsp_tb;

  // REGISTER MAP
  localparam logic [6:0] PAIR_EN    = 7'h20;
  localparam logic [6:0] DSP_STATUS = 7'h2D;
  localparam logic [6:0] COEF_SEL   = 7'h30;
  localparam logic [6:0] COEF_LO    = 7'h31;
  localparam logic [6:0] COEF_HI    = 7'h32;
  localparam logic [6:0] WINDOW_CMD = 7'h33;

  // DSP_STATUS bits
  localparam int INIT_BUSY   = 1;
  localparam int WINDOW_BUSY = 2;

  // STIMULUS AND RUN LENGTH
  // Each pair's even sample is a coded level with noise, and a gain of one on lane 0 tap 1 puts it
  // on the FFE output one symbol later. With at most 100 of noise, against 256 between levels, the
  // sent level keeps the smallest branch metric after the metric's three dropped bits, so the
  // decoder must return the sent payload.
  localparam int          FRAME_CYCLES = 52;
  localparam int          FRAMES       = 66;
  localparam int          UNIT_TAP     = 1;
  localparam logic [23:0] UNIT_GAIN    = 24'h40_0000;
  localparam int          NOISE        = 100;
  localparam int          ENABLE_CYCLE = 780;
  localparam int          FEED_START   = 800;
  localparam int          RUN_CYCLES   = FEED_START + FRAMES * FRAME_CYCLES + 400;
  localparam int          SYMBOLS      = 16;
  localparam int          SLOT_CYCLES  = 13;
  localparam int          MAX_BURSTS   = 48;
  localparam int          ACK_LIMIT    = 2000;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_first = 1'b0;
  logic [1:0]  smp_pair = '0;
  logic [13:0] smp_data = '0;
  logic        dec_valid;
  logic [1:0]  dec_pair;
  logic [4:0]  dec_bits;
  logic        dsp_busy;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [6:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic        reg_ack;
  logic        reg_irq;
  logic        bist_busy;
  logic        bist_done;
  logic [5:0]  bist_fail;
  logic [7:0]  scan_out;

  rx_dsp dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .bist_start (1'b0),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // VERDICT
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    $display("MISMATCH: %s", message);
    if (failures == 0)
      first_failure = message;
    failures++;
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s; %0d mismatches", first_failure, failures);
    $finish;
    forever @(posedge clk);
  endtask

  // CLOCK
  real core_period = 7.512;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.512;
    forever #(core_period / 2.0) clk = ~clk;
  end

  // Cycles since the partition's reset was released, as read at a rising edge.
  int run_cycle = 0;

  always @(posedge clk)
    run_cycle <= rst_n ? run_cycle + 1 : 0;

  // STIMULUS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  logic [4:0]  payload     [4][FRAMES];
  logic [13:0] even_sample [4][FRAMES];
  logic [13:0] odd_sample  [4][FRAMES];

  task automatic make_stimulus();
    logic [2:0] state;
    logic       u;
    logic       c1;
    logic       c0;
    int         index;
    int         level;

    for (int p = 0; p < 4; p++) begin
      state = '0;
      for (int f = 0; f < FRAMES; f++) begin
        payload[p][f] = 5'(next_random());
        u = payload[p][f][0];
        c1 = u ^ state[0] ^ state[2];
        c0 = u ^ state[0] ^ state[1] ^ state[2];
        index = 4 * int'(payload[p][f][4:1]) + 2 * int'(c1) + int'(c1 ^ c0);
        level = (2 * index - 63) * 128;
        even_sample[p][f] = 14'(level + int'(next_random() % (2 * NOISE + 1)) - NOISE);
        odd_sample[p][f] = 14'(next_random());
        state = {state[1:0], u};
      end
    end
  endtask

  // SAMPLE FEED
  // As the chip top's FIFO read side: words arrive at the line rate, eight in a 52-cycle frame in
  // the order pair 0 even, pair 0 odd, ..., pair 3 odd, and one leaves a cycle while the registered
  // copy of smp_ready is high.
  logic [16:0] word_queue [$];
  logic        ready_copy;
  bit          feed_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
      smp_valid <= 1'b0;
      word_queue.delete();
    end else begin
      int offset;
      offset = run_cycle - FEED_START;
      if (feed_on && offset >= 0 && offset < FRAMES * FRAME_CYCLES) begin
        for (int w = 0; w < 8; w++) begin
          if (offset % FRAME_CYCLES == w * 13 / 2) begin
            int f;
            int p;
            f = offset / FRAME_CYCLES;
            p = w / 2;
            word_queue.push_back({w == 0, 2'(p), w % 2 == 0 ? even_sample[p][f] : odd_sample[p][f]});
          end
        end
      end

      ready_copy <= smp_ready;
      smp_valid <= 1'b0;
      if (ready_copy && word_queue.size() != 0) begin
        {smp_first, smp_pair, smp_data} <= word_queue.pop_front();
        smp_valid <= 1'b1;
      end
    end
  end

  // REGISTER MASTER
  // As the chip top: the request comes from a register, reg_ack is seen through a register, and a
  // command starts once reg_req and that copy are both low, so queued writes run eight cycles apart.
  // A command may also wait for a cycle of the run and for idle cycles after the one before it.
  logic        ack_copy;
  logic [15:0] rdata_copy;
  bit          command_write [$];
  logic [6:0]  command_address [$];
  logic [15:0] command_data [$];
  int          command_cycle [$];
  int          command_delay [$];
  int          idle_cycles;
  int          commands_done = 0;
  int          issue_cycles [$];
  int          ack_cycles [$];
  logic [15:0] ack_data;
  int          ack_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_copy <= 1'b0;
      rdata_copy <= '0;
      reg_req <= 1'b0;
      reg_we <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      idle_cycles <= 0;
      ack_wait <= 0;
      issue_cycles.delete();
      ack_cycles.delete();
    end else begin
      ack_copy <= reg_ack;
      rdata_copy <= reg_rdata;
      ack_wait <= reg_req ? ack_wait + 1 : 0;
      if (ack_wait > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for the access to 0x%02h after %0d cycles", reg_addr, ACK_LIMIT));
        finish_run();
      end

      if (reg_req && ack_copy) begin
        reg_req <= 1'b0;
        ack_cycles.push_back(run_cycle);
        ack_data <= rdata_copy;
        commands_done <= commands_done + 1;
      end else if (!reg_req && !ack_copy && command_write.size() != 0 && run_cycle >= command_cycle[0]
                   && idle_cycles >= command_delay[0]) begin
        reg_req <= 1'b1;
        issue_cycles.push_back(run_cycle);
        reg_we <= command_write.pop_front();
        reg_addr <= command_address.pop_front();
        reg_wdata <= command_data.pop_front();
        void'(command_cycle.pop_front());
        void'(command_delay.pop_front());
      end

      idle_cycles <= (reg_req || ack_copy) ? 0 : idle_cycles + 1;
    end
  end

  task automatic queue_command(input bit write, input logic [6:0] address, input logic [15:0] data,
                               input int cycle, input int delay);
    command_write.push_back(write);
    command_address.push_back(address);
    command_data.push_back(data);
    command_cycle.push_back(cycle);
    command_delay.push_back(delay);
  endtask

  task automatic reg_access(input bit write, input logic [6:0] address, input logic [15:0] data,
                            output logic [15:0] read_data);
    int count;
    count = commands_done + command_write.size() + 1;
    queue_command(write, address, data, 0, 0);
    wait (commands_done == count);
    read_data = ack_data;
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    reg_access(1'b0, address, 16'h0000, data);
  endtask

  task automatic wait_window(input string what);
    logic [15:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(DSP_STATUS, status);
      if (!status[INIT_BUSY] && !status[WINDOW_BUSY])
        return;
    end
    fail($sformatf("%s: DSP_STATUS still 0x%04h", what, status));
  endtask

  // DECODED BURSTS
  // A burst is up to 16 symbols of one pair on consecutive cycles. Between bursts dec_pair and
  // dec_bits must hold the last symbol, and they are zero after the reset until the first burst.
  int         burst_count;
  int         burst_pair   [MAX_BURSTS];
  int         burst_start  [MAX_BURSTS];
  int         burst_length [MAX_BURSTS];
  logic [4:0] burst_bits   [MAX_BURSTS][SYMBOLS];
  bit         burst_open;
  logic [6:0] last_symbol;

  always @(posedge clk) begin
    if (!rst_n) begin
      burst_count = 0;
      burst_open = 1'b0;
      last_symbol = '0;
    end else if (dec_valid === 1'b1) begin
      if (!burst_open || burst_length[burst_count - 1] == SYMBOLS || burst_pair[burst_count - 1] != int'(dec_pair)) begin
        if (burst_count == MAX_BURSTS) begin
          fail($sformatf("more than %0d bursts in one run", MAX_BURSTS));
          finish_run();
        end
        burst_pair[burst_count] = int'(dec_pair);
        burst_start[burst_count] = run_cycle;
        burst_length[burst_count] = 0;
        burst_count++;
        burst_open = 1'b1;
      end
      burst_bits[burst_count - 1][burst_length[burst_count - 1]] = dec_bits;
      burst_length[burst_count - 1]++;
      last_symbol = {dec_pair, dec_bits};
    end else begin
      if (dec_valid !== 1'b0)
        fail($sformatf("dec_valid is %b at cycle %0d", dec_valid, run_cycle));
      else if ({dec_pair, dec_bits} !== last_symbol)
        fail($sformatf("between bursts at cycle %0d dec_pair %b dec_bits %b, last symbol sent %b", run_cycle,
                       dec_pair, dec_bits, last_symbol));
      burst_open = 1'b0;
    end
  end

  // ONE RUN
  // Reset, a gain of one on each pair, every pair enabled and the frames fed. A toggle writes
  // PAIR_EN without the pair's bit at the given cycle and then PAIR_EN = 15, gap cycles after the
  // first write's handshake has ended.
  int toggle_disable_ack;
  int toggle_enable_ack;

  task automatic load_unit_gains(input bit verify);
    logic [15:0] low;
    logic [15:0] high;

    for (int l = 0; l < 8; l++) begin
      reg_write(COEF_SEL, {8'h00, 2'd0, 3'(UNIT_TAP), 3'(l)});
      reg_write(COEF_LO, l == 0 ? UNIT_GAIN[15:0] : 16'h0000);
      reg_write(COEF_HI, l == 0 ? {8'h00, UNIT_GAIN[23:16]} : 16'h0000);
    end
    for (int p = 0; p < 4; p++) begin
      reg_write(COEF_SEL, {8'h00, 2'(p), 3'(UNIT_TAP), 3'd0});
      reg_write(WINDOW_CMD, 16'h0002);
    end
    wait_window("coefficient commits");

    if (verify) begin
      for (int p = 0; p < 4; p++) begin
        reg_write(COEF_SEL, {8'h00, 2'(p), 3'(UNIT_TAP), 3'd0});
        reg_write(WINDOW_CMD, 16'h0001);
        wait_window("coefficient fetch");
        reg_read(COEF_LO, low);
        reg_read(COEF_HI, high);
        if ({high[7:0], low} !== UNIT_GAIN)
          fail($sformatf("pair %0d tap %0d lane 0 reads 0x%02h%04h after its commit", p, UNIT_TAP, high[7:0], low));
      end
    end
  endtask

  task automatic run(input int toggle_pair, input int toggle_cycle, input int gap, input bit verify);
    @(posedge clk);
    rst_n <= 1'b0;
    feed_on = 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    feed_on = 1'b1;

    load_unit_gains(verify);
    if (run_cycle >= ENABLE_CYCLE) begin
      fail($sformatf("the coefficient loads end at cycle %0d, after cycle %0d of PAIR_EN = 15", run_cycle,
                     ENABLE_CYCLE));
      finish_run();
    end
    queue_command(1'b1, PAIR_EN, 16'h000F, ENABLE_CYCLE, 0);
    if (toggle_pair >= 0) begin
      queue_command(1'b1, PAIR_EN, 16'(4'hF & ~(4'b0001 << toggle_pair)), toggle_cycle, 0);
      queue_command(1'b1, PAIR_EN, 16'h000F, 0, gap);
    end

    wait (run_cycle >= RUN_CYCLES);
    if (command_write.size() != 0) begin
      fail("register writes still queued at the end of a run");
      finish_run();
    end
    if (toggle_pair >= 0) begin
      toggle_disable_ack = ack_cycles[ack_cycles.size() - 2];
      toggle_enable_ack = ack_cycles[ack_cycles.size() - 1];
      if (issue_cycles[issue_cycles.size() - 2] != toggle_cycle)
        fail($sformatf("the toggle's first write started at cycle %0d, not at %0d", issue_cycles[issue_cycles.size() - 2],
                       toggle_cycle));
    end
    for (int b = 0; b < burst_count; b++)
      if (burst_length[b] != SYMBOLS)
        fail($sformatf("burst %0d of pair %0d at cycle %0d has %0d symbols", b, burst_pair[b], burst_start[b],
                       burst_length[b]));
  endtask

  // REFERENCE
  // Each pair sends its bursts of steps 47 and 63, in pair order. The toggles aim at one of them,
  // the target: burst 0 (step 47) or burst 1 (step 63).
  localparam int PAIR_BURSTS = 2;

  int         reference_count;
  int         reference_pair  [MAX_BURSTS];
  int         reference_start [MAX_BURSTS];
  logic [4:0] reference_bits  [MAX_BURSTS][SYMBOLS];
  int         pair_bursts     [4];
  int         pair_burst      [4][PAIR_BURSTS];
  int         target = 0;

  function automatic int target_start(input int pair);
    return reference_start[pair_burst[pair][target]];
  endfunction

  task automatic keep_reference();
    int p;
    reference_count = burst_count;
    for (int k = 0; k < 4; k++)
      pair_bursts[k] = 0;
    for (int b = 0; b < burst_count; b++) begin
      reference_pair[b] = burst_pair[b];
      reference_start[b] = burst_start[b];
      reference_bits[b] = burst_bits[b];
      p = burst_pair[b];
      if (pair_bursts[p] < PAIR_BURSTS)
        pair_burst[p][pair_bursts[p]] = b;
      pair_bursts[p]++;
    end
  endtask

  // Step 0 took the empty delay line, so step k carries the payload of frame k - 1.
  task automatic check_reference();
    int step;
    int wrong;

    for (int p = 0; p < 4; p++) begin
      if (pair_bursts[p] != PAIR_BURSTS) begin
        fail($sformatf("reference: pair %0d sent %0d bursts, expected %0d", p, pair_bursts[p], PAIR_BURSTS));
        finish_run();
      end
    end
    for (int k = 0; k < PAIR_BURSTS; k++)
      for (int p = 1; p < 4; p++)
        if (pair_burst[p][k] != pair_burst[p - 1][k] + 1)
          fail($sformatf("reference: burst %0d of pair %0d does not follow that of pair %0d", k, p, p - 1));

    wrong = 0;
    for (int p = 0; p < 4; p++) begin
      step = 0;
      for (int k = 0; k < PAIR_BURSTS; k++) begin
        for (int s = 0; s < SYMBOLS; s++) begin
          if (step > 0 && reference_bits[pair_burst[p][k]][s] !== payload[p][step - 1]) begin
            if (wrong < 8)
              fail($sformatf("reference: pair %0d step %0d decoded as 0x%02h, sent 0x%02h", p, step,
                             reference_bits[pair_burst[p][k]][s], payload[p][step - 1]));
            wrong++;
          end
          step++;
        end
      end
    end
    if (wrong > 0)
      fail($sformatf("reference: %0d decoded symbols differ from the sent payload", wrong));

    $display("reference: burst %0d (step %0d) of pairs 0 to 3 starts at cycles %0d %0d %0d %0d", target, 47 + 16 * target,
             target_start(0), target_start(1), target_start(2), target_start(3));
  endtask

  // The same run again must give the same bursts at the same cycles, so that a toggle run differs
  // from the reference only by its toggle.
  task automatic check_repeat();
    bit same;
    same = burst_count == reference_count;
    for (int b = 0; same && b < burst_count; b++)
      same = burst_pair[b] == reference_pair[b] && burst_start[b] == reference_start[b]
          && burst_bits[b] == reference_bits[b];
    if (!same)
      fail("a second run without a toggle differs from the reference");
  endtask

  // JUDGING A TOGGLE
  // Once the pair has requested its target traceback, the burst is owed: the pair's bursts up to
  // the target must come exactly as in the reference, and no other burst of the pair follows
  // within the run, since the pair starts again. A toggle that may come before the request may
  // drop the target burst, but never change a burst. Every other pair must send its reference
  // bursts unchanged.
  localparam int BEFORE_REQUEST = 0;
  localparam int WAITING        = 1;
  localparam int RUNNING        = 2;
  localparam int IN_BURST       = 3;
  localparam int AFTER          = 4;
  localparam string PHASE_NAME [5] = '{"maybe before request", "request waiting", "traceback running", "burst running",
                                       "after burst"};

  int toggles = 0;
  int compared = 0;
  int wrong_toggles = 0;
  int lost = 0;
  int dropped = 0;
  int changed = 0;
  int extra = 0;
  int others_changed = 0;
  int phase_toggles [5];
  int phase_wrong   [5];

  // At the line rate the pairs' slots of a frame start 13 cycles apart, so pair P requests its
  // traceback 13P cycles after pair 0, and pair 0's traceback makes its 48 reads after its request
  // and before its burst starts.
  localparam int TRACEBACK_READS = 48;

  function automatic int latest_request(input int pair);
    return target_start(0) - TRACEBACK_READS + SLOT_CYCLES * pair;
  endfunction

  // The partition performs a write in the cycle before the top sees its reg_ack. The pair is cleared
  // by the re-enable, and its traceback starts about as the burst before it in the reference
  // starts, since tracebacks run one at a time and the two bursts are less than a traceback and a
  // burst apart.
  function automatic int toggle_phase(input int pair, input int disable_ack, input int enable_ack);
    int own;
    int preceding;
    own = target_start(pair);
    preceding = pair_burst[pair][target] > 0 ? reference_start[pair_burst[pair][target] - 1] : -1;
    if (disable_ack - 1 <= latest_request(pair))
      return BEFORE_REQUEST;
    if (enable_ack >= own + SYMBOLS)
      return AFTER;
    if (enable_ack >= own)
      return IN_BURST;
    if (preceding >= 0 && own - preceding < TRACEBACK_READS + SYMBOLS && enable_ack < preceding)
      return WAITING;
    return RUNNING;
  endfunction

  function automatic string add_verdict(input string verdict, input string more);
    return verdict == "" ? more : {verdict, "; ", more};
  endfunction

  task automatic judge_toggle(input int pair, input int offset);
    int    seen;
    int    phase;
    int    reference_index;
    int    differing;
    int    first_differing;
    string where;
    string verdict;

    phase = toggle_phase(pair, toggle_disable_ack, toggle_enable_ack);
    where = $sformatf("pair %0d toggled at %0d cycles from its burst %0d (writes acknowledged at %0d and %0d, %s)",
                      pair, offset, target, toggle_disable_ack - target_start(pair),
                      toggle_enable_ack - target_start(pair), PHASE_NAME[phase]);
    verdict = "";

    // Toggled pair
    seen = 0;
    for (int b = 0; b < burst_count; b++) begin
      if (burst_pair[b] != pair)
        continue;
      if (seen <= target) begin
        compared++;
        reference_index = pair_burst[pair][seen];
        differing = 0;
        first_differing = -1;
        for (int s = 0; s < SYMBOLS; s++) begin
          if (burst_bits[b][s] !== reference_bits[reference_index][s]) begin
            differing++;
            if (first_differing < 0)
              first_differing = s;
          end
        end
        if (burst_length[b] != SYMBOLS || differing != 0) begin
          changed++;
          verdict = add_verdict(verdict, $sformatf("burst %0d changed, %0d of %0d symbols received, %0d differ from symbol %0d on",
                                                   seen, burst_length[b], SYMBOLS, differing, first_differing));
        end
      end else begin
        extra++;
        verdict = add_verdict(verdict, $sformatf("another burst at cycle %0d", burst_start[b]));
      end
      seen++;
    end
    if (seen == target && phase == BEFORE_REQUEST) begin
      dropped++;
    end else if (seen <= target) begin
      lost++;
      verdict = add_verdict(verdict, $sformatf("%0d of its %0d bursts up to the target lost", target + 1 - seen,
                                               target + 1));
    end

    // Other pairs
    for (int p = 0; p < 4; p++) begin
      int index;
      if (p == pair)
        continue;
      reference_index = 0;
      index = 0;
      while (reference_index < reference_count || index < burst_count) begin
        while (reference_index < reference_count && reference_pair[reference_index] != p)
          reference_index++;
        while (index < burst_count && burst_pair[index] != p)
          index++;
        if (reference_index == reference_count && index == burst_count)
          break;
        if (reference_index == reference_count || index == burst_count
            || burst_length[index] != SYMBOLS || burst_bits[index] != reference_bits[reference_index]) begin
          others_changed++;
          verdict = add_verdict(verdict, $sformatf("pair %0d's bursts differ from the reference", p));
          break;
        end
        compared++;
        reference_index++;
        index++;
      end
    end

    toggles++;
    phase_toggles[phase]++;
    if (verdict != "") begin
      wrong_toggles++;
      phase_wrong[phase]++;
      fail({where, ": ", verdict});
    end
  endtask

  // SWEEP
  initial begin
    int sweep_from;
    int sweep_to;
    int sweep_step;
    int gap;

    rst_n = 1'b1;
    #0.001;
    rst_n = 1'b0;

    if (!$value$plusargs("sweep_from=%d", sweep_from))
      sweep_from = -110;
    if (!$value$plusargs("sweep_to=%d", sweep_to))
      sweep_to = 14;
    if (!$value$plusargs("sweep_step=%d", sweep_step))
      sweep_step = 2;
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    if (!$value$plusargs("burst=%d", target))
      target = 0;
    if (target < 0 || target >= PAIR_BURSTS) begin
      fail($sformatf("burst %0d: the run holds bursts 0 to %0d of each pair", target, PAIR_BURSTS - 1));
      finish_run();
    end
    if (sweep_step < 1 || gap < 0) begin
      fail($sformatf("sweep step %0d and gap %0d: the step must be positive and the gap not negative", sweep_step, gap));
      finish_run();
    end
    for (int k = 0; k < 5; k++) begin
      phase_toggles[k] = 0;
      phase_wrong[k] = 0;
    end

    make_stimulus();
    run(-1, 0, 0, 1'b1);
    keep_reference();
    check_reference();
    run(-1, 0, 0, 1'b0);
    check_repeat();
    if (failures != 0)
      finish_run();

    for (int p = 0; p < 4; p++)
      for (int offset = sweep_from; offset <= sweep_to; offset += sweep_step) begin
        run(p, target_start(p) + offset, gap, 1'b0);
        judge_toggle(p, offset);
      end

    $display("toggles %0d, %0d cycles apart, offsets %0d to %0d in steps of %0d from each pair's burst %0d (step %0d)",
             toggles, gap, sweep_from, sweep_to, sweep_step, target, 47 + 16 * target);
    $display("bursts compared %0d, wrong toggles %0d: lost %0d, changed %0d, extra %0d, other pairs changed %0d",
             compared, wrong_toggles, lost, changed, extra, others_changed);
    for (int k = 0; k < 5; k++)
      $display("  %-20s %3d toggles, %3d wrong", PHASE_NAME[k], phase_toggles[k], phase_wrong[k]);
    $display("  bursts dropped by a toggle that may come before the request: %0d", dropped);
    if (toggles == 0)
      fail("no toggle ran");
    finish_run();
  end

endmodule
