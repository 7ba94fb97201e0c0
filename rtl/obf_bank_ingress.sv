// ============================================================================
// obf_bank_ingress.sv : ingress FIFO and ingress register of a bank
// ============================================================================

module obf_bank_ingress
  import obf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Credit link from the top
  input  logic                      in_valid,
  input  logic                      in_marker,
  input  logic [LOCAL_ROW_BITS-1:0] in_row,
  input  logic [DATA_BITS-1:0]      in_data,
  output logic                      in_credit,

  // Combining decision
  input  logic                      d_release,
  input  logic                      d_advance,

  // Ingress register
  output logic                      d_valid,
  output logic                      d_marker,
  output logic [LOCAL_ROW_BITS-1:0] d_row,
  output logic [DATA_BITS-1:0]      d_data
);

  localparam int POINTER_BITS = $clog2(INGRESS_DEPTH);
  localparam int COUNT_BITS   = $clog2(INGRESS_DEPTH + 1);

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic                      fifo_marker [INGRESS_DEPTH];
  logic [LOCAL_ROW_BITS-1:0] fifo_row    [INGRESS_DEPTH];
  logic [DATA_BITS-1:0]      fifo_data   [INGRESS_DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [COUNT_BITS-1:0]     fifo_count;
  logic                      fifo_empty;
  logic                      load;
  logic                      push;
  logic                      pop;

  // Load, push and pop
  assign fifo_empty = (fifo_count == '0);
  assign load       = (~d_valid | d_release) & (~fifo_empty | in_valid);
  assign pop        = load & ~fifo_empty;
  assign push       = in_valid & ~(load & fifo_empty);

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // Entries. A bypassed entry is written as well but not counted, which
  // keeps the combining decision off the enables of the entry flops.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo_marker[write_pointer] <= in_marker;
      fifo_row[write_pointer]    <= in_row;
      fifo_data[write_pointer]   <= in_data;
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= load;
    end
  end

  // ==========================================================================
  // Ingress register
  // ==========================================================================

  logic                      entry_marker;
  logic [LOCAL_ROW_BITS-1:0] entry_row;
  logic [DATA_BITS-1:0]      entry_data;
  logic                      ingress_clk;

  // FIFO head, or the link when the FIFO is empty
  assign entry_marker = fifo_empty ? in_marker : fifo_marker[read_pointer];
  assign entry_row    = fifo_empty ? in_row : fifo_row[read_pointer];
  assign entry_data   = fifo_empty ? in_data : fifo_data[read_pointer];

  // Valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= load | (d_valid & ~d_release);
    end
  end

  // Marker and data on the gated clock
  obf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    d_marker <= entry_marker;
    d_data   <= entry_data;
  end

  // Row, stepped by the drain sequencer while a marker waits
  always_ff @(posedge clk) begin
    if (load) begin
      d_row <= entry_row;
    end else if (d_advance) begin
      d_row <= d_row + 1'b1;
    end
  end

endmodule
