// Chip testbench with probes inside the RTL: clock gating, gate test enables and the trellis step.
module mahlab_rx_probes;

  mahlab_rx_tb bench ();

  // RUN OPTIONS
  // probe_fault forces one fault so that each probe is seen to fail: access, busy or test_enable.
  string probe_fault = "";
  int    step_limit = 8;

  initial begin
    void'($value$plusargs("probe_fault=%s", probe_fault));
    void'($value$plusargs("step_limit=%d", step_limit));
    wait (bench.outputs_judged);
    case (probe_fault)
      "":            ;
      "access":      force bench.dut.u_rx_dsp.u_smp_lo.u_macro.A_REN = 1'b1;
      "busy":        force bench.dut.u_rx_dsp.dsp_busy = 1'b1;
      "test_enable": force bench.dut.u_rx_dsp.u_gate_snr.u_cell.SCE = 1'b1;
      default:       bench.fail($sformatf("unknown probe fault %s", probe_fault));
    endcase
  end

  // PARTITION CLOCK
  // The partition's clock stops when idle. Once the top has no reason of its own to run it (no
  // pair enabled, no soft reset, FIFO empty, no sample word, reg_ and bist_ handshakes idle), the
  // work in flight must end within IDLE_LIMIT cycles: four tracebacks with their bursts, or the
  // memory initialization, take well under it. A partition edge is seen one core cycle late,
  // against the state that let the gate open for it.
  localparam int IDLE_LIMIT = 600;

  int unsigned dsp_edges = 0;
  int unsigned edges_seen = 0;
  int unsigned quiet_cycles = 0;
  bit          quiet_reported = 1'b0;

  always @(posedge bench.dut.u_rx_dsp.clk)
    dsp_edges <= dsp_edges + 1;

  always @(posedge bench.core_clk) begin
    edges_seen <= dsp_edges;
    if (bench.rst_n !== 1'b1 || bench.test_mode !== 1'b0 || bench.dut.any_pair_enabled !== 1'b0
        || bench.dut.soft_reset !== 1'b0 || bench.dut.fifo_not_empty !== 1'b0
        || bench.dut.smp_valid !== 1'b0 || bench.dut.handshake_busy !== 1'b0)
      quiet_cycles <= 0;
    else
      quiet_cycles <= quiet_cycles + 1;

    if (bench.outputs_judged && quiet_cycles > IDLE_LIMIT && dsp_edges != edges_seen && !quiet_reported) begin
      quiet_reported = 1'b1;
      bench.fail($sformatf("partition clock still running %0d cycles after the top went idle", quiet_cycles));
    end
  end

  // GATE TEST ENABLES
  // Every clock gate's test enable is test_mode. The bench may move test_mode on a rising edge, so
  // the pins are compared on the falling one.
  always @(negedge bench.core_clk) begin
    if (bench.outputs_judged && bench.rst_n === 1'b1) begin
      if (bench.dut.u_dsp_clock_gate.u_cell.SCE !== bench.test_mode)
        bench.fail("test enable of the partition's root gate differs from test_mode");
      if (bench.dut.u_rx_dsp.u_gate_ffe.u_cell.SCE !== bench.test_mode)
        bench.fail("test enable of the FFE gate differs from test_mode");
      if (bench.dut.u_rx_dsp.u_gate_dec.u_cell.SCE !== bench.test_mode)
        bench.fail("test enable of the decoder gate differs from test_mode");
      if (bench.dut.u_rx_dsp.u_gate_snr.u_cell.SCE !== bench.test_mode)
        bench.fail("test enable of the SNR gate differs from test_mode");
      if (bench.dut.u_rx_dsp.u_gate_regs.u_cell.SCE !== bench.test_mode)
        bench.fail("test enable of the register gate differs from test_mode");
      if (bench.dut.u_rx_dsp.u_gate_bist.u_cell.SCE !== bench.test_mode)
        bench.fail("test enable of the BIST gate differs from test_mode");
    end
  end

  // TRELLIS STEP
  // Partition clock edges from the one that puts a pair's sample on the FFE output to the one that
  // writes that step's path metrics. The decoder takes y one edge after the FFE registers it, and
  // its stage 6 (ACS_STAGE - 1) is valid in the cycle before the path metrics are written.
  int unsigned sample_edge [4];
  bit          step_open [4] = '{default: 1'b0};
  int          step_figure = -1;

  always @(posedge bench.dut.u_rx_dsp.clk) begin
    if (bench.dut.u_rx_dsp.rst_n === 1'b1) begin
      if (bench.dut.u_rx_dsp.y_valid === 1'b1) begin
        sample_edge[bench.dut.u_rx_dsp.y_pair] <= dsp_edges - 1;
        step_open[bench.dut.u_rx_dsp.y_pair] <= 1'b1;
      end
      if (bench.dut.u_rx_dsp.u_tcm_dec.stage_live[6] === 1'b1
          && step_open[bench.dut.u_rx_dsp.u_tcm_dec.acs_pair]) begin
        int unsigned cycles;
        cycles = dsp_edges - sample_edge[bench.dut.u_rx_dsp.u_tcm_dec.acs_pair];
        step_open[bench.dut.u_rx_dsp.u_tcm_dec.acs_pair] <= 1'b0;
        if (step_figure < 0) begin
          step_figure = int'(cycles);
          $display("FIGURE trellis_step_cycles %0d", cycles);
        end
        if (int'(cycles) > step_limit || int'(cycles) != step_figure)
          bench.fail($sformatf("trellis step of pair %0d took %0d cycles (first step %0d, limit %0d)",
                               bench.dut.u_rx_dsp.u_tcm_dec.acs_pair, cycles, step_figure, step_limit));
      end
    end
  end

endmodule
