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

  // Drain, held until shrink_ready rises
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
  logic                        check_q;
  logic                        below_q;
  logic                        active_q;
  logic                        busy_q;
  logic                        marker_ready_q;
  logic [ROW_BITS-1:0]         pointer_q;
  logic [ROW_BITS-1:0]         first_q;
  logic [ROW_BITS-1:0]         last_q;
  logic [AXI_ADDR_BITS-1:5]    base_q;
  logic [AXI_ID_BITS-1:0]      id_q;

  logic                        accept;
  logic                        finished;

  // The bound is compared in the cycle after acceptance and acted on in the
  // next, so the decision that fans out across the spine leaves registers.
  assign accept        = shrink_valid & ready_q;
  assign marker_cancel = check_q & below_q;
  assign drain_start   = check_q & !below_q;
  assign finished      = active_q & drain_sent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q        <= 1'b0;
      command_q      <= 1'b0;
      check_q        <= 1'b0;
      active_q       <= 1'b0;
      busy_q         <= 1'b0;
      marker_ready_q <= 1'b0;
      pointer_q      <= '0;
    end else begin
      ready_q        <= !accept & !command_q & (check_q ? below_q : (!active_q | finished));
      command_q      <= accept;
      check_q        <= command_q;
      active_q       <= drain_start | (active_q & !finished);
      busy_q         <= accept | (busy_q & !marker_cancel & !finished);
      marker_ready_q <= drain_start | (marker_ready_q & !marker_taken);
      if (drain_start) begin
        pointer_q <= last_q + ROW_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    below_q <= last_q < first_q;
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
  assign marker_ready    = marker_ready_q;
  assign drain_pointer   = pointer_q;
  assign drain_busy      = busy_q;
  assign shrink_accepted = command_q;
  assign bound_error     = marker_cancel;

  // ==========================================================================
  // Marker contents
  // ==========================================================================

  // Each bank drains its own rows from first_q to last_q. A bank whose
  // index lies below that of the first row starts in the next group of
  // four, and one above that of the last row ends in the group before.
  // The bank has no row to drain when its end would come before its start.
  logic [BANKS*LOCAL_ROW_BITS-1:0]  marker_first_q;
  logic [BANKS*LOCAL_ROW_BITS-1:0]  marker_last_q;
  logic [BANKS-1:0]                 marker_empty_q;
  logic [BANKS-1:0]                 from_first;
  logic [BANKS-1:0]                 to_last;

  assign from_first = {BANKS{1'b1}} << first_q[BANK_BITS-1:0];
  assign to_last    = {BANKS{1'b1}} >> (BANK_BITS'(BANKS - 1) - last_q[BANK_BITS-1:0]);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_marker

    logic [LOCAL_ROW_BITS:0]    first_local;
    logic [LOCAL_ROW_BITS:0]    end_local;
    logic [LOCAL_ROW_BITS-1:0]  last_local;

    assign first_local = {1'b0, first_q[ROW_BITS-1:BANK_BITS]} + (LOCAL_ROW_BITS+1)'(!from_first[bank]);
    assign end_local   = {1'b0, last_q[ROW_BITS-1:BANK_BITS]} + (LOCAL_ROW_BITS+1)'(to_last[bank]);
    assign last_local  = last_q[ROW_BITS-1:BANK_BITS] - LOCAL_ROW_BITS'(!to_last[bank]);

    always_ff @(posedge clk) begin
      if (drain_start) begin
        marker_first_q[bank*LOCAL_ROW_BITS +: LOCAL_ROW_BITS] <= first_local[LOCAL_ROW_BITS-1:0];
        marker_last_q[bank*LOCAL_ROW_BITS +: LOCAL_ROW_BITS]  <= last_local;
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
