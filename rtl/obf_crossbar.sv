// ============================================================================
// obf_crossbar.sv : bank queues, ingress credits and transport registers
// ============================================================================

module obf_crossbar
  import obf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // Oldest group
  input  logic [LANES-1:0]                  head_valid,
  input  logic [LANES*ROW_BITS-1:0]         head_row,
  input  logic [LANES*DATA_BITS-1:0]        head_data,
  input  logic                              head_marker,
  output logic                              updates_taken,
  output logic                              marker_taken,

  // Drain marker contents
  input  logic                              marker_ready,
  input  logic [BANKS*LOCAL_ROW_BITS-1:0]   marker_first,
  input  logic [BANKS*LOCAL_ROW_BITS-1:0]   marker_last,
  input  logic [BANKS-1:0]                  marker_empty,

  // Bank ingress
  output logic [BANKS-1:0]                  in_valid,
  output logic [BANKS-1:0]                  in_marker,
  output logic [BANKS*LOCAL_ROW_BITS-1:0]   in_row,
  output logic [BANKS*DATA_BITS-1:0]        in_data,
  input  logic [BANKS-1:0]                  in_credit
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SLOT_BITS   = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(INGRESS_DEPTH + 1);
  localparam int BANK_BITS   = $clog2(BANKS);
  localparam int DEMAND_BITS = $clog2(LANES + 1);

  // ==========================================================================
  // Group dispatch
  // ==========================================================================

  logic [BANK_BITS-1:0]       lane_bank  [LANES];
  logic [LOCAL_ROW_BITS-1:0]  lane_local [LANES];
  logic [DATA_BITS-1:0]       lane_data  [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane]  = head_row[lane*ROW_BITS +: BANK_BITS];
      lane_local[lane] = head_row[lane*ROW_BITS+BANK_BITS +: LOCAL_ROW_BITS];
      lane_data[lane]  = head_data[lane*DATA_BITS +: DATA_BITS];
    end
  end

  logic [BANKS-1:0] fits_updates;
  logic [BANKS-1:0] fits_marker;

  // A group goes only as a whole, and its marker one cycle after it
  assign updates_taken = (|head_valid) & (&fits_updates);
  assign marker_taken  = !(|head_valid) & head_marker & marker_ready & (&fits_marker);

  // ==========================================================================
  // Bank queues
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic [LANES-1:0]           hit;
    logic [DEMAND_BITS-1:0]     demand;
    logic [SLOT_BITS-1:0]       lane_slot [LANES];
    logic [LANES-1:0]           slot_lane [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0]     slot_write;
    logic [LOCAL_ROW_BITS-1:0]  slot_row  [QUEUE_DEPTH];
    logic [DATA_BITS-1:0]       slot_data [QUEUE_DEPTH];
    logic [DEMAND_BITS-1:0]     entering;
    logic                       send;

    logic                       queue_marker [QUEUE_DEPTH];
    logic [LOCAL_ROW_BITS-1:0]  queue_row    [QUEUE_DEPTH];
    logic [DATA_BITS-1:0]       queue_data   [QUEUE_DEPTH];
    logic [SLOT_BITS-1:0]       write_slot_q;
    logic [SLOT_BITS-1:0]       read_slot_q;
    logic [COUNT_BITS-1:0]      count_q;
    logic [CREDIT_BITS-1:0]     credit_q;
    logic                       credit_return_q;

    // Updates of the head group for this bank, in lane order
    always_comb begin
      demand = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        hit[lane]       = head_valid[lane] & (lane_bank[lane] == BANK_BITS'(bank));
        lane_slot[lane] = write_slot_q + SLOT_BITS'(demand);
        demand          = demand + DEMAND_BITS'(hit[lane]);
      end
    end

    always_comb begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          slot_lane[slot][lane] = hit[lane] & (lane_slot[lane] == SLOT_BITS'(slot));
        end
      end
    end

    // Room counts the entry that leaves in the same cycle
    assign send = (count_q != '0) & (credit_q != '0);

    assign fits_updates[bank] = (COUNT_BITS+1)'(demand) + (COUNT_BITS+1)'(count_q)
                              <= (COUNT_BITS+1)'(QUEUE_DEPTH) + (COUNT_BITS+1)'(send);
    assign fits_marker[bank]  = (count_q != COUNT_BITS'(QUEUE_DEPTH)) | send;

    assign entering = updates_taken ? demand : DEMAND_BITS'(marker_taken);

    // Slot contents, a marker carrying its last row in the data field
    always_comb begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        slot_write[slot] = (updates_taken & (|slot_lane[slot]))
                         | (marker_taken & (write_slot_q == SLOT_BITS'(slot)));
        slot_row[slot]   = '0;
        slot_data[slot]  = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          slot_row[slot]  = slot_row[slot] | ({LOCAL_ROW_BITS{slot_lane[slot][lane]}} & lane_local[lane]);
          slot_data[slot] = slot_data[slot] | ({DATA_BITS{slot_lane[slot][lane]}} & lane_data[lane]);
        end
        if (marker_taken) begin
          slot_row[slot]                      = marker_first[bank*LOCAL_ROW_BITS +: LOCAL_ROW_BITS];
          slot_data[slot][LOCAL_ROW_BITS-1:0] = marker_last[bank*LOCAL_ROW_BITS +: LOCAL_ROW_BITS];
          slot_data[slot][LOCAL_ROW_BITS]     = marker_empty[bank];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (slot_write[slot]) begin
          queue_marker[slot] <= marker_taken;
          queue_row[slot]    <= slot_row[slot];
          queue_data[slot]   <= slot_data[slot];
        end
      end
    end

    // Pointers, occupancy and credits
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_slot_q    <= '0;
        read_slot_q     <= '0;
        count_q         <= '0;
        credit_q        <= CREDIT_BITS'(INGRESS_DEPTH);
        credit_return_q <= 1'b0;
      end else begin
        write_slot_q    <= write_slot_q + SLOT_BITS'(entering);
        read_slot_q     <= read_slot_q + SLOT_BITS'(send);
        count_q         <= count_q + COUNT_BITS'(entering) - COUNT_BITS'(send);
        credit_q        <= credit_q - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return_q);
        credit_return_q <= in_credit[bank];
      end
    end

    // ========================================================================
    // Transport register
    // ========================================================================

    logic                       in_valid_q;
    logic                       in_marker_q;
    logic [LOCAL_ROW_BITS-1:0]  in_row_q;
    logic [DATA_BITS-1:0]       in_data_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        in_valid_q <= 1'b0;
      end else begin
        in_valid_q <= send;
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        in_marker_q <= queue_marker[read_slot_q];
        in_row_q    <= queue_row[read_slot_q];
        in_data_q   <= queue_data[read_slot_q];
      end
    end

    assign in_valid[bank]                                  = in_valid_q;
    assign in_marker[bank]                                 = in_marker_q;
    assign in_row[bank*LOCAL_ROW_BITS +: LOCAL_ROW_BITS]   = in_row_q;
    assign in_data[bank*DATA_BITS +: DATA_BITS]            = in_data_q;

  end

endmodule
