// ============================================================================
// upe_model_top.v : trial top around the upe timing model
// ============================================================================

module upe_model_top (
  input  s_axis_tvalid,
  output s_axis_tready,
  input  [1023:0] s_axis_tdata,
  input  [127:0] s_axis_tkeep,
  input  s_axis_tlast,
  input  [27:0] s_axis_tuser,

  output m_axis_tvalid,
  input  m_axis_tready,
  output [1023:0] m_axis_tdata,
  output [127:0] m_axis_tkeep,
  output m_axis_tlast,
  output [27:0] m_axis_tuser,

  input  refill_valid,
  output refill_ready,
  input  refill_op,
  input  [11:0] refill_slot,
  input  [127:0] refill_data,
  output refill_rsp_valid,
  output [11:0] refill_rsp_slot,
  output [63:0] refill_rsp_data,

  input  ring_in_valid,
  input  [31:0] ring_in_data,
  output ring_out_valid,
  output [31:0] ring_out_data,
  input  [1:0] ring_node_id,

  input  test_mode,
  input  scan_en,
  input  [31:0] scan_in,
  output [31:0] scan_out,

  input  clk_a,
  input  clk_b,
  input  clk_ring,
  input  clk_scan,
  input  core_rst_n,
  input  ring_rst_n
);

  upe u_upe (
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .refill_valid     (refill_valid),
    .refill_ready     (refill_ready),
    .refill_op        (refill_op),
    .refill_slot      (refill_slot),
    .refill_data      (refill_data),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_slot  (refill_rsp_slot),
    .refill_rsp_data  (refill_rsp_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_node_id     (ring_node_id),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .clk_a            (clk_a),
    .clk_b            (clk_b),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n)
  );

endmodule
