// ============================================================================
// obf_axi_master.sv : AXI4 write master for drained rows
// ============================================================================

module obf_axi_master
  import obf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // Drain
  input  logic                              drain_start,
  input  logic [AXI_ADDR_BITS-1:5]          drain_address,
  input  logic [ROW_BITS-1:0]               drain_beats,
  input  logic [AXI_ID_BITS-1:0]            drain_id,
  output logic                              drain_sent,

  // Staging buffers
  input  logic [1:0]                        buffer_closed,
  input  logic [1:0][6:0]                   buffer_beats,
  input  logic [1:0]                        buffer_first_upper,
  input  logic [1:0]                        buffer_last_lower,
  input  logic [1:0]                        buffer_ends_drain,
  input  logic [1:0][3:0]                   buffer_start_beat,
  output logic [1:0]                        buffer_release,
  output logic                              read_enable,
  output logic                              read_buffer,
  output logic [5:0]                        read_index,
  output logic                              read_data_buffer,
  input  logic [AXI_DATA_BITS-1:0]          read_data,

  // Write address channel
  output logic                              m_axi_awvalid,
  input  logic                              m_axi_awready,
  output logic [AXI_ID_BITS-1:0]            m_axi_awid,
  output logic [AXI_ADDR_BITS-1:0]          m_axi_awaddr,
  output logic [7:0]                        m_axi_awlen,
  output logic [2:0]                        m_axi_awsize,
  output logic [1:0]                        m_axi_awburst,

  // Write data channel
  output logic                              m_axi_wvalid,
  input  logic                              m_axi_wready,
  output logic [AXI_DATA_BITS-1:0]          m_axi_wdata,
  output logic [AXI_DATA_BITS/8-1:0]        m_axi_wstrb,
  output logic                              m_axi_wlast,

  // Write response channel
  input  logic                              m_axi_bvalid,
  output logic                              m_axi_bready,
  input  logic [1:0]                        m_axi_bresp,

  output logic                              axi_error
);

  localparam int BEAT_BITS        = $clog2(BURST_BEATS);
  localparam int DRAIN_BURSTS     = TILE_ROWS / 2 / BURST_BEATS + 1;
  localparam int BURST_COUNT_BITS = $clog2(2 * DRAIN_BURSTS);
  localparam int HALF_STROBES     = AXI_DATA_BITS / 16;
  localparam int BLOCK_BITS       = AXI_ADDR_BITS - BEAT_BITS - 5;
  localparam int BLOCK_PARTS      = (BLOCK_BITS + 7) / 8;

  // ==========================================================================
  // Write address channel
  // ==========================================================================

  // Bursts end at the drain's last beat or at a 512-byte boundary, so every
  // burst after the first starts on such a boundary. A burst loads only into
  // an empty address register, which keeps awready out of the counters.
  logic [AXI_ADDR_BITS-1:5]   next_address_q;
  logic [ROW_BITS-1:0]        beats_left_q;
  logic                       bursts_left_q;
  logic                       awvalid_q;
  logic [AXI_ADDR_BITS-1:5]   awaddr_q;
  logic [BEAT_BITS-1:0]       awlen_q;
  logic [AXI_ID_BITS-1:0]     awid_q;

  logic [BEAT_BITS:0]         burst_room;
  logic                       final_burst;
  logic [BEAT_BITS:0]         burst_beats;
  logic [ROW_BITS-1:0]        beats_after;
  logic [BLOCK_BITS-1:0]      next_block;
  logic                       address_load;

  // The burst length, the remaining count and the next block are formed
  // side by side from registers and only selected at the end.
  assign burst_room   = (BEAT_BITS+1)'(BURST_BEATS) - (BEAT_BITS+1)'(next_address_q[BEAT_BITS+4:5]);
  assign final_burst  = beats_left_q <= ROW_BITS'(burst_room);
  assign burst_beats  = final_burst ? (BEAT_BITS+1)'(beats_left_q) : burst_room;
  assign beats_after  = final_burst ? '0 : beats_left_q - ROW_BITS'(burst_room);
  assign address_load = bursts_left_q & !awvalid_q;

  // The block number adds one a byte at a time, each byte's carry found
  // from the all-ones bytes below it, so no carry ripples over 31 bits.
  logic [BLOCK_BITS-1:0]      block;
  logic [BLOCK_PARTS-1:0]     block_carry;

  assign block = next_address_q[AXI_ADDR_BITS-1:BEAT_BITS+5];

  for (genvar part = 0; part < BLOCK_PARTS; part++) begin : g_block

    localparam int LOW   = 8 * part;
    localparam int WIDTH = (BLOCK_BITS - LOW < 8) ? BLOCK_BITS - LOW : 8;

    if (part == 0) begin : g_first
      assign block_carry[part] = 1'b1;
    end else begin : g_next
      assign block_carry[part] = block_carry[part-1] & (&block[LOW-8 +: 8]);
    end

    assign next_block[LOW +: WIDTH] = block[LOW +: WIDTH] + WIDTH'(block_carry[part]);

  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_left_q  <= '0;
      bursts_left_q <= 1'b0;
      awvalid_q     <= 1'b0;
    end else begin
      if (drain_start) begin
        beats_left_q  <= drain_beats;
        bursts_left_q <= 1'b1;
      end else if (address_load) begin
        beats_left_q  <= beats_after;
        bursts_left_q <= !final_burst;
      end
      if (address_load) begin
        awvalid_q <= 1'b1;
      end else if (m_axi_awready) begin
        awvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      next_address_q <= drain_address;
    end else if (address_load) begin
      next_address_q <= {next_block, BEAT_BITS'(0)};
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      awaddr_q <= next_address_q;
      awlen_q  <= BEAT_BITS'(burst_beats - 1'b1);
      awid_q   <= drain_id;
    end
  end

  assign m_axi_awvalid = awvalid_q & reset_n;
  assign m_axi_awid    = awid_q;
  assign m_axi_awaddr  = {awaddr_q, 5'b0};
  assign m_axi_awlen   = 8'(awlen_q);
  assign m_axi_awsize  = 3'b101;
  assign m_axi_awburst = 2'b01;

  // ==========================================================================
  // Staging reads
  // ==========================================================================

  logic                       read_buffer_q;
  logic [5:0]                 read_index_q;
  logic                       burst_opens_q;

  logic                       stage_full_q;
  logic                       stage_buffer_q;
  logic                       stage_low_q;
  logic                       stage_high_q;
  logic                       stage_last_q;
  logic                       stage_first_q;
  logic                       stage_release_q;
  logic                       stage_end_q;

  logic                       wvalid_q;
  logic [AXI_DATA_BITS-1:0]   wdata_q;
  logic                       wstrb_low_q;
  logic                       wstrb_high_q;
  logic                       wlast_q;
  logic                       wend_q;

  logic [BURST_COUNT_BITS-1:0] open_bursts_q;
  logic                        address_done_q;
  logic                        burst_started_q;

  logic                       stage_move;
  logic                       fetch;
  logic                       final_beat;
  logic [3:0]                 beat_position;
  logic                       beat_low;
  logic                       beat_high;
  logic                       beat_last;

  // A burst's first beat waits in the stage until its address is loaded,
  // never for the address handshake, since a slave may wait for WVALID
  // before it asserts AWREADY. The open-burst count takes the load and the
  // first beat one cycle late, from registers, and the burst started in the
  // last cycle is taken off here.
  assign stage_move = stage_full_q
                    & (!wvalid_q | m_axi_wready)
                    & (!stage_first_q | (open_bursts_q > BURST_COUNT_BITS'(burst_started_q)));

  // The memory output holds the staged beat, so a read starts only when
  // the stage is empty or moves on at this edge.
  assign fetch = buffer_closed[read_buffer_q] & (!stage_full_q | stage_move);

  assign final_beat    = {1'b0, read_index_q} == buffer_beats[read_buffer_q] - 7'd1;
  assign beat_position = buffer_start_beat[read_buffer_q] + read_index_q[3:0];
  assign beat_low      = !((read_index_q == '0) & buffer_first_upper[read_buffer_q]);
  assign beat_high     = !(final_beat & buffer_last_lower[read_buffer_q]);
  assign beat_last     = (beat_position == 4'hF) | (final_beat & buffer_ends_drain[read_buffer_q]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_buffer_q   <= 1'b0;
      read_index_q    <= '0;
      burst_opens_q   <= 1'b1;
      stage_full_q    <= 1'b0;
      wvalid_q        <= 1'b0;
      open_bursts_q   <= '0;
      address_done_q  <= 1'b0;
      burst_started_q <= 1'b0;
    end else begin
      if (fetch) begin
        read_buffer_q <= final_beat ? !read_buffer_q : read_buffer_q;
        read_index_q  <= final_beat ? 6'd0 : read_index_q + 6'd1;
        burst_opens_q <= beat_last;
      end
      stage_full_q    <= fetch | (stage_full_q & !stage_move);
      if (stage_move) begin
        wvalid_q <= 1'b1;
      end else if (m_axi_wready) begin
        wvalid_q <= 1'b0;
      end
      open_bursts_q   <= open_bursts_q
                       + BURST_COUNT_BITS'(address_done_q)
                       - BURST_COUNT_BITS'(burst_started_q);
      address_done_q  <= address_load;
      burst_started_q <= stage_move & stage_first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      stage_buffer_q  <= read_buffer_q;
      stage_low_q     <= beat_low;
      stage_high_q    <= beat_high;
      stage_last_q    <= beat_last;
      stage_first_q   <= burst_opens_q;
      stage_release_q <= final_beat;
      stage_end_q     <= final_beat & buffer_ends_drain[read_buffer_q];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      wdata_q <= read_data & {{AXI_DATA_BITS/2{stage_high_q}}, {AXI_DATA_BITS/2{stage_low_q}}};
    end
  end

  // Strobes and last are cleared by reset so that no control output is
  // unknown before the first beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wstrb_low_q  <= 1'b0;
      wstrb_high_q <= 1'b0;
      wlast_q      <= 1'b0;
      wend_q       <= 1'b0;
    end else if (stage_move) begin
      wstrb_low_q  <= stage_low_q;
      wstrb_high_q <= stage_high_q;
      wlast_q      <= stage_last_q;
      wend_q       <= stage_end_q;
    end
  end

  always_comb begin
    buffer_release                 = '0;
    buffer_release[stage_buffer_q] = stage_move & stage_release_q;
  end

  assign read_enable      = fetch;
  assign read_buffer      = read_buffer_q;
  assign read_index       = read_index_q;
  assign read_data_buffer = stage_buffer_q;

  assign drain_sent   = wvalid_q & m_axi_wready & wend_q;

  assign m_axi_wvalid = wvalid_q & reset_n;
  assign m_axi_wdata  = wdata_q;
  assign m_axi_wstrb  = {{HALF_STROBES{wstrb_high_q}}, {HALF_STROBES{wstrb_low_q}}};
  assign m_axi_wlast  = wlast_q;

  // ==========================================================================
  // Write response channel
  // ==========================================================================

  // The ready output is the reset synchronizer's flop itself, so that it is
  // set in every cycle out of reset.
  logic response_error_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_error_q <= 1'b0;
    end else begin
      response_error_q <= m_axi_bvalid & (m_axi_bresp != 2'b00);
    end
  end

  assign m_axi_bready = reset_n;
  assign axi_error    = response_error_q;

endmodule
