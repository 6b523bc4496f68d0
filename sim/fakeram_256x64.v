// ============================================================================
// fakeram_256x64.v : simulation model of the kit's 256x64 SRAM
// ============================================================================

// A write replaces the word, where the kit's own view ORs it into the old
// one. The output shows the old word in a write cycle and is unknown after a
// cycle without an access, as the macro's is.
module fakeram_256x64 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [7:0]  addr_in,
    input      [63:0] wd_in,
    output reg [63:0] rd_out
);

  reg [63:0] words [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
