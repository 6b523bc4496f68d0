// ============================================================================
// asap7_cells.v : behavioural models of kit cells in the RTL
// ============================================================================

// ---------------------------------------------------------------------------
// Clock gate: latch open while CLK is low
// ---------------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_held;

  always_latch begin
    if (!CLK)
      enable_held = ENA | SE;
  end

  assign GCLK = CLK & enable_held;
endmodule

// ---------------------------------------------------------------------------
// Combinational cells
// ---------------------------------------------------------------------------

module OR2x2_ASAP7_75t_L (Y, A, B);
  output Y;
  input  A;
  input  B;

  assign Y = A | B;
endmodule

module INVx1_ASAP7_75t_L (Y, A);
  output Y;
  input  A;

  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (Y, A1, A2, B1, B2);
  output Y;
  input  A1;
  input  A2;
  input  B1;
  input  B2;

  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// ---------------------------------------------------------------------------
// Tie cells (revision bits of upe8b)
// ---------------------------------------------------------------------------

module TIEHIx1_ASAP7_75t_L (H);
  output H;
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (L);
  output L;
  assign L = 1'b0;
endmodule
