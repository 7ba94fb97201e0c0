// ============================================================================
// obf_counter.sv : 32-bit event counter with clear
// ============================================================================

module obf_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  clear,
  input  logic [STEP_BITS-1:0]  step,
  output logic [31:0]           count
);

  // The upper half takes a precomputed increment when the lower half
  // carries, so no carry ripples through all 32 bits in one cycle.
  logic [15:0] low_q;
  logic [15:0] high_q;
  logic [16:0] low_sum;
  logic [15:0] high_plus_one;

  assign low_sum       = {1'b0, low_q} + 17'(step);
  assign high_plus_one = high_q + 16'd1;

  always_ff @(posedge clk) begin
    if (!reset_n | clear) begin
      low_q  <= '0;
      high_q <= '0;
    end else begin
      low_q <= low_sum[15:0];
      if (low_sum[16]) begin
        high_q <= high_plus_one;
      end
    end
  end

  assign count = {high_q, low_q};

endmodule
