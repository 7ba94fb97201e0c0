// ============================================================================
// obf_sync.sv : two-flop synchronizer for a level
// ============================================================================

module obf_sync (
  input  logic clk,
  input  logic level,
  output logic level_sync
);

  logic stage;

  always_ff @(posedge clk) begin
    stage      <= level;
    level_sync <= stage;
  end

endmodule
