// ============================================================================
// obf_drain_sequencer.sv : drain operations and drain credits
// ============================================================================

module obf_drain_sequencer
  import obf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Marker in the ingress register
  input  logic                      d_valid,
  input  logic                      d_marker,
  input  logic [LOCAL_ROW_BITS-1:0] d_row,
  input  logic [LOCAL_ROW_BITS-1:0] d_last_row,
  input  logic                      d_no_rows,

  // Combining decision
  input  logic                      issue,
  output logic                      drain_request,
  output logic                      drain_last,
  output logic                      drain_empty,

  // Credits from the top
  input  logic                      drain_credit
);

  localparam int CREDIT_BITS = $clog2(DRAIN_CREDITS + 1);

  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;
  logic                   spend;

  // Credit return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= drain_credit;
    end
  end

  // Credit count
  assign spend = issue & d_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(DRAIN_CREDITS);
    end else if (spend && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (credit_return && !spend) begin
      credits <= credits + 1'b1;
    end
  end

  // Next drain operation
  assign drain_request = d_valid & d_marker & ~d_no_rows & (credits != '0);
  assign drain_last    = (d_row == d_last_row);
  assign drain_empty   = d_valid & d_marker & d_no_rows;

endmodule
