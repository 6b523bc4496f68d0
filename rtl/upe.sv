// ============================================================================
// upe.sv : GTP-U user-plane encapsulator top
// ============================================================================

module upe #(
  parameter int NUM_BANKS = 7
) (
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [1023:0] s_axis_tdata,
  input  logic [127:0]  s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic [27:0]   s_axis_tuser,

  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [1023:0] m_axis_tdata,
  output logic [127:0]  m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic [27:0]   m_axis_tuser,

  input  logic          refill_valid,
  output logic          refill_ready,
  input  logic          refill_op,
  input  logic [11:0]   refill_slot,
  input  logic [127:0]  refill_data,
  output logic          refill_rsp_valid,
  output logic [11:0]   refill_rsp_slot,
  output logic [63:0]   refill_rsp_data,

  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,
  input  logic [1:0]    ring_node_id,

  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out,

  input  logic          clk_a,
  input  logic          clk_b,
  input  logic          clk_ring,
  input  logic          clk_scan,
  input  logic          core_rst_n,
  input  logic          ring_rst_n
);

  // ---------------------------------------------------------------------------
  // Clock and reset nets
  // ---------------------------------------------------------------------------

  logic clk_core;
  logic power_on_n;
  logic power_on_a_n;
  logic power_on_b_n;
  logic power_on_ring_n;
  logic power_on_core_n;
  logic rst_power_on;
  logic rst_ring_power_on;
  logic core_release_n;
  logic core_reset_stage_q;
  logic rst;
  logic ring_release_n;
  logic ring_reset_stage_q;
  logic rst_ring;
  logic clock_select;
  logic clock_active_a;
  logic clock_active_b;

  // ---------------------------------------------------------------------------
  // Datapath nets
  // ---------------------------------------------------------------------------

  logic                 advance_ingress;
  logic                 advance_refill;
  logic                 advance_banks;
  logic                 advance_update;
  logic                 advance_header;
  logic                 advance_delay;
  logic                 egress_stop_next;
  logic                 throttle_next;
  logic [NUM_BANKS-1:0] throttle_q;
  logic                 refill_stall_next;

  logic                 order;
  logic [11:0]          order_slot;
  logic [1:0]           order_code;
  logic                 port_first;
  logic [3:0]           port_bank;

  logic                 st1_valid;
  logic [1023:0]        st1_data;
  logic [127:0]         st1_keep;
  logic                 st1_last;
  logic                 st1_first;
  logic                 st1_drop;
  logic                 st1_start;
  logic [11:0]          st1_slot;
  logic [15:0]          st1_length;
  logic [1:0]           st1_code;
  logic                 st1_extra;

  logic                 rl1_valid;
  logic                 rl1_op;
  logic [11:0]          rl1_slot;
  logic [127:0]         rl1_data;

  logic                 ctx_valid;
  logic [11:0]          ctx_slot;
  logic [15:0]          ctx_length;
  logic [1:0]           ctx_code;
  logic                 ctx_extra;
  logic [63:0]          ctx_static;
  logic [63:0]          ctx_dynamic;
  logic [7:0]           ctx_pair;
  logic                 ctxr_valid;
  logic [11:0]          ctxr_slot;
  logic [63:0]          ctxr_old;
  logic [63:0]          ctxr_new;
  logic                 ctxr_pair_write;
  logic [7:0]           ctxr_pair_index;
  logic [63:0]          ctxr_pair_data;

  logic                 upd_valid;
  logic [11:0]          upd_slot;
  logic [15:0]          upd_length;
  logic [1:0]           upd_code;
  logic                 upd_extra;
  logic [63:0]          upd_static;
  logic [15:0]          upd_sequence;
  logic [15:0]          upd_identification;
  logic [63:0]          upd_result;
  logic                 updr_valid;
  logic [11:0]          updr_slot;
  logic [63:0]          updr_old;
  logic [63:0]          updr_new;

  logic                 hdr7_valid;
  logic [351:0]         hdr7_header;
  logic [1:0]           hdr7_code;
  logic [15:0]          hdr7_length;
  logic [11:0]          hdr7_slot;
  logic                 hdr7_extra;

  logic                 dly7_valid;
  logic [1023:0]        dly7_data;
  logic [127:0]         dly7_keep;
  logic                 dly7_last;
  logic                 dly7_first;
  logic                 dly7_drop;

  logic                 ingress_ready;
  logic                 refill_request_ready;
  logic                 refill_response_valid;
  logic                 egress_valid;

  logic                 event_sent;
  logic                 event_dropped;
  logic                 event_refill;
  logic                 event_stall;
  logic [7:0]           config_ttl;
  logic [15:0]          config_udp_source;
  logic [15:0]          config_udp_destination;

  // ---------------------------------------------------------------------------
  // Power-on reset
  // ---------------------------------------------------------------------------

  // Power-on is both port resets asserted together.
  assign power_on_n = core_rst_n | ring_rst_n;

  upe_reset_sync u_reset_power_a (
    .clk       (clk_a),
    .rst_n_in  (power_on_n),
    .rst_n_out (power_on_a_n)
  );

  upe_reset_sync u_reset_power_b (
    .clk       (clk_b),
    .rst_n_in  (power_on_n),
    .rst_n_out (power_on_b_n)
  );

  upe_reset_sync u_reset_power_ring (
    .clk       (clk_ring),
    .rst_n_in  (power_on_n),
    .rst_n_out (power_on_ring_n)
  );

  upe_reset_sync u_reset_power_core (
    .clk       (clk_core),
    .rst_n_in  (power_on_n),
    .rst_n_out (power_on_core_n)
  );

  assign rst_power_on      = !power_on_core_n;
  assign rst_ring_power_on = !power_on_ring_n;

  // ---------------------------------------------------------------------------
  // Clock mux
  // ---------------------------------------------------------------------------

  upe_clock_mux u_clock_mux (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .rst_a_n        (power_on_a_n),
    .rst_b_n        (power_on_b_n),
    .clock_select   (clock_select),
    .clk_core       (clk_core),
    .clock_active_a (clock_active_a),
    .clock_active_b (clock_active_b)
  );

  // ---------------------------------------------------------------------------
  // Core and ring domain resets
  // ---------------------------------------------------------------------------

  upe_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_release_n)
  );

  // These two stages make the domain reset assert at a clock edge as well.
  // The power-on reset sets them directly because clk_core is stopped then.
  always_ff @(posedge clk_core or negedge power_on_n) begin
    if (!power_on_n) begin
      core_reset_stage_q <= 1'b1;
      rst                <= 1'b1;
    end else begin
      core_reset_stage_q <= !core_release_n;
      rst                <= core_reset_stage_q;
    end
  end

  upe_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_release_n)
  );

  always_ff @(posedge clk_ring or negedge power_on_n) begin
    if (!power_on_n) begin
      ring_reset_stage_q <= 1'b1;
      rst_ring           <= 1'b1;
    end else begin
      ring_reset_stage_q <= !ring_release_n;
      rst_ring           <= ring_reset_stage_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Port qualifiers
  // ---------------------------------------------------------------------------

  // clk_core is stopped during power-on, so the registers behind these ports
  // cannot take their synchronous reset then. The core reset, which the
  // power-on reset sets directly, holds the qualifiers low instead.
  assign s_axis_tready    = ingress_ready && !rst;
  assign refill_ready     = refill_request_ready && !rst;
  assign refill_rsp_valid = refill_response_valid && !rst;
  assign m_axis_tvalid    = egress_valid && !rst;

  // ---------------------------------------------------------------------------
  // Ingress and refill port
  // ---------------------------------------------------------------------------

  upe_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk               (clk_core),
    .rst               (rst),
    .rst_power_on      (rst_power_on),
    .scan_en           (scan_en),
    .advance           (advance_ingress),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (ingress_ready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .egress_stop_next  (egress_stop_next),
    .throttle_next     (throttle_next),
    .refill_stall_next (refill_stall_next),
    .order             (order),
    .order_slot        (order_slot),
    .order_code        (order_code),
    .port_first        (port_first),
    .port_bank         (port_bank),
    .st1_valid         (st1_valid),
    .st1_data          (st1_data),
    .st1_keep          (st1_keep),
    .st1_last          (st1_last),
    .st1_first         (st1_first),
    .st1_drop          (st1_drop),
    .st1_start         (st1_start),
    .st1_slot          (st1_slot),
    .st1_length        (st1_length),
    .st1_code          (st1_code),
    .st1_extra         (st1_extra),
    .event_dropped     (event_dropped),
    .event_stall       (event_stall)
  );

  upe_refill #(
    .NUM_BANKS (NUM_BANKS)
  ) u_refill (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .advance           (advance_refill),
    .refill_valid      (refill_valid),
    .refill_ready      (refill_request_ready),
    .refill_op         (refill_op),
    .refill_slot       (refill_slot),
    .refill_data       (refill_data),
    .refill_rsp_valid  (refill_response_valid),
    .refill_rsp_slot   (refill_rsp_slot),
    .refill_rsp_data   (refill_rsp_data),
    .port_first        (port_first),
    .port_bank         (port_bank),
    .throttle_q        (throttle_q),
    .updr_valid        (updr_valid),
    .updr_slot         (updr_slot),
    .updr_old          (updr_old),
    .order             (order),
    .order_slot        (order_slot),
    .order_code        (order_code),
    .refill_stall_next (refill_stall_next),
    .rl1_valid         (rl1_valid),
    .rl1_op            (rl1_op),
    .rl1_slot          (rl1_slot),
    .rl1_data          (rl1_data),
    .event_refill      (event_refill)
  );

  // ---------------------------------------------------------------------------
  // Context banks and bearer update
  // ---------------------------------------------------------------------------

  upe_context_banks #(
    .NUM_BANKS (NUM_BANKS)
  ) u_banks (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .advance         (advance_banks),
    .st1_start       (st1_start),
    .st1_slot        (st1_slot),
    .st1_length      (st1_length),
    .st1_code        (st1_code),
    .st1_extra       (st1_extra),
    .rl1_valid       (rl1_valid),
    .rl1_op          (rl1_op),
    .rl1_slot        (rl1_slot),
    .rl1_data        (rl1_data),
    .upd_valid       (upd_valid),
    .upd_slot        (upd_slot),
    .upd_result      (upd_result),
    .updr_valid      (updr_valid),
    .updr_slot       (updr_slot),
    .updr_new        (updr_new),
    .ctx_valid       (ctx_valid),
    .ctx_slot        (ctx_slot),
    .ctx_length      (ctx_length),
    .ctx_code        (ctx_code),
    .ctx_extra       (ctx_extra),
    .ctx_static      (ctx_static),
    .ctx_dynamic     (ctx_dynamic),
    .ctx_pair        (ctx_pair),
    .ctxr_valid      (ctxr_valid),
    .ctxr_slot       (ctxr_slot),
    .ctxr_old        (ctxr_old),
    .ctxr_new        (ctxr_new),
    .ctxr_pair_write (ctxr_pair_write),
    .ctxr_pair_index (ctxr_pair_index),
    .ctxr_pair_data  (ctxr_pair_data),
    .throttle_q      (throttle_q),
    .throttle_next   (throttle_next)
  );

  upe_bearer_update u_update (
    .clk                (clk_core),
    .rst                (rst),
    .scan_en            (scan_en),
    .advance            (advance_update),
    .ctx_valid          (ctx_valid),
    .ctx_slot           (ctx_slot),
    .ctx_length         (ctx_length),
    .ctx_code           (ctx_code),
    .ctx_extra          (ctx_extra),
    .ctx_static         (ctx_static),
    .ctx_dynamic        (ctx_dynamic),
    .ctxr_valid         (ctxr_valid),
    .ctxr_slot          (ctxr_slot),
    .ctxr_old           (ctxr_old),
    .ctxr_new           (ctxr_new),
    .upd_valid          (upd_valid),
    .upd_slot           (upd_slot),
    .upd_length         (upd_length),
    .upd_code           (upd_code),
    .upd_extra          (upd_extra),
    .upd_static         (upd_static),
    .upd_sequence       (upd_sequence),
    .upd_identification (upd_identification),
    .upd_result         (upd_result),
    .updr_valid         (updr_valid),
    .updr_slot          (updr_slot),
    .updr_old           (updr_old),
    .updr_new           (updr_new)
  );

  // ---------------------------------------------------------------------------
  // Header, delay line and merge
  // ---------------------------------------------------------------------------

  upe_header_build u_header (
    .clk                    (clk_core),
    .rst                    (rst),
    .scan_en                (scan_en),
    .advance                (advance_header),
    .ctx_valid              (ctx_valid),
    .ctx_pair               (ctx_pair),
    .ctxr_pair_write        (ctxr_pair_write),
    .ctxr_pair_index        (ctxr_pair_index),
    .ctxr_pair_data         (ctxr_pair_data),
    .upd_valid              (upd_valid),
    .upd_slot               (upd_slot),
    .upd_length             (upd_length),
    .upd_code               (upd_code),
    .upd_extra              (upd_extra),
    .upd_static             (upd_static),
    .upd_sequence           (upd_sequence),
    .upd_identification     (upd_identification),
    .config_ttl             (config_ttl),
    .config_udp_source      (config_udp_source),
    .config_udp_destination (config_udp_destination),
    .hdr7_valid             (hdr7_valid),
    .hdr7_header            (hdr7_header),
    .hdr7_code              (hdr7_code),
    .hdr7_length            (hdr7_length),
    .hdr7_slot              (hdr7_slot),
    .hdr7_extra             (hdr7_extra)
  );

  upe_delay_line u_delay (
    .clk        (clk_core),
    .rst        (rst),
    .scan_en    (scan_en),
    .advance    (advance_delay),
    .st1_valid  (st1_valid),
    .st1_data   (st1_data),
    .st1_keep   (st1_keep),
    .st1_last   (st1_last),
    .st1_first  (st1_first),
    .st1_drop   (st1_drop),
    .dly7_valid (dly7_valid),
    .dly7_data  (dly7_data),
    .dly7_keep  (dly7_keep),
    .dly7_last  (dly7_last),
    .dly7_first (dly7_first),
    .dly7_drop  (dly7_drop)
  );

  upe_merge u_merge (
    .clk              (clk_core),
    .rst              (rst),
    .rst_power_on     (rst_power_on),
    .scan_en          (scan_en),
    .dly7_valid       (dly7_valid),
    .dly7_data        (dly7_data),
    .dly7_keep        (dly7_keep),
    .dly7_last        (dly7_last),
    .dly7_first       (dly7_first),
    .dly7_drop        (dly7_drop),
    .hdr7_valid       (hdr7_valid),
    .hdr7_header      (hdr7_header),
    .hdr7_code        (hdr7_code),
    .hdr7_length      (hdr7_length),
    .hdr7_slot        (hdr7_slot),
    .hdr7_extra       (hdr7_extra),
    .m_axis_tvalid    (egress_valid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .advance_ingress  (advance_ingress),
    .advance_refill   (advance_refill),
    .advance_banks    (advance_banks),
    .advance_update   (advance_update),
    .advance_header   (advance_header),
    .advance_delay    (advance_delay),
    .egress_stop_next (egress_stop_next),
    .event_sent       (event_sent)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  upe_ring_node #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ring (
    .clk_ring               (clk_ring),
    .rst_ring               (rst_ring),
    .rst_ring_power_on      (rst_ring_power_on),
    .ring_power_on_n        (power_on_ring_n),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .ring_node_id           (ring_node_id),
    .clock_select           (clock_select),
    .clock_active_a         (clock_active_a),
    .clock_active_b         (clock_active_b),
    .clk                    (clk_core),
    .rst                    (rst),
    .core_power_on_n        (power_on_core_n),
    .event_sent             (event_sent),
    .event_dropped          (event_dropped),
    .event_refill           (event_refill),
    .event_stall            (event_stall),
    .config_ttl             (config_ttl),
    .config_udp_source      (config_udp_source),
    .config_udp_destination (config_udp_destination)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement, which rewires these pins.
  assign scan_out = '0;

endmodule
