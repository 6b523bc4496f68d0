// ============================================================================
// upe_delay_line.sv : data beats held to the merge stage
// ============================================================================

module upe_delay_line (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic          advance,

    input  logic          st1_valid,
    input  logic [1023:0] st1_data,
    input  logic [127:0]  st1_keep,
    input  logic          st1_last,
    input  logic          st1_first,
    input  logic          st1_drop,

    output logic          dly7_valid,
    output logic [1023:0] dly7_data,
    output logic [127:0]  dly7_keep,
    output logic          dly7_last,
    output logic          dly7_first,
    output logic          dly7_drop
);

  // Stages dly2 to dly7, one per cycle from st1
  localparam int STAGES      = 6;
  localparam int GROUP_BITS  = 128;
  localparam int DATA_GROUPS = 1024 / GROUP_BITS;
  localparam int SIDE_BITS   = 131;

  logic                 valid_q [STAGES];
  logic [1023:0]        data_q  [STAGES];
  logic [SIDE_BITS-1:0] side_q  [STAGES];

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                 valid_in;
    logic [1023:0]        data_in;
    logic [SIDE_BITS-1:0] side_in;
    logic                 load;

    // Every stage after the first holds the complement of the stage before.
    // The kit's flip-flops have only an inverted output, which then drives the
    // next stage directly, and the line needs no inverters.
    if (stage == 0) begin : g_input
      assign valid_in = st1_valid;
      assign data_in  = st1_data;
      assign side_in  = {st1_drop, st1_first, st1_last, st1_keep};
    end else begin : g_chain
      assign valid_in = valid_q[stage-1];
      assign data_in  = ~data_q[stage-1];
      assign side_in  = ~side_q[stage-1];
    end

    // Bubbles leave the data registers untouched to save power.
    assign load = advance & valid_in;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q[stage] <= 1'b0;
      end else if (advance) begin
        valid_q[stage] <= valid_in;
      end
    end

    // Data in groups of 128 bits
    for (genvar group = 0; group < DATA_GROUPS; group++) begin : g_data
      logic                  gated_clk;
      logic [GROUP_BITS-1:0] data_reg;

      upe_clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data_reg <= data_in[group*GROUP_BITS +: GROUP_BITS];
      end

      assign data_q[stage][group*GROUP_BITS +: GROUP_BITS] = data_reg;
    end

    // Keep, last, first and drop
    logic                 side_clk;
    logic [SIDE_BITS-1:0] side_reg;

    upe_clock_gate u_side_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_reg <= side_in;
    end

    assign side_q[stage] = side_reg;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // The last stage holds the complement, since the number of stages is even.
  logic [1023:0]        last_data;
  logic [SIDE_BITS-1:0] last_side;

  assign last_data = ~data_q[STAGES-1];
  assign last_side = ~side_q[STAGES-1];

  assign dly7_valid = valid_q[STAGES-1];
  assign dly7_data  = last_data;
  assign dly7_keep  = last_side[127:0];
  assign dly7_last  = last_side[128];
  assign dly7_first = last_side[129];
  assign dly7_drop  = last_side[130];

endmodule
