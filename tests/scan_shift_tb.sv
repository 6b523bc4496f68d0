// ============================================================================
// scan_shift_tb.sv : pattern shifted through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 32;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN     = 64;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  // clk_ring and clk_scan share their edges, so chain 31 shifts in step with
  // the others and one drive and sample schedule serves every chain.
  logic clk_scan = 1'b0;
  logic clk_ring = 1'b0;

  always #5.0 begin
    clk_scan = ~clk_scan;
    clk_ring = ~clk_ring;
  end

  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  `UPE_TOP dut (
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (),
    .s_axis_tdata     ('0),
    .s_axis_tkeep     ('0),
    .s_axis_tlast     (1'b0),
    .s_axis_tuser     ('0),
    .m_axis_tvalid    (),
    .m_axis_tready    (1'b0),
    .m_axis_tdata     (),
    .m_axis_tkeep     (),
    .m_axis_tlast     (),
    .m_axis_tuser     (),
    .refill_valid     (1'b0),
    .refill_ready     (),
    .refill_op        (1'b0),
    .refill_slot      ('0),
    .refill_data      ('0),
    .refill_rsp_valid (),
    .refill_rsp_slot  (),
    .refill_rsp_data  (),
    .ring_in_valid    (1'b0),
    .ring_in_data     ('0),
    .ring_out_valid   (),
    .ring_out_data    (),
    .ring_node_id     (2'd0),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .clk_a            (1'b0),
    .clk_b            (1'b0),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .core_rst_n       (1'b0),
    .ring_rst_n       (1'b0)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int unsigned lengths [CHAINS];
  int          longest;
  string       length_file;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file))
      $fatal(1, "no +lengths file given");
    foreach (lengths[chain])
      lengths[chain] = 0;
    $readmemh(length_file, lengths);
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] == 0 || lengths[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d has length %0d in %s", chain, lengths[chain], length_file);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Every stage inverts, so a chain of odd length returns the complement of
  // what entered it. A bit driven before rising edge k is seen at scan_out
  // just before rising edge k + length.
  bit   pattern [CHAINS][];
  int   checked   [CHAINS];
  int   mismatched[CHAINS];
  int   unknown   [CHAINS];
  int   cycles;

  initial begin
    int unsigned seed;
    logic        expected;
    int          failed_chains;

    seed = 32'h5ca9_0001;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    cycles = 2 * longest + MARGIN;
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = $urandom & 1;
      checked[chain]    = 0;
      mismatched[chain] = 0;
      unknown[chain]    = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #4.9;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < lengths[chain])
          continue;
        expected = pattern[chain][cycle - lengths[chain]] ^ lengths[chain][0];
        checked[chain]++;
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        else if (scan_out[chain] !== expected)
          mismatched[chain]++;
      end
      @(posedge clk_scan);
    end

    // Results
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] != 0 || unknown[chain] != 0 || checked[chain] < longest) begin
        failed_chains++;
        $display("FAIL  chain %2d  length %4d  %5d bits checked, %5d wrong, %5d unknown",
                 chain, lengths[chain], checked[chain], mismatched[chain], unknown[chain]);
      end
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_shift_cycles %0d", cycles);
    $display("FIGURE scan_failed_chains %0d", failed_chains);
    if (failed_chains != 0)
      $fatal(1, "scan shift failed on %0d chains", failed_chains);
    $display("PASS  scan shift through %0d chains", CHAINS);
    $finish;
  end

endmodule
