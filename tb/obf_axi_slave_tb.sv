// ============================================================================
// obf_axi_slave_tb.sv : whole drains into address-late AXI4 slaves
// ============================================================================

`timescale 1ns/1ps

module obf_axi_slave_tb;

  import obf_model_pkg::row_t;
  import obf_model_pkg::row_add;

  // ==========================================================================
  // Ports of the buffet
  // ==========================================================================

  logic           clk     = 0;
  logic           pclk    = 0;
  logic           rst_n   = 0;
  logic           presetn = 0;

  logic [3:0]     lane_valid = '0;
  logic [47:0]    lane_row   = '0;
  logic [511:0]   lane_data  = '0;
  logic [3:0]     lane_ready;

  logic           shrink_valid = 0;
  logic [11:0]    shrink_bound = '0;
  logic           shrink_ready;

  logic           m_axi_awvalid;
  logic           m_axi_awready = 0;
  logic [3:0]     m_axi_awid;
  logic [39:0]    m_axi_awaddr;
  logic [7:0]     m_axi_awlen;
  logic [2:0]     m_axi_awsize;
  logic [1:0]     m_axi_awburst;
  logic           m_axi_wvalid;
  logic           m_axi_wready  = 1;
  logic [255:0]   m_axi_wdata;
  logic [31:0]    m_axi_wstrb;
  logic           m_axi_wlast;
  logic           m_axi_bvalid  = 0;
  logic           m_axi_bready;
  logic [3:0]     m_axi_bid     = '0;
  logic [1:0]     m_axi_bresp   = '0;

  logic           apb_psel    = 0;
  logic           apb_penable = 0;
  logic           apb_pwrite  = 0;
  logic [11:0]    apb_paddr   = '0;
  logic [31:0]    apb_pwdata  = '0;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;

  logic           scan_en = 0;
  logic [56:0]    scan_in = '0;
  logic [56:0]    scan_out;

  obf dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .lane_valid    (lane_valid),
    .lane_row      (lane_row),
    .lane_data     (lane_data),
    .lane_ready    (lane_ready),
    .shrink_valid  (shrink_valid),
    .shrink_bound  (shrink_bound),
    .shrink_ready  (shrink_ready),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Register map and settings
  // ==========================================================================

  localparam logic [11:0] ADDRESS_STATUS        = 12'h004;
  localparam logic [11:0] ADDRESS_BASE_LO       = 12'h008;
  localparam logic [11:0] ADDRESS_BASE_HI       = 12'h00C;
  localparam logic [11:0] ADDRESS_AXI_ID        = 12'h010;
  localparam logic [11:0] ADDRESS_DRAIN_POINTER = 12'h014;
  localparam logic [11:0] ADDRESS_UPDATE_COUNT  = 12'h020;
  localparam logic [11:0] ADDRESS_ROW_COUNT     = 12'h024;
  localparam logic [11:0] ADDRESS_SHRINK_COUNT  = 12'h02C;
  localparam logic [11:0] ADDRESS_ERROR_COUNT   = 12'h030;

  // The base is 32-byte aligned but sits 352 bytes into a 512-byte block,
  // so that the first burst of a drain from row 0 holds five beats.
  localparam logic [31:0] BASE_LO_VALUE         = 32'h0001_2360;
  localparam logic [31:0] BASE_HI_VALUE         = 32'h0000_005A;
  localparam logic [3:0]  AXI_ID_VALUE          = 4'hA;
  localparam logic [39:0] BASE_ADDRESS          = {BASE_HI_VALUE[7:0], BASE_LO_VALUE};

  localparam int          TILE_ROWS             = 4096;
  localparam int          READY_EDGES           = 4;
  localparam int          SHRINK_READY_EDGES    = 8;
  localparam int          RESPONSE_EDGES        = 3;
  localparam int          STALL_LIMIT           = 2000;
  localparam int          CYCLE_LIMIT           = 60000;
  localparam int          PRINT_LIMIT           = 20;

  localparam real         APB_INPUT_DELAY_NS    = 1.0;
  localparam real         APB_PERIOD_NS         = 10.0;
  localparam real         RESET_LENGTH_NS       = 100.0;

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  real    core_period_ns = 1.111;
  real    input_delay_ns = 0.3;
  int     failures       = 0;
  bit     finished       = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("mismatch at %0t: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, failures);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    if (!$value$plusargs("test=%s", test_name))
      test_name = "awready_after_wvalid";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    if (core_period_ns < 1.2)
      input_delay_ns = core_period_ns / 4.0;
    forever begin
      #(core_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : apb_clock
    #2.7;
    forever begin
      pclk = 1;
      #(APB_PERIOD_NS / 2.0);
      pclk = 0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output bit error, output logic [31:0] read_data);
    @(posedge pclk);
    #(APB_INPUT_DELAY_NS);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;

    @(posedge pclk);
    #(APB_INPUT_DELAY_NS);
    apb_penable = 1;
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
      #(APB_INPUT_DELAY_NS);
    end
    error     = apb_pslverr;
    read_data = apb_prdata;

    @(posedge pclk);
    #(APB_INPUT_DELAY_NS);
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value_expected);
    bit          error;
    logic [31:0] value;
    apb_access(0, address, 32'h0, error, value);
    if (error !== 1'b0 || value !== value_expected)
      fail($sformatf("read of 0x%03h gave pslverr %0d data 0x%08h, expected 0x%08h",
                     address, error, value, value_expected));
  endtask

  task automatic expect_read_masked(logic [11:0] address, logic [31:0] mask, logic [31:0] value_expected);
    bit          error;
    logic [31:0] value;
    apb_access(0, address, 32'h0, error, value);
    if (error !== 1'b0 || (value & mask) !== value_expected)
      fail($sformatf("read of 0x%03h gave pslverr %0d data 0x%08h, expected 0x%08h in mask 0x%08h",
                     address, error, value, value_expected, mask));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data);
    bit          error;
    logic [31:0] value;
    apb_access(1, address, data, error, value);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h gave pslverr %0d", data, address, error));
  endtask

  // ==========================================================================
  // Update data
  // ==========================================================================

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  // Normal values from 1/16 to 16 of either sign
  function automatic logic [31:0] random_value();
    longint unsigned bits = next_random();
    return {bits[40], 8'(123 + bits[35:32] % 8), bits[22:0]};
  endfunction

  function automatic row_t random_row();
    row_t row;
    for (int element = 0; element < 4; element++)
      row[32*element +: 32] = random_value();
    return row;
  endfunction

  // ==========================================================================
  // Tile model
  // ==========================================================================

  typedef struct {
    logic [3:0]   valid;
    logic [47:0]  rows;
    logic [511:0] data;
  } lane_group_t;

  typedef struct {
    logic [39:0]  address;
    logic [7:0]   length;
    logic [3:0]   id;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } beat_t;

  row_t         tile_rows [TILE_ROWS];
  lane_group_t  lane_queue[$];
  burst_t       expected_bursts[$];
  beat_t        expected_beats[$];
  int           drain_pointer = 0;

  function automatic void queue_group(int row0, int row1, int row2, int row3, logic [3:0] valid);
    lane_group_t group;
    int          rows[4] = '{row0, row1, row2, row3};
    group.valid = valid;
    group.rows  = '0;
    group.data  = '0;
    for (int lane = 0; lane < 4; lane++) begin
      group.rows[12*lane +: 12] = 12'(rows[lane]);
      if (valid[lane])
        group.data[128*lane +: 128] = random_row();
    end
    lane_queue.push_back(group);
  endfunction

  // Four rows a group in list order, so that each lane sees every bank
  function automatic void queue_rows(int rows[$]);
    for (int index = 0; index < rows.size(); index += 4) begin
      int         group_rows[4];
      logic [3:0] valid = '0;
      for (int lane = 0; lane < 4; lane++) begin
        group_rows[lane] = 0;
        if (index + lane < rows.size()) begin
          group_rows[lane] = rows[index + lane];
          valid[lane]      = 1;
        end
      end
      queue_group(group_rows[0], group_rows[1], group_rows[2], group_rows[3], valid);
    end
  endfunction

  function automatic void queue_random_rows(int count, int first, int last);
    int rows[$];
    for (int index = 0; index < count; index++)
      rows.push_back(first + random_below(last - first + 1));
    queue_rows(rows);
  endfunction

  // Beats and bursts of rows first to last, and the rows cleared
  function automatic void plan_drain(int first, int last, output int beats, output int bursts);
    int          burst_beats = 0;
    logic [39:0] burst_address;
    beats  = 0;
    bursts = 0;
    for (int pair = first / 2; pair <= last / 2; pair++) begin
      beat_t       beat;
      logic [39:0] address = BASE_ADDRESS + 40'(32 * pair);
      int          low_row  = 2 * pair;
      int          high_row = 2 * pair + 1;
      beat.data   = '0;
      beat.strobe = '0;
      if (low_row >= first) begin
        beat.data[127:0]  = tile_rows[low_row];
        beat.strobe[15:0] = 16'hFFFF;
      end
      if (high_row <= last) begin
        beat.data[255:128] = tile_rows[high_row];
        beat.strobe[31:16] = 16'hFFFF;
      end
      if (burst_beats == 0)
        burst_address = address;
      burst_beats++;
      beat.last = (pair == last / 2) || ((address + 40'd32) % 40'd512 == 0);
      expected_beats.push_back(beat);
      beats++;
      if (beat.last) begin
        expected_bursts.push_back('{address: burst_address, length: 8'(burst_beats - 1), id: AXI_ID_VALUE});
        bursts++;
        burst_beats = 0;
      end
    end
    for (int row = first; row <= last; row++)
      tile_rows[row] = '0;
  endfunction

  // ==========================================================================
  // Port state
  // ==========================================================================

  // Values driven or seen before the edge that just passed
  typedef struct {
    logic [3:0]   lane_valid;
    logic         lane_ready;
    logic         shrink_valid;
    logic         shrink_ready;
    logic [11:0]  shrink_bound;
    logic         awvalid;
    logic         awready;
    logic [39:0]  awaddr;
    logic [7:0]   awlen;
    logic [2:0]   awsize;
    logic [1:0]   awburst;
    logic [3:0]   awid;
    logic         wvalid;
    logic         wready;
    logic [255:0] wdata;
    logic [31:0]  wstrb;
    logic         wlast;
    logic         bvalid;
    logic         bready;
  } port_sample_t;

  port_sample_t previous;

  longint cycle              = 0;
  longint last_progress      = 0;
  int     edges_out_of_reset = 0;
  bit     lane_ready_seen    = 0;
  bit     shrink_ready_seen  = 0;

  // Commands
  bit     command_request    = 0;
  bit     command_with_group = 0;
  int     command_bound      = 0;
  longint command_edge       = 0;
  int     commands_accepted  = 0;

  // Drain in progress
  bit     drain_pending      = 0;
  bit     drain_settled      = 0;
  bit     last_beat_taken    = 0;
  bit     drain_ended        = 0;
  bit     late_reported      = 0;
  longint last_beat_edge     = 0;
  longint drain_end_edge     = 0;
  int     drain_first        = 0;
  int     drain_last         = 0;
  int     planned_beats      = 0;
  int     planned_bursts     = 0;
  int     drain_beats        = 0;
  int     drain_addresses    = 0;
  int     drain_lasts        = 0;

  // Totals since the core reset
  int     updates_accepted   = 0;
  int     rows_drained       = 0;
  int     beats_total        = 0;
  int     addresses_total    = 0;
  int     bursts_started     = 0;
  int     bursts_finished    = 0;
  int     responses_total    = 0;
  int     beat_in_burst      = 0;
  int     order_checked      = -1;
  int     beats_ahead        = 0;
  int     address_waits      = 0;
  longint last_response_edge = 0;
  longint address_edge   [int];
  longint last_edge      [int];
  logic [3:0] address_id [int];

  function automatic void reset_port_state();
    lane_valid         = '0;
    shrink_valid       = 0;
    m_axi_bvalid       = 0;
    m_axi_awready      = 0;
    m_axi_wready       = 1;
    lane_queue.delete();
    expected_bursts.delete();
    expected_beats.delete();
    for (int row = 0; row < TILE_ROWS; row++)
      tile_rows[row] = '0;
    drain_pointer      = 0;
    edges_out_of_reset = 0;
    lane_ready_seen    = 0;
    shrink_ready_seen  = 0;
    command_request    = 0;
    drain_pending      = 0;
    updates_accepted   = 0;
    rows_drained       = 0;
    commands_accepted  = 0;
    beats_total        = 0;
    addresses_total    = 0;
    bursts_started     = 0;
    bursts_finished    = 0;
    responses_total    = 0;
    beat_in_burst      = 0;
    order_checked      = -1;
    beats_ahead        = 0;
    address_waits      = 0;
    address_edge.delete();
    last_edge.delete();
    address_id.delete();
  endfunction

  // ==========================================================================
  // Handshakes at the edge just passed
  // ==========================================================================

  function automatic void take_lanes();
    lane_group_t group;
    if (previous.lane_valid == '0 || previous.lane_ready !== 1'b1)
      return;
    group = lane_queue.pop_front();
    for (int lane = 0; lane < 4; lane++) begin
      if (group.valid[lane]) begin
        int row = int'(group.rows[12*lane +: 12]);
        tile_rows[row] = row_add(tile_rows[row], group.data[128*lane +: 128]);
        updates_accepted++;
      end
    end
    lane_valid    = '0;
    last_progress = cycle;
  endfunction

  function automatic void take_command();
    int bound;
    if (previous.shrink_valid !== 1'b1 || previous.shrink_ready !== 1'b1)
      return;
    bound = int'(previous.shrink_bound);
    if (command_with_group && (lane_queue.size() != 0 || previous.lane_valid == '0))
      fail("the last update group was not accepted at the command's edge");
    if (bound < drain_pointer)
      fail($sformatf("bench error: bound %0d below the pointer %0d", bound, drain_pointer));
    drain_first     = drain_pointer;
    drain_last      = bound;
    plan_drain(drain_first, drain_last, planned_beats, planned_bursts);
    drain_pointer   = (bound + 1) % TILE_ROWS;
    rows_drained   += drain_last - drain_first + 1;
    commands_accepted++;
    command_edge    = cycle;
    command_request = 0;
    shrink_valid    = 0;
    drain_pending   = 1;
    drain_settled   = 0;
    drain_ended     = 0;
    last_beat_taken = 0;
    late_reported   = 0;
    drain_beats     = 0;
    drain_addresses = 0;
    drain_lasts     = 0;
    last_progress   = cycle;
  endfunction

  function automatic void take_address();
    burst_t expected;
    if (previous.awvalid === 1'b1 && previous.awready !== 1'b1)
      address_waits++;
    if (previous.awvalid !== 1'b1 || previous.awready !== 1'b1)
      return;
    last_progress = cycle;
    if (previous.awready === 1'b1 && previous.wvalid !== 1'b1 && test_name == "awready_after_wvalid")
      fail("bench error: AWREADY without WVALID");
    if (previous.awsize !== 3'b101 || previous.awburst !== 2'b01)
      fail($sformatf("write address 0x%010h with AWSIZE %b and AWBURST %b", previous.awaddr,
                     previous.awsize, previous.awburst));
    if (expected_bursts.size() == 0) begin
      fail($sformatf("write address 0x%010h with no burst expected", previous.awaddr));
    end else begin
      expected = expected_bursts.pop_front();
      if (previous.awaddr !== expected.address || previous.awlen !== expected.length ||
          previous.awid !== expected.id)
        fail($sformatf("burst %0d: address 0x%010h AWLEN %0d AWID 0x%h, expected 0x%010h %0d 0x%h",
                       addresses_total, previous.awaddr, previous.awlen, previous.awid,
                       expected.address, expected.length, expected.id));
    end
    address_edge[addresses_total] = cycle;
    address_id[addresses_total]   = previous.awid;
    addresses_total++;
    drain_addresses++;
  endfunction

  function automatic void take_beat();
    beat_t expected;
    if (previous.wvalid !== 1'b1 || previous.wready !== 1'b1)
      return;
    last_progress = cycle;
    if (beat_in_burst == 0) begin
      if (addresses_total <= bursts_started)
        beats_ahead++;
      bursts_started++;
    end
    if (expected_beats.size() == 0) begin
      fail($sformatf("write beat with no beat expected, strobes 0x%08h", previous.wstrb));
    end else begin
      expected = expected_beats.pop_front();
      if (previous.wdata !== expected.data || previous.wstrb !== expected.strobe ||
          previous.wlast !== expected.last)
        fail($sformatf("beat %0d of rows %0d to %0d: data %h strobes 0x%08h last %b, expected %h 0x%08h %b",
                       drain_beats, drain_first, drain_last, previous.wdata, previous.wstrb,
                       previous.wlast, expected.data, expected.strobe, expected.last));
    end
    beats_total++;
    drain_beats++;
    if (previous.wlast === 1'b1) begin
      last_edge[bursts_finished] = cycle;
      bursts_finished++;
      drain_lasts++;
      beat_in_burst = 0;
    end else begin
      beat_in_burst++;
    end
    if (drain_pending && drain_beats == planned_beats) begin
      last_beat_taken = 1;
      last_beat_edge  = cycle;
    end
  endfunction

  function automatic void take_response();
    if (previous.bvalid !== 1'b1 || previous.bready !== 1'b1)
      return;
    last_progress      = cycle;
    last_response_edge = cycle;
    responses_total++;
    m_axi_bvalid = 0;
  endfunction

  // ==========================================================================
  // Checks of the outputs after the edge
  // ==========================================================================

  function automatic void check_outputs();
    // Ready after reset
    if (lane_ready !== 4'h0 && lane_ready !== 4'hF)
      fail($sformatf("lane_ready is %b", lane_ready));
    if (lane_ready === 4'hF)
      lane_ready_seen = 1;
    if (shrink_ready === 1'b1)
      shrink_ready_seen = 1;
    if (edges_out_of_reset == READY_EDGES && !(lane_ready_seen && shrink_ready_seen))
      fail($sformatf("lane_ready %b and shrink_ready %b still low %0d edges after rst_n rose",
                     lane_ready, shrink_ready, READY_EDGES));
    if (lane_ready_seen && m_axi_bready !== 1'b1)
      fail($sformatf("m_axi_bready is %b out of reset", m_axi_bready));
    if ($isunknown({shrink_ready, m_axi_awvalid, m_axi_wvalid}))
      fail($sformatf("unknown handshake output: shrink_ready %b awvalid %b wvalid %b",
                     shrink_ready, m_axi_awvalid, m_axi_wvalid));

    // Held transfers
    if (previous.awvalid === 1'b1 && previous.awready !== 1'b1 &&
        (m_axi_awvalid !== 1'b1 || m_axi_awaddr !== previous.awaddr || m_axi_awlen !== previous.awlen ||
         m_axi_awid !== previous.awid || m_axi_awsize !== previous.awsize || m_axi_awburst !== previous.awburst))
      fail("write address changed or dropped before AWREADY");
    if (previous.wvalid === 1'b1 && previous.wready !== 1'b1 &&
        (m_axi_wvalid !== 1'b1 || m_axi_wdata !== previous.wdata || m_axi_wstrb !== previous.wstrb ||
         m_axi_wlast !== previous.wlast))
      fail("write beat changed or dropped before WREADY");

    // Address no later than the first beat
    if (m_axi_wvalid === 1'b1 && beat_in_burst == 0 && order_checked < bursts_finished) begin
      order_checked = bursts_finished;
      if (!(addresses_total > bursts_finished || (addresses_total == bursts_finished && m_axi_awvalid === 1'b1)))
        fail($sformatf("burst %0d: WVALID of its first beat rose before its AWVALID", bursts_finished));
    end

    // Drain end
    if (drain_pending && !drain_ended) begin
      if (shrink_ready === 1'b1 && cycle == command_edge)
        fail("shrink_ready did not fall at the edge that accepted the command");
      else if (shrink_ready === 1'b1 && !last_beat_taken)
        fail($sformatf("shrink_ready rose after %0d of %0d beats", drain_beats, planned_beats));
      if (last_beat_taken && shrink_ready === 1'b1) begin
        drain_ended    = 1;
        drain_end_edge = cycle;
      end else if (last_beat_taken && cycle >= last_beat_edge + SHRINK_READY_EDGES && !late_reported) begin
        late_reported = 1;
        fail($sformatf("shrink_ready still low %0d cycles after the last beat", SHRINK_READY_EDGES));
      end
    end
    if (drain_pending && drain_ended && expected_bursts.size() == 0 && expected_beats.size() == 0 &&
        responses_total == addresses_total && responses_total == bursts_finished) begin
      drain_pending = 0;
      drain_settled = 1;
      if (drain_addresses != planned_bursts || drain_lasts != planned_bursts || drain_beats != planned_beats)
        fail($sformatf("rows %0d to %0d: %0d addresses, %0d last beats and %0d beats, expected %0d, %0d and %0d",
                       drain_first, drain_last, drain_addresses, drain_lasts, drain_beats,
                       planned_bursts, planned_bursts, planned_beats));
    end
  endfunction

  // ==========================================================================
  // Inputs for the next edge
  // ==========================================================================

  function automatic void drive_slave();
    // Address and data ready
    m_axi_wready = 1;
    if (test_name == "data_first")
      m_axi_awready = bursts_started > addresses_total;
    else
      m_axi_awready = m_axi_wvalid === 1'b1;

    // Write responses, 1 to 3 cycles after the last beat
    if (m_axi_bvalid === 1'b1)
      return;
    if (responses_total < addresses_total && responses_total < bursts_finished) begin
      longint due = last_edge[responses_total] + 1 + responses_total % RESPONSE_EDGES;
      if (due < address_edge[responses_total] + 1)
        due = address_edge[responses_total] + 1;
      if (due < last_response_edge + 1)
        due = last_response_edge + 1;
      if (cycle + 1 >= due) begin
        if (cycle + 1 > last_edge[responses_total] + RESPONSE_EDGES)
          fail($sformatf("burst %0d: no response possible within %0d cycles of its last beat, address at cycle %0d and last beat at %0d",
                         responses_total, RESPONSE_EDGES, address_edge[responses_total], last_edge[responses_total]));
        m_axi_bvalid = 1;
        m_axi_bid    = address_id[responses_total];
        m_axi_bresp  = 2'b00;
      end
    end
  endfunction

  function automatic void present_group();
    lane_group_t group = lane_queue[0];
    lane_valid = group.valid;
    lane_row   = group.rows;
    lane_data  = group.data;
  endfunction

  // The last group of a joint command is held back until both ready
  // outputs are seen high, so that one edge accepts both.
  function automatic void drive_sources();
    bit holding_last = command_request && command_with_group && lane_queue.size() == 1;
    if (lane_valid == '0 && lane_queue.size() > 0 && !holding_last)
      present_group();
    if (shrink_valid || !command_request)
      return;
    if (!command_with_group && lane_queue.size() == 0 && lane_valid == '0) begin
      shrink_valid = 1;
      shrink_bound = 12'(command_bound);
    end else if (command_with_group && holding_last && lane_valid == '0 &&
                 lane_ready === 4'hF && shrink_ready === 1'b1) begin
      present_group();
      shrink_valid = 1;
      shrink_bound = 12'(command_bound);
    end
  endfunction

  // ==========================================================================
  // Port cycle
  // ==========================================================================

  // Every step runs a fixed delay after the clk edge. Outputs then hold the
  // values that the next edge samples, and inputs change only here.
  always @(posedge clk) begin : port_cycle
    #(input_delay_ns);
    cycle++;
    if (rst_n !== 1'b1) begin
      reset_port_state();
      if (lane_ready !== 4'h0 || shrink_ready !== 1'b0 || m_axi_awvalid !== 1'b0 ||
          m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0)
        fail("a handshake output is not 0 in the core reset");
    end else begin
      edges_out_of_reset++;
      take_lanes();
      take_command();
      take_address();
      take_beat();
      take_response();
      check_outputs();
      drive_slave();
      drive_sources();
    end

    previous.lane_valid   = lane_valid;
    previous.lane_ready   = lane_ready[0];
    previous.shrink_valid = shrink_valid;
    previous.shrink_ready = shrink_ready;
    previous.shrink_bound = shrink_bound;
    previous.awvalid      = m_axi_awvalid;
    previous.awready      = m_axi_awready;
    previous.awaddr       = m_axi_awaddr;
    previous.awlen        = m_axi_awlen;
    previous.awsize       = m_axi_awsize;
    previous.awburst      = m_axi_awburst;
    previous.awid         = m_axi_awid;
    previous.wvalid       = m_axi_wvalid;
    previous.wready       = m_axi_wready;
    previous.wdata        = m_axi_wdata;
    previous.wstrb        = m_axi_wstrb;
    previous.wlast        = m_axi_wlast;
    previous.bvalid       = m_axi_bvalid;
    previous.bready       = m_axi_bready;

    // Deadlock and run length
    if ((lane_queue.size() > 0 || command_request || drain_pending) && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("time-out: no handshake for %0d cycles, %0d of %0d beats and %0d of %0d addresses of rows %0d to %0d",
                     STALL_LIMIT, drain_beats, planned_beats, drain_addresses, planned_bursts,
                     drain_first, drain_last));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("time-out: no verdict after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_updates();
    while (lane_queue.size() > 0 || lane_valid != '0)
      @(posedge clk);
  endtask

  longint command_start_cycle;
  int     command_first_row;

  // A command is accepted, and its drain then runs while the caller may
  // queue further traffic
  task automatic drain_begin(int bound, bit with_group);
    command_start_cycle = cycle;
    command_first_row   = drain_pointer;
    command_bound       = bound;
    command_with_group  = with_group;
    command_request     = 1;
    while (command_request)
      @(posedge clk);
  endtask

  task automatic drain_end(int bound);
    while (!drain_settled)
      @(posedge clk);
    $display("drain of rows %0d to %0d: %0d bursts, %0d beats, shrink_ready back %0d cycles after the last beat, settled in %0d cycles",
             command_first_row, bound, drain_addresses, drain_beats, drain_end_edge - last_beat_edge,
             cycle - command_start_cycle);
    expect_read(ADDRESS_DRAIN_POINTER, 32'((bound + 1) % TILE_ROWS));
  endtask

  task automatic drain(int bound, bit with_group);
    drain_begin(bound, with_group);
    drain_end(bound);
  endtask

  task automatic release_resets();
    #(RESET_LENGTH_NS);
    @(posedge clk);
    #(input_delay_ns / 2.0);
    rst_n = 1;
    @(posedge pclk);
    #(APB_INPUT_DELAY_NS);
    presetn = 1;
    repeat (8) @(posedge pclk);
    #(APB_INPUT_DELAY_NS);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int rows[$];

    $timeformat(-9, 3, " ns", 0);
    #0.1;
    if (test_name != "awready_after_wvalid" && test_name != "data_first") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    if (test_name == "data_first")
      random_state = 64'h9E37_79B9_7F4A_7C15;

    release_resets();
    expect_write(ADDRESS_BASE_LO, BASE_LO_VALUE);
    expect_write(ADDRESS_BASE_HI, BASE_HI_VALUE);
    expect_write(ADDRESS_AXI_ID, 32'(AXI_ID_VALUE));

    // First touches of rows 0 to 63, some left untouched
    for (int row = 0; row < 64; row++)
      if (!(row inside {[10:15], 33, 50, 51, 62, 63}))
        rows.push_back(row);
    queue_rows(rows);

    // Repeated rows, in one cycle and back to back
    queue_group(5, 6, 17, 42, 4'hF);
    queue_group(6, 6, 6, 6, 4'hF);
    queue_group(17, 40, 17, 41, 4'hF);
    queue_group(42, 43, 44, 45, 4'hF);
    queue_group(42, 0, 0, 0, 4'b0001);
    queue_group(0, 0, 0, 5, 4'b1000);
    queue_group(0, 9, 0, 0, 4'b0010);
    queue_group(0, 0, 62, 0, 4'b0100);
    lane_queue[lane_queue.size() - 1].data[128*2 + 32 +: 32] = 32'h8000_0000;

    // Rows of the later drains
    rows.delete();
    for (int row = 64; row < 100; row++)
      if (!(row inside {[70:73]}))
        rows.push_back(row);
    queue_rows(rows);
    queue_group(101, 102, 511, 512, 4'hF);
    queue_group(513, 700, 701, 702, 4'hF);
    queue_random_rows(160, 101, 700);
    queue_group(703, 704, 2047, 2048, 4'hF);
    queue_group(4094, 4095, 1024, 1023, 4'hF);
    queue_random_rows(240, 703, 4095);
    wait_updates();

    // Three bursts from row 0
    drain(63, 0);

    // Rows 0 to 40 again, and the last group at the command's edge
    queue_random_rows(60, 0, 40);
    queue_group(0, 1, 39, 40, 4'hF);
    queue_group(100, 64, 81, 99, 4'hF);
    drain(100, 1);

    // Odd first row, many bursts, with traffic outside the drain
    drain_begin(700, 0);
    while (!drain_pending)
      @(posedge clk);
    queue_random_rows(100, 2000, 2100);
    queue_random_rows(20, 0, 40);
    drain_end(700);
    wait_updates();

    // Single rows, odd and even
    drain(701, 0);
    drain(702, 0);

    // Rest of the tile, then rows 0 to 40 after the wrap
    drain(4095, 0);
    drain(40, 0);

    // Registers
    repeat (16) @(posedge clk);
    expect_read(ADDRESS_UPDATE_COUNT, 32'(updates_accepted));
    expect_read(ADDRESS_ROW_COUNT, 32'(rows_drained));
    expect_read(ADDRESS_SHRINK_COUNT, 32'(commands_accepted));
    expect_read(ADDRESS_ERROR_COUNT, 32'h0);
    // BOUND_ERROR, AXI_ERROR and DRAIN_BUSY only, so that a revision with
    // further status bits runs the same bench
    expect_read_masked(ADDRESS_STATUS, 32'h0000_0103, 32'h0);

    if (test_name == "data_first" && beats_ahead != addresses_total)
      fail($sformatf("bench error: %0d of %0d first beats were taken before their address", beats_ahead, addresses_total));
    $display("run %s: %0d updates, %0d drains, %0d rows, %0d bursts, %0d beats, %0d responses, %0d cycles",
             test_name, updates_accepted, commands_accepted, rows_drained, addresses_total, beats_total,
             responses_total, cycle);
    $display("run %s: %0d first beats taken before their address, %0d cycles of AWVALID waiting for AWREADY",
             test_name, beats_ahead, address_waits);
    finish_run();
  end

endmodule
