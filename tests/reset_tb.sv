// ============================================================================
// reset_tb.sv : control outputs known through power-on reset
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic clk_a    = 1'b0;
  logic clk_b    = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;

  initial forever #0.5 clk_a = ~clk_a;

  initial begin
    #0.3;
    forever #0.8 clk_b = ~clk_b;
  end

  initial begin
    #2.35;
    forever #5.0 clk_ring = ~clk_ring;
  end

  initial begin
    #4.1;
    forever #5.0 clk_scan = ~clk_scan;
  end

  // The resets start unknown and fall at 1 ns, as at power-up. Asserted from
  // time 0 they would give the asynchronous reset flops no edge to act on.
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  initial begin
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        refill_ready;
  logic        refill_rsp_valid;
  logic        ring_out_valid;
  logic [31:0] scan_out;

  // Inputs are idle and known, so that any unknown output comes from state
  // that the reset left unknown.
  `UPE_TOP dut (
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     ('0),
    .s_axis_tkeep     ('0),
    .s_axis_tlast     (1'b0),
    .s_axis_tuser     ('0),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b1),
    .m_axis_tdata     (),
    .m_axis_tkeep     (),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (),
    .refill_valid     (1'b0),
    .refill_ready     (refill_ready),
    .refill_op        (1'b0),
    .refill_slot      ('0),
    .refill_data      ('0),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_slot  (),
    .refill_rsp_data  (),
    .ring_in_valid    (1'b0),
    .ring_in_data     ('0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (),
    .ring_node_id     (2'd1),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .clk_a            (clk_a),
    .clk_b            (clk_b),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets are held for 8 cycles of clk_ring (3 are required). The
  // outputs are judged from 5 ring cycles after the release, when clk_core
  // has started and both domain resets have passed their synchronizers.
  // While clk_core is stopped in power-on reset, only the qualifiers that
  // the domain resets force low are known.
  localparam real RESET_NS  = 80.0;
  localparam real SETTLE_NS = 50.0;
  localparam real RUN_NS    = 2000.0;
  localparam real STEP_NS   = 0.1;

  // In a stitched netlist each scan output is the last flip-flop of its
  // chain, datapath state that no reset clears, so +skip_scan_out leaves it
  // out there. The RTL ties the scan outputs low.
  bit   judge_scan_out = !$test$plusargs("skip_scan_out");
  bit   judging;
  int   samples;
  int   unknown [string];
  real  first_unknown [string];

  function automatic void judge(string name, logic [31:0] value);
    if (!$isunknown(value))
      return;
    if (!unknown.exists(name)) begin
      unknown[name]       = 0;
      first_unknown[name] = $realtime;
    end
    unknown[name]++;
  endfunction

  initial begin
    #RESET_NS;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #SETTLE_NS;
    judging = 1'b1;
    #RUN_NS;
    judging = 1'b0;

    // Results
    $display("FIGURE reset_samples %0d", samples);
    $display("FIGURE reset_unknown_outputs %0d", unknown.num());
    foreach (unknown[name])
      $display("FAIL  %s unknown in %0d samples, first %.1f ns after release", name, unknown[name],
               first_unknown[name] - RESET_NS);
    if (samples == 0)
      $fatal(1, "no sample was taken");
    if (unknown.num() != 0)
      $fatal(1, "%0d control outputs unknown after power-on reset", unknown.num());
    $display("PASS  control outputs known from %.0f ns to %.0f ns after release",
             SETTLE_NS, SETTLE_NS + RUN_NS);
    $finish;
  end

  always #STEP_NS begin
    if (judging) begin
      samples++;
      judge("s_axis_tready", s_axis_tready);
      judge("m_axis_tvalid", m_axis_tvalid);
      judge("m_axis_tlast", m_axis_tlast);
      judge("refill_ready", refill_ready);
      judge("refill_rsp_valid", refill_rsp_valid);
      judge("ring_out_valid", ring_out_valid);
      if (judge_scan_out)
        judge("scan_out", scan_out);
    end
  end

endmodule
