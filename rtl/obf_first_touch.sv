// ============================================================================
// obf_first_touch.sv : first-touch bit of every local row
// ============================================================================

module obf_first_touch
  import obf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Lookup in R
  input  logic [LOCAL_ROW_BITS-1:0] lookup_row,
  output logic                      lookup_touched,

  // Set or clear in W
  input  logic                      write_valid,
  input  logic [LOCAL_ROW_BITS-1:0] write_row,
  input  logic                      write_touched
);

  logic [ROWS_PER_BANK-1:0] touched;

  // Touched bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      for (int row = 0; row < ROWS_PER_BANK; row++) begin
        if (write_valid && (write_row == LOCAL_ROW_BITS'(row))) begin
          touched[row] <= write_touched;
        end
      end
    end
  end

  // Read mux
  assign lookup_touched = touched[lookup_row];

endmodule
