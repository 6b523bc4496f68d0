// ============================================================================
// upe_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module upe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic release_stage1_q;
  logic release_stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage1_q <= 1'b0;
      release_stage2_q <= 1'b0;
    end else begin
      release_stage1_q <= 1'b1;
      release_stage2_q <= release_stage1_q;
    end
  end

  assign rst_n_out = release_stage2_q;

endmodule
