// ============================================================================
// upe_clock_mux.sv : glitch-free clk_core source and test mux
// ============================================================================

module upe_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic clock_select,
  output logic clk_core,
  output logic clock_active_a,
  output logic clock_active_b
);

  logic select_a;
  logic select_b;
  logic enable_a_q;
  logic enable_b_q;
  logic enable_b_seen_a;
  logic enable_a_seen_b;
  logic gated_a;
  logic gated_b;
  logic joined;
  logic test_mode_n;

  // ---------------------------------------------------------------------------
  // Handshake in clk_a
  // ---------------------------------------------------------------------------

  upe_sync u_sync_select_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (clock_select),
    .q     (select_a)
  );

  // Each side's view of the other side's enable resets to open, so a side
  // whose reset is released late, when its clock starts after a power-on
  // reset that it missed, enables its gate only after it has seen the other
  // gate closed through its own synchronizer.
  upe_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_enable_b (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (enable_b_q),
    .q     (enable_b_seen_a)
  );

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      enable_a_q <= 1'b0;
    end else begin
      enable_a_q <= !select_a && (enable_a_q || !enable_b_seen_a);
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake in clk_b
  // ---------------------------------------------------------------------------

  upe_sync u_sync_select_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (clock_select),
    .q     (select_b)
  );

  upe_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_enable_a (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (enable_a_q),
    .q     (enable_a_seen_b)
  );

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      enable_b_q <= 1'b0;
    end else begin
      enable_b_q <= select_b && (enable_b_q || !enable_a_seen_b);
    end
  end

  assign clock_active_a = enable_a_q;
  assign clock_active_b = enable_b_q;

  // ---------------------------------------------------------------------------
  // Gates, join and test mux
  // ---------------------------------------------------------------------------

  // The test pins are tied low. In shift the test mux already passes
  // clk_scan, and a gate forced open by scan_en would put a second source on
  // the join.
  upe_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a_q),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  upe_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b_q),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  OR2x2_ASAP7_75t_L u_join (
    .A (gated_a),
    .B (gated_b),
    .Y (joined)
  );

  INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (joined),
    .A2 (test_mode_n),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_core)
  );

endmodule
