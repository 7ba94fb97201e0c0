// ============================================================================
// obf_bank.sv : bank partition of the output buffet
// ============================================================================

module obf_bank
  import obf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0]    scan_out,
  input  logic                      in_valid,
  input  logic                      in_marker,
  input  logic [LOCAL_ROW_BITS-1:0] in_row,
  input  logic [DATA_BITS-1:0]      in_data,
  output logic                      in_credit,
  output logic                      drain_valid,
  output logic [DATA_BITS-1:0]      drain_data,
  input  logic                      drain_credit
);

  localparam int ADDRESS_BITS = $clog2(MACRO_ROWS);

  // Elaboration check: the row map addresses four macros of 256 rows a bank
  // and 12-bit rows over four banks, so 1,024 rows a bank is the only size
  // that the RTL supports (design review, finding R9).
  if (ROWS_PER_BANK != 1024) begin : g_rows_per_bank_check
    $fatal(1, "obf_bank: ROWS_PER_BANK is %0d; the row map supports 1024 only", ROWS_PER_BANK);
  end

  logic                                reset_n;
  logic                                d_valid;
  logic                                d_marker;
  logic [LOCAL_ROW_BITS-1:0]           d_row;
  logic [DATA_BITS-1:0]                d_data;
  logic                                d_release;
  logic                                d_advance;
  logic                                issue;
  logic                                issue_forward;
  logic                                drain_request;
  logic                                drain_last;
  logic                                drain_empty;
  logic                                r_valid;
  logic [LOCAL_ROW_BITS-1:0]           r_row;
  logic                                m_valid;
  logic [LOCAL_ROW_BITS-1:0]           m_row;
  logic                                a1_valid;
  logic [LOCAL_ROW_BITS-1:0]           a1_row;
  logic                                a2_valid;
  logic [LOCAL_ROW_BITS-1:0]           a2_row;
  logic                                a3_valid;
  logic                                a3_drain;
  logic [LOCAL_ROW_BITS-1:0]           a3_row;
  logic                                lookup_touched;
  logic                                touch_valid;
  logic [LOCAL_ROW_BITS-1:0]           touch_row;
  logic                                touch_value;
  logic [MACROS-1:0]                   memory_enable;
  logic [MACROS-1:0]                   memory_write;
  logic [MACROS-1:0][ADDRESS_BITS-1:0] memory_address;
  logic [DATA_BITS-1:0]                memory_write_data;
  logic [MACROS-1:0][DATA_BITS-1:0]    memory_read_data;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // The reset is registered at the boundary, so its tree inside the bank
  // starts from a flop and has the whole cycle.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Ingress FIFO and register
  obf_bank_ingress u_ingress (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_marker (in_marker),
    .in_row    (in_row),
    .in_data   (in_data),
    .in_credit (in_credit),
    .d_release (d_release),
    .d_advance (d_advance),
    .d_valid   (d_valid),
    .d_marker  (d_marker),
    .d_row     (d_row),
    .d_data    (d_data)
  );

  // Combining decision
  obf_bank_combine u_combine (
    .d_valid       (d_valid),
    .d_marker      (d_marker),
    .d_row         (d_row),
    .drain_request (drain_request),
    .drain_last    (drain_last),
    .drain_empty   (drain_empty),
    .r_valid       (r_valid),
    .r_row         (r_row),
    .m_valid       (m_valid),
    .m_row         (m_row),
    .a1_valid      (a1_valid),
    .a1_row        (a1_row),
    .a2_valid      (a2_valid),
    .a2_row        (a2_row),
    .a3_valid      (a3_valid),
    .a3_drain      (a3_drain),
    .a3_row        (a3_row),
    .issue         (issue),
    .issue_forward (issue_forward),
    .d_release     (d_release),
    .d_advance     (d_advance)
  );

  // Drain sequencer. A marker carries its last row and no-row flag in its
  // data bits.
  obf_drain_sequencer u_drain_sequencer (
    .clk           (clk),
    .rst_n         (reset_n),
    .d_valid       (d_valid),
    .d_marker      (d_marker),
    .d_row         (d_row),
    .d_last_row    (d_data[LOCAL_ROW_BITS-1:0]),
    .d_no_rows     (d_data[LOCAL_ROW_BITS]),
    .issue         (issue),
    .drain_request (drain_request),
    .drain_last    (drain_last),
    .drain_empty   (drain_empty),
    .drain_credit  (drain_credit)
  );

  // Read-add-write path
  obf_bank_datapath u_datapath (
    .clk               (clk),
    .rst_n             (reset_n),
    .issue             (issue),
    .issue_forward     (issue_forward),
    .d_marker          (d_marker),
    .d_row             (d_row),
    .d_data            (d_data),
    .r_valid           (r_valid),
    .r_row             (r_row),
    .m_valid           (m_valid),
    .m_row             (m_row),
    .a1_valid          (a1_valid),
    .a1_row            (a1_row),
    .a2_valid          (a2_valid),
    .a2_row            (a2_row),
    .a3_valid          (a3_valid),
    .a3_drain          (a3_drain),
    .a3_row            (a3_row),
    .lookup_touched    (lookup_touched),
    .touch_valid       (touch_valid),
    .touch_row         (touch_row),
    .touch_value       (touch_value),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data)
  );

  // First-touch store
  obf_first_touch u_first_touch (
    .clk            (clk),
    .rst_n          (reset_n),
    .lookup_row     (r_row),
    .lookup_touched (lookup_touched),
    .write_valid    (touch_valid),
    .write_row      (touch_row),
    .write_touched  (touch_value)
  );

  // Row memories, macro = local row [9:8]
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_memory
    obf_row_sram u_memory (
      .clk          (clk),
      .chip_enable  (memory_enable[macro]),
      .write_enable (memory_write[macro]),
      .address      (memory_address[macro]),
      .write_data   (memory_write_data),
      .read_data    (memory_read_data[macro])
    );
  end

endmodule
