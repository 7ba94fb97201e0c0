// ============================================================================
// obf_bank_combine.sv : combining decision for the ingress register
// ============================================================================
// Frozen loop-closure reference, taken from commit 315527d. Do not edit.

module obf_bank_combine
  import obf_pkg::*;
(
  // Ingress register
  input  logic                      d_valid,
  input  logic                      d_marker,
  input  logic [LOCAL_ROW_BITS-1:0] d_row,

  // Drain sequencer
  input  logic                      drain_request,
  input  logic                      drain_last,
  input  logic                      drain_empty,

  // Rows in flight
  input  logic                      r_valid,
  input  logic [LOCAL_ROW_BITS-1:0] r_row,
  input  logic                      m_valid,
  input  logic [LOCAL_ROW_BITS-1:0] m_row,
  input  logic                      a1_valid,
  input  logic [LOCAL_ROW_BITS-1:0] a1_row,
  input  logic                      a2_valid,
  input  logic [LOCAL_ROW_BITS-1:0] a2_row,
  input  logic                      a3_valid,
  input  logic                      a3_drain,
  input  logic [LOCAL_ROW_BITS-1:0] a3_row,

  // Decision
  output logic                      issue,
  output logic                      issue_forward,
  output logic                      d_release,
  output logic                      d_advance
);

  localparam int MACRO_BITS = LOCAL_ROW_BITS - $clog2(MACRO_ROWS);

  logic candidate;
  logic match_r;
  logic match_m;
  logic match_a1;
  logic match_a2;
  logic match_a3;
  logic younger_match;
  logic forward;
  logic stall_row;
  logic stall_macro;

  // Operation waiting in D
  assign candidate = (d_valid & ~d_marker) | drain_request;

  // Same row in flight
  assign match_r  = r_valid & (r_row == d_row);
  assign match_m  = m_valid & (m_row == d_row);
  assign match_a1 = a1_valid & (a1_row == d_row);
  assign match_a2 = a2_valid & (a2_row == d_row);
  assign match_a3 = a3_valid & (a3_row == d_row);

  // Youngest older operation of the row
  assign younger_match = match_r | match_m | match_a1;
  assign forward       = match_a2 & ~younger_match;
  assign stall_row     = younger_match | (match_a3 & ~match_a2);

  // A read in R would meet the write of the operation now in A3, which
  // reaches W in the same cycle.
  assign stall_macro = ~(younger_match | match_a2 | match_a3)
                     & a3_valid
                     & ~a3_drain
                     & (a3_row[LOCAL_ROW_BITS-1 -: MACRO_BITS] == d_row[LOCAL_ROW_BITS-1 -: MACRO_BITS]);

  // Issue into R
  assign issue         = candidate & ~stall_row & ~stall_macro;
  assign issue_forward = issue & forward;

  // An update leaves D when it issues, a marker after its last row.
  assign d_release = (issue & (~d_marker | drain_last)) | drain_empty;
  assign d_advance = issue & d_marker & ~drain_last;

endmodule
