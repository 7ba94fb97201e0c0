// ============================================================================
// obf_lane_ingress.sv : lane capture and two-deep group FIFO
// ============================================================================

module obf_lane_ingress
  import obf_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  // Lanes
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES*ROW_BITS-1:0]    lane_row,
  input  logic [LANES*DATA_BITS-1:0]   lane_data,
  output logic [LANES-1:0]             lane_ready,

  // Drain marker placement
  input  logic                         marker_attach,
  input  logic                         marker_cancel,

  // Oldest group, towards the crossbar
  output logic [LANES-1:0]             head_valid,
  output logic [LANES*ROW_BITS-1:0]    head_row,
  output logic [LANES*DATA_BITS-1:0]   head_data,
  output logic                         head_marker,
  input  logic                         updates_taken,
  input  logic                         marker_taken,

  // Counter events
  output logic [2:0]                   accepted_count,
  output logic                         stall
);

  // ==========================================================================
  // Group FIFO
  // ==========================================================================

  logic                         ready_q;

  logic [LANES-1:0]             head_valid_q;
  logic [LANES*ROW_BITS-1:0]    head_row_q;
  logic [LANES*DATA_BITS-1:0]   head_data_q;
  logic                         head_marker_q;

  logic [LANES-1:0]             tail_valid_q;
  logic [LANES*ROW_BITS-1:0]    tail_row_q;
  logic [LANES*DATA_BITS-1:0]   tail_data_q;
  logic                         tail_marker_q;

  logic                         head_live;
  logic                         tail_live;
  logic                         head_done;
  logic                         write_head;
  logic                         write_tail;
  logic                         attach_head;
  logic                         attach_tail;

  logic [LANES-1:0]             head_valid_next;
  logic                         head_marker_next;
  logic [LANES-1:0]             tail_valid_next;
  logic                         tail_marker_next;

  assign head_live = (|head_valid_q) | head_marker_q;
  assign tail_live = (|tail_valid_q) | tail_marker_q;

  // The head leaves when it is empty or has sent its last part
  assign head_done = !head_live
                   | (updates_taken & !head_marker_q)
                   | marker_taken;

  // Every cycle with ready set writes a group, which may be empty
  assign write_head = ready_q & head_done & !tail_live;
  assign write_tail = ready_q & !write_head;

  // A marker follows the newest group accepted at or before its edge
  assign attach_head = marker_attach & (ready_q ? write_head : head_done);
  assign attach_tail = marker_attach & (ready_q ? write_tail : !head_done);

  always_comb begin
    if (write_head) begin
      head_valid_next  = lane_valid;
      head_marker_next = 1'b0;
    end else if (head_done) begin
      head_valid_next  = tail_valid_q;
      head_marker_next = tail_marker_q;
    end else if (updates_taken) begin
      head_valid_next  = '0;
      head_marker_next = head_marker_q;
    end else begin
      head_valid_next  = head_valid_q;
      head_marker_next = head_marker_q;
    end
    head_marker_next = (head_marker_next | attach_head) & !marker_cancel;
  end

  always_comb begin
    if (write_tail) begin
      tail_valid_next  = lane_valid;
      tail_marker_next = 1'b0;
    end else if (head_done) begin
      tail_valid_next  = '0;
      tail_marker_next = 1'b0;
    end else begin
      tail_valid_next  = tail_valid_q;
      tail_marker_next = tail_marker_q;
    end
    tail_marker_next = (tail_marker_next | attach_tail) & !marker_cancel;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q       <= 1'b0;
      head_valid_q  <= '0;
      head_marker_q <= 1'b0;
      tail_valid_q  <= '0;
      tail_marker_q <= 1'b0;
    end else begin
      ready_q       <= !(((|head_valid_next) | head_marker_next)
                       & ((|tail_valid_next) | tail_marker_next));
      head_valid_q  <= head_valid_next;
      head_marker_q <= head_marker_next;
      tail_valid_q  <= tail_valid_next;
      tail_marker_q <= tail_marker_next;
    end
  end

  // Rows and data
  always_ff @(posedge clk) begin
    if (write_head) begin
      head_row_q  <= lane_row;
      head_data_q <= lane_data;
    end else if (head_done) begin
      head_row_q  <= tail_row_q;
      head_data_q <= tail_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_tail) begin
      tail_row_q  <= lane_row;
      tail_data_q <= lane_data;
    end
  end

  assign lane_ready  = {LANES{ready_q & reset_n}};

  assign head_valid  = head_valid_q;
  assign head_row    = head_row_q;
  assign head_data   = head_data_q;
  assign head_marker = head_marker_q;

  // ==========================================================================
  // Counter events
  // ==========================================================================

  logic [2:0] accepted_count_q;
  logic       stall_q;
  logic [2:0] offered_count;

  always_comb begin
    offered_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      offered_count = offered_count + 3'(lane_valid[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_count_q <= '0;
      stall_q          <= 1'b0;
    end else begin
      accepted_count_q <= ready_q ? offered_count : 3'd0;
      stall_q          <= (|lane_valid) & !ready_q;
    end
  end

  assign accepted_count = accepted_count_q;
  assign stall          = stall_q;

endmodule
