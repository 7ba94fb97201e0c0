// ============================================================================
// obf_reset_sync.sv : reset synchronizer with asynchronous assertion
// ============================================================================

module obf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_n_sync
);

  logic stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage        <= 1'b0;
      reset_n_sync <= 1'b0;
    end else begin
      stage        <= 1'b1;
      reset_n_sync <= stage;
    end
  end

endmodule
