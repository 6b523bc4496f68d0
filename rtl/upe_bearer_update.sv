// ============================================================================
// upe_bearer_update.sv : one-ahead forwarding and bearer number increment
// ============================================================================

module upe_bearer_update (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        advance,

    input  logic        ctx_valid,
    input  logic [11:0] ctx_slot,
    input  logic [15:0] ctx_length,
    input  logic [1:0]  ctx_code,
    input  logic        ctx_extra,
    input  logic [63:0] ctx_static,
    input  logic [63:0] ctx_dynamic,

    input  logic        ctxr_valid,
    input  logic [11:0] ctxr_slot,
    input  logic [63:0] ctxr_old,
    input  logic [63:0] ctxr_new,

    output logic        upd_valid,
    output logic [11:0] upd_slot,
    output logic [15:0] upd_length,
    output logic [1:0]  upd_code,
    output logic        upd_extra,
    output logic [63:0] upd_static,
    output logic [15:0] upd_sequence,
    output logic [15:0] upd_identification,
    output logic [63:0] upd_result,

    output logic        updr_valid,
    output logic [11:0] updr_slot,
    output logic [63:0] updr_old,
    output logic [63:0] updr_new
);

  // Sequence and identification wrap at 16 bits, the packet count at 32
  function automatic logic [63:0] increment(input logic [63:0] word);
    increment = {word[63:32] + 32'd1, word[31:16] + 16'd1, word[15:0] + 16'd1};
  endfunction

  // --------------------------------------------------------------------------
  // Packet lane, cycle 4
  // --------------------------------------------------------------------------

  // The one-ahead result loops back through the increment in a single cycle.
  // Both increments are kept apart and run beside the slot compares, so the
  // loop is one increment and one select. A single adder shared behind the
  // select would put the compare in front of the carry chain.
  logic        one_ahead;
  logic        one_ahead_refill;
  logic [63:0] base;
  logic [31:0] carried;
  logic [63:0] result;

  (* keep *) logic [63:0] next_after_ahead;
  (* keep *) logic [63:0] next_after_base;

  assign one_ahead        = upd_valid & (upd_slot == ctx_slot);
  assign one_ahead_refill = updr_valid & (updr_slot == ctx_slot);
  assign base             = one_ahead_refill ? updr_new : ctx_dynamic;
  assign next_after_ahead = increment(upd_result);
  assign next_after_base  = increment(base);
  assign carried          = one_ahead ? upd_result[31:0] : base[31:0];
  assign result           = one_ahead ? next_after_ahead : next_after_base;

  // --------------------------------------------------------------------------
  // Refill lane, cycle 4
  // --------------------------------------------------------------------------

  logic        refill_one_ahead;
  logic        refill_one_ahead_refill;
  logic [63:0] replaced;

  assign refill_one_ahead        = upd_valid & (upd_slot == ctxr_slot);
  assign refill_one_ahead_refill = updr_valid & (updr_slot == ctxr_slot);
  assign replaced                = refill_one_ahead        ? upd_result :
                                   refill_one_ahead_refill ? updr_new :
                                                             ctxr_old;

  // --------------------------------------------------------------------------
  // Update registers, cycle 5
  // --------------------------------------------------------------------------

  logic upd_clk;
  logic updr_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid  <= 1'b0;
      updr_valid <= 1'b0;
    end else if (advance) begin
      upd_valid  <= ctx_valid;
      updr_valid <= ctxr_valid;
    end
  end

  upe_clock_gate u_upd_gate (
    .clk         (clk),
    .enable      (advance & ctx_valid),
    .test_enable (scan_en),
    .gated_clk   (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_slot           <= ctx_slot;
    upd_length         <= ctx_length;
    upd_code           <= ctx_code;
    upd_extra          <= ctx_extra;
    upd_static         <= ctx_static;
    upd_sequence       <= carried[15:0];
    upd_identification <= carried[31:16];
    upd_result         <= result;
  end

  upe_clock_gate u_updr_gate (
    .clk         (clk),
    .enable      (advance & ctxr_valid),
    .test_enable (scan_en),
    .gated_clk   (updr_clk)
  );

  always_ff @(posedge updr_clk) begin
    updr_slot <= ctxr_slot;
    updr_old  <= replaced;
    updr_new  <= ctxr_new;
  end

endmodule
