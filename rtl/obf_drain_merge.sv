// ============================================================================
// obf_drain_merge.sv : drain buffers, row-pair merge and staging memories
// ============================================================================

module obf_drain_merge
  import obf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // Bank drain outputs
  input  logic [BANKS-1:0]                  drain_valid,
  input  logic [BANKS*DATA_BITS-1:0]        drain_data,
  output logic [BANKS-1:0]                  drain_credit,

  // Drain
  input  logic                              drain_start,
  input  logic [ROW_BITS-1:0]               drain_first,
  input  logic [ROW_BITS-1:0]               drain_last,
  input  logic [3:0]                        drain_base_beat,
  output logic [1:0]                        rows_taken,

  // Staging buffers, read by the AXI master
  output logic [1:0]                        buffer_closed,
  output logic [1:0][6:0]                   buffer_beats,
  output logic [1:0]                        buffer_first_upper,
  output logic [1:0]                        buffer_last_lower,
  output logic [1:0]                        buffer_ends_drain,
  output logic [1:0][3:0]                   buffer_start_beat,
  input  logic [1:0]                        buffer_release,
  input  logic                              read_enable,
  input  logic                              read_buffer,
  input  logic [5:0]                        read_index,
  input  logic                              read_data_buffer,
  output logic [AXI_DATA_BITS-1:0]          read_data
);

  localparam int SLOT_BITS     = $clog2(DRAIN_CREDITS);
  localparam int COUNT_BITS    = $clog2(DRAIN_CREDITS + 1);
  localparam int STAGING_BEATS = 64;
  localparam int BANK_BITS     = $clog2(BANKS);

  // ==========================================================================
  // Drain buffers
  // ==========================================================================

  logic [BANKS-1:0]      available;
  logic [BANKS-1:0]      take;
  logic [DATA_BITS-1:0]  head_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_buffer

    logic [DATA_BITS-1:0]   slot_data_q [DRAIN_CREDITS];
    logic [SLOT_BITS-1:0]   write_slot_q;
    logic [SLOT_BITS-1:0]   read_slot_q;
    logic [COUNT_BITS-1:0]  count_q;
    logic                   credit_q;

    // The free slot at the write pointer captures the port every cycle, so
    // the long drain_valid wire never reaches the data enables.
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < DRAIN_CREDITS; slot++) begin
        if ((write_slot_q == SLOT_BITS'(slot)) & (count_q != COUNT_BITS'(DRAIN_CREDITS))) begin
          slot_data_q[slot] <= drain_data[bank*DATA_BITS +: DATA_BITS];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_slot_q <= '0;
        read_slot_q  <= '0;
        count_q      <= '0;
        credit_q     <= 1'b0;
      end else begin
        write_slot_q <= write_slot_q + SLOT_BITS'(drain_valid[bank]);
        read_slot_q  <= read_slot_q + SLOT_BITS'(take[bank]);
        count_q      <= count_q + COUNT_BITS'(drain_valid[bank]) - COUNT_BITS'(take[bank]);
        credit_q     <= take[bank];
      end
    end

    assign available[bank]    = count_q != '0;
    assign head_data[bank]    = slot_data_q[read_slot_q];
    assign drain_credit[bank] = credit_q;

  end

  // ==========================================================================
  // Row-pair merge
  // ==========================================================================

  logic                     active_q;
  logic [ROW_BITS-1:0]      next_row_q;
  logic                     fill_buffer_q;
  logic [5:0]               fill_index_q;
  logic [1:0]               closed_q;

  logic [BANK_BITS-1:0]     low_bank;
  logic [BANK_BITS-1:0]     high_bank;
  logic                     need_low;
  logic                     need_high;
  logic                     last_beat;
  logic                     fire;
  logic                     close;
  logic [AXI_DATA_BITS-1:0] beat_data;

  // Row r comes from bank r[1:0], so a beat takes banks 0 and 1 or 2 and 3
  assign low_bank  = {next_row_q[1], 1'b0};
  assign high_bank = {next_row_q[1], 1'b1};
  assign last_beat = next_row_q[ROW_BITS-1:1] == drain_last[ROW_BITS-1:1];
  assign need_low  = !next_row_q[0];
  assign need_high = !(last_beat & !drain_last[0]);

  assign fire = active_q
              & (!need_low | available[low_bank])
              & (!need_high | available[high_bank])
              & !closed_q[fill_buffer_q];

  assign close = fire & (last_beat | (fill_index_q == 6'(STAGING_BEATS - 1)));

  always_comb begin
    take            = '0;
    take[low_bank]  = fire & need_low;
    take[high_bank] = fire & need_high;
  end

  // A missing half is written as it stands and cleared at the AXI master
  assign beat_data  = {head_data[high_bank], head_data[low_bank]};
  assign rows_taken = {need_low & need_high & fire, (need_low ^ need_high) & fire};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q      <= 1'b0;
      fill_buffer_q <= 1'b0;
      fill_index_q  <= '0;
    end else begin
      active_q <= drain_start | (active_q & !(fire & last_beat));
      if (close) begin
        fill_buffer_q <= !fill_buffer_q;
        fill_index_q  <= '0;
      end else if (fire) begin
        fill_index_q  <= fill_index_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      next_row_q <= drain_first;
    end else if (fire) begin
      next_row_q <= {next_row_q[ROW_BITS-1:1] + (ROW_BITS-1)'(1), 1'b0};
    end
  end

  // ==========================================================================
  // Staging buffers
  // ==========================================================================

  // Each memory holds the beats of one drain at most, so that a lone row at
  // either end and the burst boundaries follow from a few fields per memory.
  logic [1:0][6:0]  beats_q;
  logic [1:0]       first_upper_q;
  logic [1:0]       last_lower_q;
  logic [1:0]       ends_drain_q;
  logic [1:0][3:0]  start_beat_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closed_q <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (close & (fill_buffer_q == 1'(buffer))) begin
          closed_q[buffer] <= 1'b1;
        end else if (buffer_release[buffer]) begin
          closed_q[buffer] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (fire & (fill_buffer_q == 1'(buffer)) & (fill_index_q == '0)) begin
        first_upper_q[buffer] <= !need_low;
        start_beat_q[buffer]  <= drain_base_beat + next_row_q[4:1];
      end
      if (close & (fill_buffer_q == 1'(buffer))) begin
        beats_q[buffer]       <= {1'b0, fill_index_q} + 7'd1;
        last_lower_q[buffer]  <= last_beat & !need_high;
        ends_drain_q[buffer]  <= last_beat;
      end
    end
  end

  assign buffer_closed      = closed_q;
  assign buffer_beats       = beats_q;
  assign buffer_first_upper = first_upper_q;
  assign buffer_last_lower  = last_lower_q;
  assign buffer_ends_drain  = ends_drain_q;
  assign buffer_start_beat  = start_beat_q;

  // Memories: the merge writes one while the AXI master reads the other
  logic [AXI_DATA_BITS-1:0] memory_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_memory

    logic write;
    logic read;

    assign write = fire & (fill_buffer_q == 1'(buffer));
    assign read  = read_enable & (read_buffer == 1'(buffer));

    obf_staging_sram u_sram (
      .clk        (clk),
      .enable     (write | read),
      .write      (write),
      .address    (write ? fill_index_q : read_index),
      .write_data (beat_data),
      .read_data  (memory_data[buffer])
    );

  end

  assign read_data = memory_data[read_data_buffer];

endmodule
