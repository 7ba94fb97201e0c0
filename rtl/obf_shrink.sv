// ============================================================================
// obf_shrink.sv : shrink command, drain pointer and drain markers
// ============================================================================

module obf_shrink
  import obf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // Shrink command
  input  logic                              shrink_valid,
  input  logic [ROW_BITS-1:0]               shrink_bound,
  output logic                              shrink_ready,

  // Configuration sampled at acceptance
  input  logic [AXI_ADDR_BITS-1:5]          base_address,
  input  logic [AXI_ID_BITS-1:0]            axi_id,

  // Drain markers
  output logic                              marker_attach,
  output logic                              marker_cancel,
  output logic                              marker_ready,
  output logic [BANKS*LOCAL_ROW_BITS-1:0]   marker_first,
  output logic [BANKS*LOCAL_ROW_BITS-1:0]   marker_last,
  output logic [BANKS-1:0]                  marker_empty,
  input  logic                              marker_taken,

  // Drain, held from its start until the next acceptance
  output logic                              drain_start,
  output logic [ROW_BITS-1:0]               drain_first,
  output logic [ROW_BITS-1:0]               drain_last,
  output logic [3:0]                        drain_base_beat,
  output logic [AXI_ADDR_BITS-1:5]          drain_address,
  output logic [ROW_BITS-1:0]               drain_beats,
  output logic [AXI_ID_BITS-1:0]            drain_id,
  input  logic                              drain_sent,

  // Status and counter events
  output logic [ROW_BITS-1:0]               drain_pointer,
  output logic                              drain_busy,
  output logic                              shrink_accepted,
  output logic                              bound_error
);

  localparam int BANK_BITS = $clog2(BANKS);

  // ==========================================================================
  // Command acceptance
  // ==========================================================================

  logic                        ready_q;
  logic                        command_q;
  logic                        active_q;
  logic                        busy_q;
  logic                        marker_ready_q;
  logic [ROW_BITS-1:0]         pointer_q;
  logic [ROW_BITS-1:0]         first_q;
  logic [ROW_BITS-1:0]         last_q;
  logic [AXI_ADDR_BITS-1:5]    base_q;
  logic [AXI_ID_BITS-1:0]      id_q;

  logic                        accept;
  logic                        below_pointer;
  logic                        finished;

  assign accept        = shrink_valid & ready_q;
  assign below_pointer = last_q < first_q;
  assign bound_error   = command_q & below_pointer;
  assign drain_start   = command_q & !below_pointer;
  assign finished      = active_q & drain_sent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q        <= 1'b0;
      command_q      <= 1'b0;
      active_q       <= 1'b0;
      busy_q         <= 1'b0;
      marker_ready_q <= 1'b0;
      pointer_q      <= '0;
    end else begin
      ready_q        <= !accept & (command_q ? below_pointer : (!active_q | finished));
      command_q      <= accept;
      active_q       <= drain_start | (active_q & !finished);
      busy_q         <= accept | (busy_q & !bound_error & !finished);
      marker_ready_q <= drain_start | (marker_ready_q & !marker_taken);
      if (drain_start) begin
        pointer_q <= last_q + ROW_BITS'(1);
      end
    end
  end

  // These follow their sources while ready is set, so that they hold the
  // values of the accepting edge without shrink_valid in their enables.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      first_q <= pointer_q;
      last_q  <= shrink_bound;
      base_q  <= base_address;
      id_q    <= axi_id;
    end
  end

  assign shrink_ready    = ready_q & reset_n;
  assign marker_attach   = accept;
  assign marker_cancel   = bound_error;
  assign marker_ready    = marker_ready_q;
  assign drain_pointer   = pointer_q;
  assign drain_busy      = busy_q;
  assign shrink_accepted = command_q;

  // ==========================================================================
  // Marker contents
  // ==========================================================================

  // Each bank drains its own rows from first_q to last_q. The bounds are
  // found on global rows one bit wider, so that a bank with no row in the
  // range gets an end row equal to its first row. The contents are
  // registered at the drain's start, because they cross the spine to the
  // crossbar.
  logic [BANKS*LOCAL_ROW_BITS-1:0]  marker_first_q;
  logic [BANKS*LOCAL_ROW_BITS-1:0]  marker_last_q;
  logic [BANKS-1:0]                 marker_empty_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_marker

    logic [BANK_BITS-1:0]     first_offset;
    logic [BANK_BITS-1:0]     last_offset;
    logic [LOCAL_ROW_BITS:0]  first_local;
    logic [LOCAL_ROW_BITS:0]  end_local;

    assign first_offset = BANK_BITS'(bank) - first_q[BANK_BITS-1:0];
    assign last_offset  = last_q[BANK_BITS-1:0] - BANK_BITS'(bank);
    assign first_local  = (LOCAL_ROW_BITS+1)'(({1'b0, first_q} + (ROW_BITS+1)'(first_offset)) >> BANK_BITS);
    assign end_local    = (LOCAL_ROW_BITS+1)'(({1'b0, last_q} + (ROW_BITS+1)'(BANKS) - (ROW_BITS+1)'(last_offset)) >> BANK_BITS);

    always_ff @(posedge clk) begin
      if (drain_start) begin
        marker_first_q[bank*LOCAL_ROW_BITS +: LOCAL_ROW_BITS] <= first_local[LOCAL_ROW_BITS-1:0];
        marker_last_q[bank*LOCAL_ROW_BITS +: LOCAL_ROW_BITS]  <= end_local[LOCAL_ROW_BITS-1:0] - LOCAL_ROW_BITS'(1);
        marker_empty_q[bank]                                  <= end_local == first_local;
      end
    end

  end

  assign marker_first = marker_first_q;
  assign marker_last  = marker_last_q;
  assign marker_empty = marker_empty_q;

  // ==========================================================================
  // Drain description
  // ==========================================================================

  assign drain_first     = first_q;
  assign drain_last      = last_q;
  assign drain_base_beat = base_q[8:5];
  assign drain_address   = base_q + (AXI_ADDR_BITS-5)'(first_q[ROW_BITS-1:1]);
  assign drain_beats     = ROW_BITS'(last_q[ROW_BITS-1:1]) - ROW_BITS'(first_q[ROW_BITS-1:1]) + ROW_BITS'(1);
  assign drain_id        = id_q;

endmodule
