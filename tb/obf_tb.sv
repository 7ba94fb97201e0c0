// ============================================================================
// obf_tb.sv : self-checking testbench of the output buffet
// ============================================================================

`timescale 1ns/1ps

module obf_tb;
  import obf_model_pkg::*;

  // ==========================================================================
  // Ports of the buffet
  // ==========================================================================

  logic           clk     = 0;
  logic           pclk    = 0;
  logic           rst_n   = 1;
  logic           presetn = 1;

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
  logic           m_axi_wready = 0;
  logic [255:0]   m_axi_wdata;
  logic [31:0]    m_axi_wstrb;
  logic           m_axi_wlast;
  logic           m_axi_bvalid = 0;
  logic           m_axi_bready;
  logic [3:0]     m_axi_bid    = '0;
  logic [1:0]     m_axi_bresp  = '0;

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
  // Input timing
  // ==========================================================================

  // Inputs change a fixed time after the edge of their clock, so an output
  // that follows an input without a flip-flop shows up between edges.
  localparam real CORE_INPUT_DELAY_NS = 0.3;
  localparam real APB_INPUT_DELAY_NS  = 1.0;

  logic [3:0]     next_lane_valid    = '0;
  logic [47:0]    next_lane_row      = '0;
  logic [511:0]   next_lane_data     = '0;
  logic           next_shrink_valid  = 0;
  logic [11:0]    next_shrink_bound  = '0;
  logic           next_awready       = 0;
  logic           next_wready        = 0;
  logic           next_bvalid        = 0;
  logic [3:0]     next_bid           = '0;
  logic [1:0]     next_bresp         = '0;
  logic [56:0]    next_scan_in       = '0;
  logic           next_psel          = 0;
  logic           next_penable       = 0;
  logic           next_pwrite        = 0;
  logic [11:0]    next_paddr         = '0;
  logic [31:0]    next_pwdata        = '0;

  always @(posedge clk) begin : core_inputs
    #(CORE_INPUT_DELAY_NS);
    if (rst_n) begin
      lane_valid    = next_lane_valid;
      lane_row      = next_lane_row;
      lane_data     = next_lane_data;
      shrink_valid  = next_shrink_valid;
      shrink_bound  = next_shrink_bound;
      m_axi_awready = next_awready;
      m_axi_wready  = next_wready;
      m_axi_bvalid  = next_bvalid;
      m_axi_bid     = next_bid;
      m_axi_bresp   = next_bresp;
    end
    scan_in = next_scan_in;

    // Command only with a full group. lane_ready has settled for the next
    // edge by now, because it leaves a flip-flop.
    if (shrink_with_group && shrink_valid && !(lane_ready === 4'hF && lane_valid === 4'hF))
      shrink_valid = 0;
  end

  always @(posedge pclk) begin : apb_inputs
    #(APB_INPUT_DELAY_NS);
    if (presetn) begin
      apb_psel    = next_psel;
      apb_penable = next_penable;
      apb_pwrite  = next_pwrite;
      apb_paddr   = next_paddr;
      apb_pwdata  = next_pwdata;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // A tag names an item whose acceptance cycle a directed sequence checks.
  // The epoch is the core reset count at the push, so that an item offered
  // across a core reset is caught.
  typedef struct {
    int     row;
    row_t   data;
    longint not_before;
    int     tag;
    int     epoch;
  } update_t;

  typedef struct {
    int     bound;
    longint not_before;
    int     tag;
    int     epoch;
  } command_t;

  typedef struct {
    bit          completed;
    bit          error;
    logic [31:0] data;
  } apb_result_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  tile_model    model;
  random_source random;
  string        test_name;
  bit           verbose;
  int           seed;
  int           failures  = 0;
  bit           checks_on = 0;
  bit           finished  = 0;

  // Core clock and reset
  int           clk_high_ps;
  int           clk_low_ps;
  bit           clk_running;
  longint       core_cycle;
  int           edges_since_rise;
  bit           lane_ready_seen;
  bit           shrink_ready_seen;
  bit           core_in_reset;
  bit           reset_since_edge;
  realtime      core_fall_time;
  realtime      core_rise_time;
  int           core_epoch;

  // APB clock and reset
  realtime      pclk_offset_ns;
  int           pclk_edges_since_rise;
  realtime      apb_fall_time;
  realtime      apb_rise_time;
  bit           apb_aborted;
  bit           apb_busy;
  apb_request_t apb_requests[$];
  apb_result_t  apb_results[int];
  int           apb_posted;
  int           apb_served;
  longint       apb_transfers;
  bit           previous_psel;
  realtime      psel_rise_time;
  realtime      ready_edge_time;

  // Base or ID write between its setup edge and apb_pready
  bit           config_write_open;
  logic [11:0]  config_write_address;
  int           config_write_epoch;
  realtime      config_open_time;

  // Tagged items
  longint       tag_cycle[int];
  int           next_tag;

  // Lanes
  update_t      lane_queue[LANES][$];
  logic [3:0]   lanes_taken;
  int           retarget_first;
  int           retarget_last;
  int           retarget_offset;
  int           lane_valid_percent;
  longint       accepted_updates;
  longint       stall_cycles;
  longint       window_start;
  longint       window_end;
  longint       window_updates;

  // Shrink
  command_t     shrink_queue[$];
  longint       shrink_accept_cycle;
  bit           shrink_accept_error;
  longint       shrink_ready_deadline;
  longint       shrink_commands;
  logic [3:0]   shrink_accept_lanes;
  bit           shrink_accept_open;
  realtime      shrink_accept_time;
  bit           shrink_with_group;

  // AXI4 slave
  int           awready_percent;
  int           wready_percent;
  int           bresp_error_percent;
  int           bvalid_delay_max;
  int           long_stall_percent;
  longint       awready_hold_until;
  longint       wready_hold_until;
  int           aw_serial;
  int           w_serial;
  int           b_serial;
  int           b_planned;
  longint       b_due[$];
  longint       axi_error_responses;
  longint       beats_seen;
  longint       first_beat_cycle[TILE_ROWS];
  bit           previous_awvalid;
  bit           previous_awready;
  logic [59:0]  previous_aw;
  bit           previous_wvalid;
  bit           previous_wready;
  logic [288:0] previous_w;
  longint       last_progress_cycle;

  // Registers in address order
  logic [11:0]  register_list[11] = '{REG_ID, REG_STATUS, REG_BASE_LO, REG_BASE_HI, REG_AXI_ID, REG_POINTER,
                                      REG_UPDATES, REG_ROWS, REG_STALLS, REG_SHRINKS, REG_ERRORS};

  // Coverage
  longint       row_last_cycle[TILE_ROWS];
  longint       macro_last_cycle[16];
  int           macro_last_row[16];
  longint       same_row_hits[13];
  longint       macro_hits[13];
  int           core_resets;
  int           apb_resets;
  int           transfers_met_reset;
  int           transfers_in_reset;
  int           transfers_failed_after_reset;
  int           transfers_interrupted;
  int           counter_exact_checks;
  int           counter_range_checks;

  // Background traffic
  bit           traffic_on;
  int           traffic_percent;
  int           traffic_rows;
  int           traffic_special_percent;
  bit           shrink_traffic_on;
  int           shrink_gap_max;
  int           shrink_span_max;
  bit           apb_traffic_on;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, core_cycle, message);
    if (failures == 25)
      $display("ERROR further messages suppressed");
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (model.mismatches > 0)
      fail($sformatf("model reported %0d faults, last: %s", model.mismatches, model.last_message));
    $display("run %s seed %0d: %0d updates, %0d stall cycles, %0d shrink commands, %0d beats, %0d error responses",
             test_name, seed, accepted_updates, stall_cycles, shrink_commands, beats_seen, axi_error_responses);
    $display("run %s seed %0d: %0d late updates, rows with them drained with all %0d, none %0d, some %0d",
             test_name, seed, model.late_updates, model.late_in_drain, model.late_in_next, model.late_split);
    $display("run %s seed %0d: %0d APB transfers, %0d core resets, %0d APB resets",
             test_name, seed, apb_transfers, core_resets - 1, apb_resets - 1);
    $display("run %s seed %0d: transfers started in a core reset %0d, met by one %0d, failed just after one %0d, cut by presetn %0d",
             test_name, seed, transfers_in_reset, transfers_met_reset, transfers_failed_after_reset, transfers_interrupted);
    $display("run %s seed %0d: counter reads checked exactly %0d, within a range %0d",
             test_name, seed, counter_exact_checks, counter_range_checks);
    $display("run %s seed %0d: drains accepted with a base or ID write open %0d, took the old value %0d, the new %0d",
             test_name, seed, model.open_drains, model.open_took_old, model.open_took_new);
    $display("run %s seed %0d: same-row distances 0 to 12: %p", test_name, seed, same_row_hits);
    $display("run %s seed %0d: same-macro distances 0 to 12: %p", test_name, seed, macro_hits);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s seed %0d: %0d errors", test_name, seed, failures);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    real period_ns;
    int  period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps   = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps  = period_ps - clk_high_ps;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      if (clk_running)
        clk = 1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 0;
    end
  end

  initial begin : apb_clock
    #0.001;
    #(pclk_offset_ns);
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The sources, the AXI slave and the model are reset with rst_n, because
  // the ready outputs fall without a clock edge.
  always @(negedge rst_n) begin
    if (verbose)
      $display("%0.3f ns: rst_n falls", $realtime);
    core_fall_time   = $realtime;
    edges_since_rise = 0;
    core_in_reset    = 1;
    reset_since_edge = 1;
    core_epoch++;
    if (checks_on)
      core_resets++;
    lane_valid        = '0;
    shrink_valid      = 0;
    m_axi_awready     = 0;
    m_axi_wready      = 0;
    m_axi_bvalid      = 0;
    next_lane_valid   = '0;
    next_shrink_valid = 0;
    next_awready      = 0;
    next_wready       = 0;
    next_bvalid       = 0;
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].delete();
    shrink_queue.delete();
    b_due.delete();
    shrink_ready_deadline = 0;
    shrink_accept_cycle   = -100;
    model.core_reset(core_cycle);
    aw_serial = model.bursts_planned;
    w_serial  = model.bursts_planned;
    b_serial  = model.bursts_planned;
    b_planned = model.bursts_planned;
    fork
      check_core_outputs_low();
    join_none
  end

  always @(posedge rst_n) begin
    core_rise_time   = $realtime;
    edges_since_rise = 0;
  end

  task automatic check_core_outputs_low();
    #0.001;
    if (!checks_on || rst_n)
      return;
    check_core_drivers_idle();
    if (lane_ready !== 4'b0 || shrink_ready !== 1'b0 || m_axi_awvalid !== 1'b0
        || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0)
      fail($sformatf("handshake outputs did not fall with rst_n: lane_ready %b shrink_ready %b awvalid %b wvalid %b bready %b",
                     lane_ready, shrink_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
  endtask

  always @(negedge presetn) begin
    if (verbose)
      $display("%0.3f ns: presetn falls", $realtime);
    apb_fall_time         = $realtime;
    pclk_edges_since_rise = 0;
    apb_psel              = 0;
    apb_penable           = 0;
    next_psel             = 0;
    next_penable          = 0;
    previous_psel         = 0;
    if (apb_busy)
      apb_aborted = 1;
    if (checks_on)
      apb_resets++;
    fork
      check_apb_output_low();
    join_none
  end

  always @(posedge presetn) begin
    apb_rise_time         = $realtime;
    pclk_edges_since_rise = 0;
  end

  task automatic check_apb_output_low();
    #0.001;
    if (checks_on && !presetn && apb_pready !== 1'b0)
      fail("apb_pready did not fall with presetn");
    check_apb_driver_idle();
  endtask

  // Sources and the AXI slave offer nothing while rst_n is low, and the APB
  // master nothing while presetn is low.
  function automatic void check_core_drivers_idle();
    if (lane_valid !== 4'b0 || shrink_valid !== 1'b0 || m_axi_awready !== 1'b0 || m_axi_wready !== 1'b0
        || m_axi_bvalid !== 1'b0)
      fail($sformatf("a driver offers a transfer while rst_n is low: lane_valid %b shrink_valid %b awready %b wready %b bvalid %b",
                     lane_valid, shrink_valid, m_axi_awready, m_axi_wready, m_axi_bvalid));
  endfunction

  function automatic void check_apb_driver_idle();
    if (apb_psel !== 1'b0 || apb_penable !== 1'b0)
      fail($sformatf("the APB master offers a transfer while presetn is low: psel %b penable %b", apb_psel, apb_penable));
  endfunction

  // Outputs move only at an edge of their own clock, or fall with the reset
  realtime clk_edge_time  = 0;
  realtime pclk_edge_time = 0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge pclk)
    pclk_edge_time = $realtime;

  always @(lane_ready or shrink_ready or m_axi_awvalid or m_axi_awid or m_axi_awaddr or m_axi_awlen
           or m_axi_awsize or m_axi_awburst or m_axi_wvalid or m_axi_wdata or m_axi_wstrb or m_axi_wlast
           or m_axi_bready)
    if (checks_on && !finished && rst_n && $realtime != clk_edge_time)
      fail("a core output changed between edges of clk");

  always @(apb_prdata or apb_pready or apb_pslverr)
    if (checks_on && !finished && presetn && $realtime != pclk_edge_time)
      fail("an APB output changed between edges of pclk");

  // Pulse one reset or both, each falling at the given offset before the
  // next rising edge of its own clock.
  task automatic pulse_resets(bit core, bit apb, real before_edge_ns, real length_ns);
    real wait_ns;
    if (core) begin
      @(posedge clk);
      wait_ns = real'(clk_low_ps + clk_high_ps) / 1000.0 - before_edge_ns;
    end else begin
      @(posedge pclk);
      wait_ns = 10.0 - before_edge_ns;
    end
    if (wait_ns < 0.0)
      wait_ns = 0.0;
    #(wait_ns);
    if (core) begin
      clear_of_edges();
      rst_n = 0;
    end
    if (apb) begin
      clear_of_edges();
      presetn = 0;
    end
    #(length_ns);
    if (core) begin
      clear_of_edges();
      rst_n = 1;
    end
    if (apb) begin
      clear_of_edges();
      presetn = 1;
    end
  endtask

  // ==========================================================================
  // Core side: monitors, checks and drivers
  // ==========================================================================

  always @(posedge clk) begin : core_side
    core_cycle++;
    if (rst_n && edges_since_rise < 1000)
      edges_since_rise++;
    core_in_reset = !rst_n || edges_since_rise < 3;
    model.tick();

    if (checks_on && !finished) begin
      check_outputs_in_reset();
      monitor_lanes();
      monitor_shrink();
      monitor_axi();
      check_progress();
    end
    reset_since_edge = 0;

    drive_lanes();
    drive_shrink();
    drive_axi();
    next_scan_in = {random.word(), random.word()};
  end

  task automatic check_outputs_in_reset();
    if (!rst_n) begin
      check_core_drivers_idle();
      if (lane_ready !== 4'b0 || shrink_ready !== 1'b0 || m_axi_awvalid !== 1'b0
          || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0)
        fail("a handshake output is high while rst_n is low");
      return;
    end
    // A command or update may be taken as soon as ready rises, so each ready
    // must have been seen high by the sample after the fourth edge.
    if (edges_since_rise == 1) begin
      lane_ready_seen   = 0;
      shrink_ready_seen = 0;
    end
    lane_ready_seen   |= lane_ready === 4'hF;
    shrink_ready_seen |= shrink_ready === 1'b1;
    if (edges_since_rise == 5 && (!lane_ready_seen || !shrink_ready_seen))
      fail($sformatf("lane_ready %b shrink_ready %b not up four edges after rst_n rose", lane_ready, shrink_ready));
    if (edges_since_rise >= 3 && m_axi_bready !== 1'b1)
      fail("m_axi_bready is 0 with the core out of reset");
  endtask

  task automatic check_progress();
    bit waiting = shrink_queue.size() > 0 || model.beats.size() > 0 || model.bursts.size() > 0 || b_due.size() > 0
                  || model.open_drain_valid;
    for (int lane = 0; lane < LANES; lane++)
      waiting |= lane_queue[lane].size() > 0;
    if (!waiting || !rst_n)
      last_progress_cycle = core_cycle;
    else if (core_cycle - last_progress_cycle > 30000) begin
      fail("no handshake for 30,000 cycles with work outstanding");
      last_progress_cycle = core_cycle;
    end
  endtask

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  task automatic monitor_lanes();
    update_t item;
    lanes_taken = '0;
    if (lane_ready !== {4{lane_ready[0]}})
      fail($sformatf("lane_ready bits differ: %b", lane_ready));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && lane_ready[lane] === 1'b1) begin
        if (lane_queue[lane].size() == 0) begin
          fail($sformatf("bench: lane %0d accepted with an empty queue", lane));
          continue;
        end
        item = lane_queue[lane].pop_front();
        lanes_taken[lane] = 1;
        if (core_in_reset)
          fail($sformatf("lane %0d accepted an update while the core is in reset", lane));
        if (item.epoch != core_epoch)
          fail($sformatf("lane %0d: an update queued before a core reset was offered after it", lane));
        if (item.tag != 0)
          tag_cycle[item.tag] = core_cycle;
        model.update(item.row, item.data);
        count_distances(item.row);
        if (model.row_pairs_overflow(item.row))
          fail($sformatf("bench limit: row %0d holds too many possible values", item.row));
        accepted_updates++;
        last_progress_cycle = core_cycle;
        if (core_cycle >= window_start && core_cycle < window_end)
          window_updates++;
      end
    end
    if (rst_n && |lane_valid && lane_ready[0] !== 1'b1 && edges_since_rise >= 3) begin
      stall_cycles++;
      if (edges_since_rise > 6)
        model.stalls.event_sure();
      else
        model.stalls.event_maybe();
    end
  endtask

  // Distances between updates of one row, and between different rows of one macro
  function automatic void count_distances(int row);
    longint distance;
    int     slot;
    distance = core_cycle - row_last_cycle[row];
    if (distance >= 0 && distance <= 12)
      same_row_hits[distance]++;
    row_last_cycle[row] = core_cycle;
    slot     = (row & 3) * 4 + ((row >> 10) & 3);
    distance = core_cycle - macro_last_cycle[slot];
    if (macro_last_row[slot] != row && distance >= 0 && distance <= 12)
      macro_hits[distance]++;
    macro_last_cycle[slot] = core_cycle;
    macro_last_row[slot]   = row;
  endfunction

  task automatic drive_lanes();
    logic [3:0]   valid;
    logic [47:0]  rows;
    logic [511:0] data;
    valid = lane_valid;
    rows  = lane_row;
    data  = lane_data;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        valid[lane] = 0;
        continue;
      end
      if (lane_valid[lane] && lane_ready[lane] !== 1'b1)
        continue;
      valid[lane] = 0;
      if (lane_queue[lane].size() > 0 && lane_queue[lane][0].not_before <= core_cycle + 1
          && random.chance(lane_valid_percent)) begin
        valid[lane]              = 1;
        rows[12*lane +: 12]      = 12'(lane_queue[lane][0].row);
        data[128*lane +: 128]    = lane_queue[lane][0].data;
      end else begin
        rows[12*lane +: 12]      = 12'(random.word());
        data[128*lane +: 128]    = {random.word(), random.word(), random.word(), random.word()};
      end
    end
    next_lane_valid = valid;
    next_lane_row   = rows;
    next_lane_data  = data;
  endtask

  // --------------------------------------------------------------------------
  // Shrink command
  // --------------------------------------------------------------------------

  task automatic monitor_shrink();
    command_t command;
    bit       drained;
    if (core_cycle == shrink_accept_cycle + 1 && shrink_ready !== 1'b0)
      fail("shrink_ready did not fall at the edge that accepted a command");
    if (shrink_accept_error && core_cycle == shrink_accept_cycle + 3 && shrink_ready !== 1'b1)
      fail("shrink_ready did not rise within two cycles of a bound error");
    if (shrink_ready_deadline != 0 && shrink_ready === 1'b1)
      shrink_ready_deadline = 0;
    if (shrink_ready_deadline != 0 && core_cycle >= shrink_ready_deadline) begin
      fail("shrink_ready did not rise within eight cycles of a drain's last beat");
      shrink_ready_deadline = 0;
    end
    // One drain description is held, so shrink_ready stays 0 until the
    // drain's last beat has been accepted.
    if (shrink_ready === 1'b1 && model.drains_done < model.drains_planned)
      fail($sformatf("shrink_ready is 1 while drain %0d awaits its last beat", model.drains_done));
    if (model.busy && shrink_ready === 1'b1 && core_cycle > shrink_accept_cycle + 1) begin
      model.busy       = 0;
      model.busy_cycle = core_cycle;
    end

    if (shrink_valid && shrink_ready === 1'b1) begin
      if (shrink_queue.size() == 0) begin
        fail("bench: shrink accepted with an empty queue");
        return;
      end
      command = shrink_queue.pop_front();
      if (core_in_reset)
        fail("a shrink command was accepted while the core is in reset");
      if (command.epoch != core_epoch)
        fail("a shrink command queued before a core reset was offered after it");
      if (command.tag != 0)
        tag_cycle[command.tag] = core_cycle;
      shrink_accept_lanes = lanes_taken;
      shrink_accept_open  = config_write_open;
      shrink_accept_time  = $realtime;
      retarget_lanes(command.bound);
      drained = model.shrink(command.bound, core_cycle);
      if (verbose)
        $display("%0.3f ns cycle %0d: shrink %0d accepted, pointer now %0d, base %h id %h", $realtime, core_cycle,
                 command.bound, model.pointer, model.base_address(), model.axi_id);
      shrink_accept_cycle = core_cycle;
      shrink_accept_error = !drained;
      shrink_commands++;
      last_progress_cycle = core_cycle;
    end
  endtask

  task automatic drive_shrink();
    if (!rst_n) begin
      next_shrink_valid = 0;
      return;
    end
    if (shrink_valid && shrink_ready !== 1'b1)
      return;
    if (shrink_queue.size() > 0 && shrink_queue[0].not_before <= core_cycle + 1) begin
      next_shrink_valid = 1;
      next_shrink_bound = 12'(shrink_queue[0].bound);
    end else begin
      next_shrink_valid = 0;
      next_shrink_bound = 12'(random.word());
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4 write slave
  // --------------------------------------------------------------------------

  task automatic monitor_axi();
    burst_t burst;
    beat_t  beat;
    logic [31:0] strobe;
    logic [255:0] mask;

    // Address and data stay put while they wait
    if (!reset_since_edge && rst_n) begin
      if (previous_awvalid && !previous_awready
          && (m_axi_awvalid !== 1'b1 || {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst} !== previous_aw))
        fail("write address changed or dropped before it was accepted");
      if (previous_wvalid && !previous_wready
          && (m_axi_wvalid !== 1'b1 || {m_axi_wdata, m_axi_wstrb, m_axi_wlast} !== previous_w))
        fail("write data changed or dropped before it was accepted");
    end
    previous_awvalid = m_axi_awvalid === 1'b1;
    previous_awready = m_axi_awready;
    previous_aw      = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    previous_wvalid  = m_axi_wvalid === 1'b1;
    previous_wready  = m_axi_wready;
    previous_w       = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

    // Write address
    if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
      last_progress_cycle = core_cycle;
      if (core_in_reset)
        fail("a write address was accepted while the core is in reset");
      if (m_axi_awsize !== 3'b101 || m_axi_awburst !== 2'b01)
        fail($sformatf("awsize %b awburst %b", m_axi_awsize, m_axi_awburst));
      if (int'(m_axi_awaddr[8:0]) + 32 * (int'(m_axi_awlen) + 1) > 512 || m_axi_awaddr[4:0] != 0)
        fail($sformatf("burst at %h of %0d beats crosses a 512-byte line", m_axi_awaddr, m_axi_awlen + 1));
      if (verbose)
        $display("%0.3f ns cycle %0d: write address %h len %0d id %h", $realtime, core_cycle, m_axi_awaddr, m_axi_awlen, m_axi_awid);
      if (model.bursts.size() == 0 && model.open_drain_valid)
        if (!model.settle_drain(m_axi_awaddr, m_axi_awlen, m_axi_awid))
          fail(model.last_message);
      if (model.bursts.size() == 0)
        fail($sformatf("unexpected write address %h", m_axi_awaddr));
      else begin
        burst = model.bursts.pop_front();
        if (m_axi_awaddr !== burst.address || m_axi_awlen !== burst.length || m_axi_awid !== burst.id)
          fail($sformatf("write address %h len %0d id %h, expected %h len %0d id %h",
                         m_axi_awaddr, m_axi_awlen, m_axi_awid, burst.address, burst.length, burst.id));
        aw_serial = burst.serial + 1;
      end
    end

    // Write data
    if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
      last_progress_cycle = core_cycle;
      beats_seen++;
      if (core_in_reset)
        fail("write data was accepted while the core is in reset");

      // The slave may take a beat while its burst's address still waits
      if (model.beats.size() == 0 && model.open_drain_valid && model.bursts.size() == 0 && m_axi_awvalid === 1'b1)
        if (!model.settle_drain(m_axi_awaddr, m_axi_awlen, m_axi_awid))
          fail(model.last_message);
      if (model.beats.size() == 0)
        fail(model.open_drain_valid ? "write data came before the drain's first write address" : "unexpected write data beat");
      else begin
        beat = model.beats.pop_front();
        if (beat.burst >= aw_serial
            && !(m_axi_awvalid === 1'b1 && model.bursts.size() > 0 && model.bursts[0].serial == beat.burst
                 && m_axi_awaddr === model.bursts[0].address))
          fail($sformatf("beat at %h came before its burst's write address", beat.address));
        strobe = {beat.odd_valid ? 16'hFFFF : 16'h0, beat.even_valid ? 16'hFFFF : 16'h0};
        mask   = {beat.odd_valid ? 128'h0 : {128{1'b1}}, beat.even_valid ? 128'h0 : {128{1'b1}}};
        if (m_axi_wstrb !== strobe)
          fail($sformatf("beat at %h strobe %h, expected %h", beat.address, m_axi_wstrb, strobe));
        if (m_axi_wlast !== beat.last)
          fail($sformatf("beat at %h wlast %b, expected %b", beat.address, m_axi_wlast, beat.last));
        if ((m_axi_wdata & mask) !== '0)
          fail($sformatf("beat at %h has data in bytes without strobe", beat.address));
        if (beat.even_valid) begin
          if (!model.drained_row(beat.even_row, m_axi_wdata[127:0]))
            fail(model.last_message);
          if (first_beat_cycle[beat.even_row] < 0)
            first_beat_cycle[beat.even_row] = core_cycle;
        end
        if (beat.odd_valid)
          if (!model.drained_row(beat.even_row + 1, m_axi_wdata[255:128]))
            fail(model.last_message);
        if (beat.last)
          w_serial = beat.burst + 1;
        if (beat.drain_end) begin
          model.drains_done++;
          shrink_ready_deadline = core_cycle + 9;
        end
      end
    end

    // Write response
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      last_progress_cycle = core_cycle;
      if (b_serial >= (aw_serial < w_serial ? aw_serial : w_serial))
        fail("bench: a write response was offered for no completed burst");
      if (m_axi_bresp != 2'b00) begin
        model.errors.event_sure();
        model.axi_error.event_sure();
        axi_error_responses++;
      end
      b_serial++;
    end
  endtask

  task automatic drive_axi();
    int complete;
    if (!rst_n) begin
      next_awready = 0;
      next_wready  = 0;
      next_bvalid  = 0;
      return;
    end

    // Long stalls
    if (long_stall_percent > 0 && random.below(10000) < long_stall_percent) begin
      if (random.chance(50))
        awready_hold_until = core_cycle + random.range(200, 1200);
      else
        wready_hold_until = core_cycle + random.range(200, 1500);
    end
    next_awready = core_cycle >= awready_hold_until && random.chance(awready_percent);
    next_wready  = core_cycle >= wready_hold_until && random.chance(wready_percent);

    // Responses follow both the address and the last beat of a burst
    complete = aw_serial < w_serial ? aw_serial : w_serial;
    while (b_planned < complete) begin
      b_due.push_back(core_cycle + random.range(1, bvalid_delay_max));
      b_planned++;
    end
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      next_bvalid = 0;
    end else if (!m_axi_bvalid && b_due.size() > 0 && b_due[0] <= core_cycle) begin
      void'(b_due.pop_front());
      next_bvalid = 1;
      next_bid    = 4'(random.word());
      next_bresp  = random.chance(bresp_error_percent) ? 2'(random.range(1, 3)) : 2'b00;
    end
  endtask

  // ==========================================================================
  // APB side
  // ==========================================================================

  always @(posedge pclk) begin : apb_side
    if (presetn && pclk_edges_since_rise < 1000)
      pclk_edges_since_rise++;
    // The second edge after the rise still finds the APB side in reset, so
    // apb_pready can first be seen high at the fourth edge.
    if (checks_on && !finished && (!presetn || pclk_edges_since_rise < 4) && apb_pready !== 1'b0)
      fail("apb_pready is high while the APB side is in reset");
    if (checks_on && !presetn)
      check_apb_driver_idle();

    // Every access starts with its setup phase, also the first after presetn
    if (checks_on && presetn && apb_psel && apb_penable && !previous_psel)
      fail("the APB master entered an access phase without a setup phase");
    previous_psel = presetn && apb_psel;
  end

  always @(posedge apb_psel)
    psel_rise_time = $realtime;

  // A base or ID write in progress leaves the register's old and new values
  // open to a drain. From apb_pready on, the new value holds, or the old one
  // after an error response.
  function automatic void open_config_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_BASE_LO: begin
        model.base_lo_other = model.base_lo;
        model.base_lo       = data & 32'hFFFF_FFE0;
        model.base_lo_known = model.base_lo_other == model.base_lo;
      end
      REG_BASE_HI: begin
        model.base_hi_other = model.base_hi;
        model.base_hi       = data & 32'h0000_00FF;
        model.base_hi_known = model.base_hi_other == model.base_hi;
      end
      default: begin
        model.axi_id_other = model.axi_id;
        model.axi_id       = data & 32'h0000_000F;
        model.axi_id_known = model.axi_id_other == model.axi_id;
      end
    endcase
    config_write_open    = 1;
    config_open_time     = $realtime;
    config_write_address = address;
    config_write_epoch   = core_epoch;
  endfunction

  function automatic void close_config_write(bit error);
    config_write_open = 0;
    if (config_write_epoch != core_epoch)
      return;
    case (config_write_address)
      REG_BASE_LO: begin
        if (error)
          model.base_lo = model.base_lo_other;
        model.base_lo_known = 1;
      end
      REG_BASE_HI: begin
        if (error)
          model.base_hi = model.base_hi_other;
        model.base_hi_known = 1;
      end
      default: begin
        if (error)
          model.axi_id = model.axi_id_other;
        model.axi_id_known = 1;
      end
    endcase
  endfunction

  always @(posedge apb_pready) begin
    #0.001;
    if (config_write_open && presetn)
      close_config_write(apb_pslverr);
  end

  function automatic bit register_valid(logic [11:0] address, bit write);
    if (address[1:0] != 0)
      return 0;
    case (address)
      REG_ID, REG_POINTER:
        return !write;
      REG_STATUS, REG_BASE_LO, REG_BASE_HI, REG_AXI_ID, REG_UPDATES, REG_ROWS, REG_STALLS, REG_SHRINKS, REG_ERRORS:
        return 1;
      default:
        return 0;
    endcase
  endfunction

  function automatic counter_model counter_at(logic [11:0] address);
    case (address)
      REG_UPDATES: return model.updates;
      REG_ROWS:    return model.rows;
      REG_STALLS:  return model.stalls;
      REG_SHRINKS: return model.shrinks;
      default:     return model.errors;
    endcase
  endfunction

  function automatic void check_bound(string name, longint observed, longint low, longint high);
    if (observed < low || observed > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, observed, low, high));
  endfunction

  // Bit of STATUS from a sticky event counter: it must be set when an event
  // surely followed the last clear, and clear when none may have.
  function automatic void check_sticky(string name, bit observed, counter_model events, longint start_sure);
    longint low;
    longint high;
    events.bounds(start_sure, low, high);
    if (low > 0 && !observed)
      fail($sformatf("STATUS.%s reads 0 after an event", name));
    if (high <= 0 && observed)
      fail($sformatf("STATUS.%s reads 1 with no event", name));
  endfunction

  function automatic void check_rw(string name, logic [31:0] observed, logic [31:0] value, logic [31:0] other, bit known);
    if (observed !== value && !(!known && observed === other))
      fail($sformatf("%s reads %h, expected %h%s", name, observed, value, known ? "" : $sformatf(" or %h", other)));
  endfunction

  // Accesses are served one at a time by a single process, which keeps the
  // access code in one place.
  function automatic int apb_post(bit write, logic [11:0] address, logic [31:0] data);
    apb_request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    apb_requests.push_back(request);
    apb_posted++;
    return apb_posted - 1;
  endfunction

  task automatic apb_wait(int ticket, output apb_result_t result);
    while (apb_served <= ticket)
      @(posedge pclk);
    result = apb_results[ticket];
    apb_results.delete(ticket);
  endtask

  initial begin : apb_server
    apb_request_t request;
    apb_result_t  result;
    wait (checks_on);
    forever begin
      @(posedge pclk);
      if (apb_requests.size() == 0)
        continue;
      request = apb_requests.pop_front();
      apb_access(request.write, request.address, request.data, result);
      apb_results[apb_served] = result;
      apb_served++;
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output apb_result_t result);
    longint  start_sure[7];
    longint  start_cycle;
    realtime start_time;
    int      start_epoch;
    bit      start_in_reset;
    bit      valid;
    bit      met_reset;
    bit      may_fail;
    bit      config_write;

    result.completed = 0;
    result.error     = 0;
    result.data      = '0;

    // Setup phase
    while (!presetn)
      @(posedge pclk);
    apb_busy    = 1;
    apb_aborted = 0;
    next_psel    = 1;
    next_penable = 0;
    next_pwrite  = write;
    next_paddr   = address;
    next_pwdata  = data;
    @(posedge pclk);
    start_time     = $realtime;
    start_cycle    = core_cycle;
    start_epoch    = core_epoch;
    start_in_reset = !rst_n;
    start_sure[0]  = model.updates.sure_lagged;
    start_sure[1]  = model.rows.sure_lagged;
    start_sure[2]  = model.stalls.sure_lagged;
    start_sure[3]  = model.shrinks.sure_lagged;
    start_sure[4]  = model.errors.sure_lagged;
    start_sure[5]  = model.bound_error.sure_lagged;
    start_sure[6]  = model.axi_error.sure_lagged;

    // The slave sees the request from this edge on
    config_write = write && !apb_aborted && (address == REG_BASE_LO || address == REG_BASE_HI || address == REG_AXI_ID);
    if (config_write)
      open_config_write(address, data);

    // Access phase
    if (!apb_aborted) begin
      next_penable = 1;
      forever begin
        @(posedge pclk);
        if (apb_aborted)
          break;
        if (apb_pready === 1'b1) begin
          ready_edge_time  = $realtime;
          result.completed = 1;
          result.error     = apb_pslverr;
          result.data      = apb_prdata;
          break;
        end
      end
    end
    if (!apb_aborted) begin
      next_psel    = 0;
      next_penable = 0;
      next_paddr   = 12'(random.word());
      next_pwdata  = random.word();
    end
    apb_busy = 0;
    apb_transfers++;

    // A write cut by presetn stays open until a read shows its outcome
    if (config_write && config_write_open)
      config_write_open = 0;

    // Outcome against the core reset. A transfer that starts with the core
    // in reset must fail. One that meets the fall of rst_n, or starts within
    // three pclk cycles after its rise, may fail, and then has no effect.
    valid     = register_valid(address, write);
    met_reset = core_epoch != start_epoch;
    may_fail  = met_reset || (!start_in_reset && start_time < core_rise_time + 30.1);

    transfers_met_reset          += met_reset;
    transfers_in_reset           += start_in_reset;
    transfers_failed_after_reset += may_fail && !met_reset && result.completed && result.error && valid;
    transfers_interrupted        += !result.completed;

    if (verbose)
      $display("%0.3f ns: APB %s %h data %h: %s%s, started %0.3f ns", $realtime, write ? "write" : "read", address,
               write ? data : result.data, result.completed ? "done" : "cut", result.error ? " with pslverr" : "", start_time);

    if (!result.completed) begin
      // Interrupted by presetn: a write is done whole or not at all
      if (write && valid && !met_reset && !start_in_reset && !config_write)
        apply_write(address, data, start_sure, 0);
      return;
    end
    if (result.error && result.data !== '0)
      fail($sformatf("APB access to %h ended in error with read data %h", address, result.data));
    if (!valid || start_in_reset) begin
      if (!result.error)
        fail($sformatf("APB %s of %h completed without pslverr%s", write ? "write" : "read", address,
                       valid ? " with the core in reset" : ""));
      return;
    end
    if (result.error) begin
      if (!may_fail)
        fail($sformatf("APB %s of %h ended in pslverr", write ? "write" : "read", address));
      return;
    end
    if (met_reset) begin
      // Done before the fall of rst_n: the model already holds the reset state
      if (!write && address == REG_ID && result.data !== ID_VALUE)
        fail($sformatf("ID reads %h", result.data));
      return;
    end
    if (write && !config_write)
      apply_write(address, data, start_sure, 1);
    else if (!write)
      check_read(address, result.data, start_sure, start_cycle);
  endtask

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, longint start_sure[7], bit certain);
    case (address)
      REG_STATUS: begin
        if (data[0])
          model.bound_error.clear(start_sure[5], certain);
        if (data[1])
          model.axi_error.clear(start_sure[6], certain);
      end
      REG_BASE_LO: begin
        model.base_lo_other = model.base_lo;
        model.base_lo       = data & 32'hFFFF_FFE0;
        model.base_lo_known = certain || model.base_lo_other == model.base_lo;
      end
      REG_BASE_HI: begin
        model.base_hi_other = model.base_hi;
        model.base_hi       = data & 32'h0000_00FF;
        model.base_hi_known = certain || model.base_hi_other == model.base_hi;
      end
      REG_AXI_ID: begin
        model.axi_id_other = model.axi_id;
        model.axi_id       = data & 32'h0000_000F;
        model.axi_id_known = certain || model.axi_id_other == model.axi_id;
      end
      REG_UPDATES: model.updates.clear(start_sure[0], certain);
      REG_ROWS:    model.rows.clear(start_sure[1], certain);
      REG_STALLS:  model.stalls.clear(start_sure[2], certain);
      REG_SHRINKS: model.shrinks.clear(start_sure[3], certain);
      REG_ERRORS:  model.errors.clear(start_sure[4], certain);
      default: ;
    endcase
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] observed, longint start_sure[7], longint start_cycle);
    longint low;
    longint high;
    int     index;
    case (address)
      REG_ID:
        if (observed !== ID_VALUE)
          fail($sformatf("ID reads %h", observed));
      REG_STATUS: begin
        check_sticky("BOUND_ERROR", observed[0], model.bound_error, start_sure[5]);
        check_sticky("AXI_ERROR", observed[1], model.axi_error, start_sure[6]);
        if (model.busy_cycle + EVENT_LAG < start_cycle && observed[8] !== model.busy)
          fail($sformatf("STATUS.DRAIN_BUSY reads %b, expected %b", observed[8], model.busy));
        if ((observed & ~32'h0000_0103) != 0)
          fail($sformatf("STATUS reads %h with unlisted bits set", observed));
      end
      REG_BASE_LO: begin
        check_rw("BASE_LO", observed, model.base_lo, model.base_lo_other, model.base_lo_known);
        model.base_lo       = observed;
        model.base_lo_known = 1;
      end
      REG_BASE_HI: begin
        check_rw("BASE_HI", observed, model.base_hi, model.base_hi_other, model.base_hi_known);
        model.base_hi       = observed;
        model.base_hi_known = 1;
      end
      REG_AXI_ID: begin
        check_rw("AXI_ID", observed, model.axi_id, model.axi_id_other, model.axi_id_known);
        model.axi_id       = observed;
        model.axi_id_known = 1;
      end
      // The interface does not say when in a drain the pointer moves, so
      // while a drain is pending it may hold its first row or the row after
      // its bound.
      REG_POINTER:
        if (model.busy_cycle + EVENT_LAG < start_cycle && !model.busy) begin
          if (observed !== 32'(model.pointer))
            fail($sformatf("DRAIN_POINTER reads %0d, expected %0d", observed, model.pointer));
        end else if (observed !== 32'(model.pointer) && observed !== 32'(model.previous_pointer)) begin
          fail($sformatf("DRAIN_POINTER reads %0d, expected %0d or %0d", observed, model.previous_pointer, model.pointer));
        end
      default: begin
        index = address == REG_UPDATES ? 0 : address == REG_ROWS ? 1 : address == REG_STALLS ? 2
              : address == REG_SHRINKS ? 3 : 4;
        counter_at(address).bounds(start_sure[index], low, high);
        check_bound($sformatf("counter at %h", address), longint'(observed), low, high);
        if (low == high)
          counter_exact_checks++;
        else
          counter_range_checks++;
      end
    endcase
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_result_t result;
    apb_wait(apb_post(1, address, data), result);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_wait(apb_post(0, address, '0), result);
    data = result.data;
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    foreach (register_list[index])
      apb_read(register_list[index], value);
  endtask


  // ==========================================================================
  // Sequences shared by the tests
  // ==========================================================================

  task automatic push_update(int lane, int row, row_t data, longint not_before = 0, int tag = 0);
    update_t item;
    item.row        = row;
    item.data       = data;
    item.not_before = not_before;
    item.tag        = tag;
    item.epoch      = core_epoch;
    lane_queue[lane].push_back(item);
  endtask

  task automatic push_shrink(int bound, longint not_before = 0, int tag = 0);
    command_t command;
    command.bound      = bound;
    command.not_before = not_before;
    command.tag        = tag;
    command.epoch      = core_epoch;
    shrink_queue.push_back(command);
  endtask

  function automatic int new_tag();
    next_tag++;
    return next_tag - 1;
  endfunction

  // Cycle at which a tagged item was accepted, or -1
  function automatic longint accepted_at(int tag);
    return tag_cycle.exists(tag) ? tag_cycle[tag] : -1;
  endfunction

  // Updates still queued for rows of a command just accepted move past its
  // bound, so that none of them meets the pending drain.
  function automatic void retarget_lanes(int bound);
    if (retarget_offset == 0 || bound != retarget_last)
      return;
    for (int lane = 0; lane < LANES; lane++)
      foreach (lane_queue[lane][index])
        if (lane_queue[lane][index].row >= retarget_first && lane_queue[lane][index].row <= retarget_last
            && !(index == 0 && lane_valid[lane] && !lanes_taken[lane]))
          lane_queue[lane][index].row += retarget_offset;
    retarget_offset = 0;
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() > 0)
        return 0;
    return lane_valid == 0;
  endfunction

  function automatic bit drains_idle();
    return shrink_queue.size() == 0 && !shrink_valid && model.beats.size() == 0 && model.bursts.size() == 0
           && !model.open_drain_valid
           && b_due.size() == 0 && !m_axi_bvalid && b_serial >= model.bursts_planned && !model.busy;
  endfunction

  task automatic wait_lanes_idle();
    while (!lanes_idle())
      @(posedge clk);
  endtask

  task automatic wait_drains_idle();
    while (!drains_idle())
      @(posedge clk);
  endtask

  task automatic quiesce();
    wait_lanes_idle();
    wait_drains_idle();
    repeat (EVENT_LAG + 40)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Drains every row from the pointer around to the row before it
  task automatic drain_everything();
    int start;
    quiesce();
    start = model.pointer;
    push_shrink(TILE_ROWS - 1);
    wait_drains_idle();
    if (start > 0) begin
      push_shrink(start - 1);
      wait_drains_idle();
    end
    quiesce();
  endtask

  task automatic axi_settings(int awready, int wready, int errors, int long_stall);
    awready_percent     = awready;
    wready_percent      = wready;
    bresp_error_percent = errors;
    long_stall_percent  = long_stall;
    if (long_stall == 0) begin
      awready_hold_until = 0;
      wready_hold_until  = 0;
    end
  endtask

  function automatic bit near(real ahead_ns);
    return ahead_ns >= 0.0 && ahead_ns < 0.002;
  endfunction

  // A reset edge never falls on a clock edge, where the order of the two
  // in simulation would decide the outcome.
  task automatic clear_of_edges();
    real period_ns;
    period_ns = real'(clk_low_ps + clk_high_ps) / 1000.0;
    while ($realtime - clk_edge_time < 0.002 || near(clk_edge_time + period_ns - $realtime)
           || $realtime - pclk_edge_time < 0.002 || near(pclk_edge_time + 10.0 - $realtime))
      #0.003;
  endtask

  task automatic pulse_core_reset(real length_ns);
    clear_of_edges();
    rst_n = 0;
    #(length_ns);
    clear_of_edges();
    rst_n = 1;
  endtask

  task automatic start_reset(real length_ns);
    #3.3;
    checks_on = 1;
    clear_of_edges();
    rst_n   = 0;
    clear_of_edges();
    presetn = 0;
    #(length_ns);
    clear_of_edges();
    rst_n = 1;
    #4.1;
    clear_of_edges();
    presetn = 1;
  endtask

  // Background lane traffic
  initial begin : lane_traffic
    wait (checks_on);
    forever begin
      @(posedge clk);
      if (!traffic_on || !rst_n)
        continue;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() < 3 && random.chance(traffic_percent))
          push_update(lane, random.below(traffic_rows), random.mixed_row(traffic_special_percent, 10));
    end
  end

  // Background shrink commands
  initial begin : shrink_traffic
    int bound;
    wait (checks_on);
    forever begin
      wait_cycles(random.range(1, shrink_gap_max));
      if (!shrink_traffic_on || !rst_n || shrink_queue.size() > 0)
        continue;
      if (random.chance(8))
        bound = model.pointer > 0 ? random.below(model.pointer) : TILE_ROWS - 1;
      else if (random.chance(5))
        bound = TILE_ROWS - 1;
      else
        bound = model.pointer + random.below(shrink_span_max);
      if (bound > TILE_ROWS - 1)
        bound = TILE_ROWS - 1;
      push_shrink(bound);
    end
  end

  // Background register traffic
  initial begin : apb_traffic
    logic [31:0] value;
    logic [11:0] address;
    wait (checks_on);
    forever begin
      @(posedge pclk);
      if (!apb_traffic_on)
        continue;
      repeat (random.range(0, 6))
        @(posedge pclk);
      address = register_list[random.below(11)];
      case (random.below(10))
        0:       apb_write(REG_STATUS, random.word());
        1:       apb_write(random.chance(50) ? REG_UPDATES : REG_STALLS, random.word());
        2:       apb_read(12'(random.word()), value);
        default: apb_read(address, value);
      endcase
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained workload: every lane valid, rows uniformly random
  task automatic test_workload();
    longint  start;
    real     rate;
    realtime start_ns;
    realtime end_ns;
    axi_settings(100, 100, 0, 0);
    lane_valid_percent      = 100;
    traffic_rows            = TILE_ROWS;
    traffic_special_percent = 0;
    traffic_percent         = 100;
    traffic_on              = 1;
    @(posedge clk);
    start        = core_cycle;
    window_start = start + 2000;
    window_end   = start + 22000;
    wait (core_cycle >= window_start);
    start_ns = $realtime;
    wait (core_cycle >= window_end);
    end_ns = $realtime;
    traffic_on = 0;
    rate = real'(window_updates) / 20000.0;
    $display("FIGURE updates_per_cycle %0.4f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    if (rate < 2.0)
      fail($sformatf("sustained rate %0.4f updates a cycle is below 2.0", rate));
    quiesce();
    read_all_registers();
    drain_everything();
    read_all_registers();
  endtask

  // Drain rate that the structure gives with an always-ready slave and no
  // update traffic (specification, section 4.5). Each staging memory holds
  // 64 beats and is open again for the merge two cycles after the AXI master
  // reads its last beat, so the pair moves 128 beats in 129 cycles. The
  // window from the first beat of row 512 to that of row 3584 holds 1,536
  // beats, twelve turns of the pair whatever the phase.
  localparam int STAGING_BEATS       = 64;
  localparam int PAIR_BEATS          = 2 * STAGING_BEATS;
  localparam int PAIR_CYCLES         = PAIR_BEATS + 1;
  localparam int DRAIN_WINDOW_ROWS   = 3072;
  localparam int DRAIN_WINDOW_CYCLES = DRAIN_WINDOW_ROWS / 2 / PAIR_BEATS * PAIR_CYCLES;

  // Full-tile drain with idle lanes and an AXI slave that is always ready
  task automatic test_drain_rate();
    real    rate;
    longint cycles;
    axi_settings(100, 100, 0, 0);
    lane_valid_percent = 100;
    for (int count = 0; count < 3000; count++)
      push_update(random.below(LANES), random.below(TILE_ROWS), random.normal_row(12));
    quiesce();
    for (int row = 0; row < TILE_ROWS; row++)
      first_beat_cycle[row] = -1;
    push_shrink(TILE_ROWS - 1);
    wait_drains_idle();
    if (first_beat_cycle[512] < 0 || first_beat_cycle[3584] <= first_beat_cycle[512])
      fail("rows 512 and 3584 were not both drained");
    else begin
      cycles = first_beat_cycle[3584] - first_beat_cycle[512];
      rate   = real'(DRAIN_WINDOW_ROWS) / real'(cycles);
      $display("FIGURE drain_rows_per_cycle %0.4f", rate);
      $display("drain window: %0d rows in %0d cycles, at most %0d from the structure",
               DRAIN_WINDOW_ROWS, cycles, DRAIN_WINDOW_CYCLES);
      if (rate < 1.0)
        fail($sformatf("drain rate %0.4f rows a cycle is below 1.0", rate));
      if (cycles > DRAIN_WINDOW_CYCLES)
        fail($sformatf("drain window took %0d cycles for %0d rows, above the %0d that the staging pair allows (%0.4f rows a cycle against %0.4f)",
                       cycles, DRAIN_WINDOW_ROWS, DRAIN_WINDOW_CYCLES, rate,
                       real'(DRAIN_WINDOW_ROWS) / real'(DRAIN_WINDOW_CYCLES)));
    end

    // A full group with the marker, and a drain stopped by the slave
    queue_fill_marker();
    drain_backpressure();
    credit_stall_sweep();
    quiesce();
    read_all_registers();
    drain_everything();
  endtask

  // Same-row updates at every distance and macro collisions
  function automatic int row_in_macro(int bank, int macro_index, int offset);
    return ((macro_index * 256 + offset) << 2) | bank;
  endfunction

  task automatic test_same_row();
    longint at;
    int     row;
    int     other;
    int     first_lane;
    int     second_lane;
    axi_settings(100, 100, 0, 0);
    lane_valid_percent = 100;

    // Fresh rows, one macro and stall chains
    fresh_row_forward();
    same_macro_rows();
    macro_stall_chain();

    // Two updates of one row at distances 0 to 12
    for (int round = 0; round < 6; round++)
      for (int distance = 0; distance <= 12; distance++) begin
        row         = random.below(TILE_ROWS);
        first_lane  = random.below(LANES);
        second_lane = distance == 0 ? (first_lane + 1 + random.below(3)) % LANES : random.below(LANES);
        at          = core_cycle + 4;
        push_update(first_lane, row, random.normal_row(24), at);
        push_update(second_lane, row, random.normal_row(24), at + distance);
        if (random.chance(50))
          push_update((second_lane + 1) % LANES, row, random.normal_row(24), at + distance + random.below(3));
        wait_lanes_idle();
        wait_cycles(random.range(0, 14));
      end

    // Several lanes on one row in one cycle
    for (int round = 0; round < 20; round++) begin
      row   = random.below(TILE_ROWS);
      other = random.below(TILE_ROWS);
      at    = core_cycle + 3;
      for (int lane = 0; lane < LANES; lane++)
        push_update(lane, (round % 3 == 2 && lane == 3) ? other : row, random.normal_row(24), at + (round % 4 == 3 ? lane / 2 : 0));
      wait_lanes_idle();
      wait_cycles(random.range(0, 12));
    end

    // One row in every cycle for a while
    for (int round = 0; round < 6; round++) begin
      row = random.below(TILE_ROWS);
      at  = core_cycle + 3;
      for (int step = 0; step < 24; step++)
        push_update(random.below(LANES), row, random.normal_row(24), at + step / (1 + round % 3));
      wait_lanes_idle();
    end

    // Rows that share a macro in one bank, at every distance
    for (int round = 0; round < 4; round++)
      for (int distance = 0; distance <= 12; distance++) begin
        int bank  = random.below(4);
        int macro_index = random.below(4);
        row   = row_in_macro(bank, macro_index, random.below(256));
        other = row_in_macro(bank, macro_index, random.below(256));
        at    = core_cycle + 3;
        push_update(0, row, random.normal_row(24), at);
        push_update(1, other, random.normal_row(24), at + distance);
        push_update(2, row, random.normal_row(24), at + distance + 1);
        push_update(3, row_in_macro(bank, (macro_index + 1) % 4, random.below(256)), random.normal_row(24), at + distance / 2);
        wait_lanes_idle();
        wait_cycles(random.range(0, 14));
      end

    // Dense traffic on a few rows of one macro and its neighbours
    traffic_rows            = 64;
    traffic_special_percent = 0;
    traffic_percent         = 100;
    traffic_on              = 1;
    wait_cycles(1500);
    traffic_on = 0;
    wait_lanes_idle();
    for (int count = 0; count < 1500; count++) begin
      row = row_in_macro(random.below(2), random.below(2), random.below(4));
      push_update(random.below(LANES), row, random.normal_row(24));
    end
    wait_lanes_idle();
    quiesce();
    read_all_registers();
    drain_everything();
    read_all_registers();
    for (int distance = 0; distance <= 12; distance++)
      if (same_row_hits[distance] == 0 || macro_hits[distance] == 0)
        fail($sformatf("no same-row or same-macro pair met at a distance of %0d cycles", distance));
  endtask

  // Drains with updates around them, back-pressure and error responses
  // A short drain, with updates of its rows from the command's edge on and
  // of the rows beside it. The delay of the late updates sweeps the drain
  // operations' passage through the bank.
  task automatic update_behind_drain(int delay);
    longint at;
    int     first;
    int     bound;
    quiesce();
    first = model.pointer;
    bound = first + (delay % 3 == 0 ? random.range(0, 40) : delay % 3 - 1);
    if (bound > TILE_ROWS - 1)
      bound = TILE_ROWS - 1;
    while (shrink_ready !== 1'b1)
      @(posedge clk);
    at = core_cycle + 3;
    push_shrink(bound, at);
    push_update(0, first, random.normal_row(20), at);
    push_update(1, bound, random.normal_row(20), at);
    push_update(2, first, random.normal_row(20), at + delay);
    push_update(3, bound, random.normal_row(20), at + delay);
    push_update(0, first, random.normal_row(20), at + delay + 1);
    push_update(1, first + (bound - first) / 2, random.normal_row(20), at + delay + 1);
    if (first > 0)
      push_update(2, first - 1, random.normal_row(20), at + delay + 1);
    if (bound < TILE_ROWS - 1)
      push_update(3, bound + 1, random.normal_row(20), at + delay + 2);
    wait_lanes_idle();
    wait_drains_idle();
  endtask

  task automatic test_drain_traffic();
    axi_settings(75, 65, 10, 4);
    bvalid_delay_max        = 30;
    lane_valid_percent      = 80;
    traffic_rows            = TILE_ROWS;
    traffic_special_percent = 1;
    traffic_percent         = 70;
    shrink_gap_max          = 400;
    shrink_span_max         = 700;
    traffic_on              = 1;
    shrink_traffic_on       = 1;
    apb_traffic_on          = 1;
    wait_cycles(16000);
    shrink_traffic_on = 0;
    traffic_on        = 0;
    axi_settings(100, 100, 0, 0);
    for (int delay = 1; delay <= 30; delay++)
      update_behind_drain(delay);
    update_behind_drain_sweep();
    axi_settings(50, 40, 20, 0);
    traffic_on = 1;
    for (int round = 0; round < 3; round++) begin
      wait_drains_idle();
      push_shrink(model.pointer + random.below(TILE_ROWS - model.pointer));
      wready_hold_until  = core_cycle + random.range(600, 1200);
      awready_hold_until = core_cycle + random.range(100, 900);
      wait_cycles(2000);
    end
    traffic_on     = 0;
    apb_traffic_on = 0;
    axi_settings(100, 100, 0, 0);
    quiesce();
    read_all_registers();
    drain_everything();
    read_all_registers();
  endtask

  // Shrink edge cases
  task automatic fill_rows(int first, int last);
    for (int row = first; row <= last; row++)
      push_update(random.below(LANES), row % TILE_ROWS, random.normal_row(16));
    wait_lanes_idle();
  endtask

  task automatic shrink_and_wait(int bound);
    push_shrink(bound);
    wait_drains_idle();
  endtask

  task automatic test_shrink_edges();
    logic [31:0] value;
    axi_settings(90, 90, 0, 0);
    lane_valid_percent = 90;
    fill_rows(0, 300);

    // Bound below, equal to and one past the pointer
    shrink_and_wait(99);
    shrink_and_wait(50);
    apb_read(REG_STATUS, value);
    apb_read(REG_ERRORS, value);
    apb_write(REG_STATUS, 32'h1);
    apb_read(REG_STATUS, value);
    shrink_and_wait(100);
    shrink_and_wait(101);
    shrink_and_wait(100);
    apb_read(REG_POINTER, value);

    // Odd and even ends
    shrink_and_wait(104);
    shrink_and_wait(107);
    shrink_and_wait(110);
    shrink_and_wait(113);
    shrink_and_wait(113);
    apb_read(REG_SHRINKS, value);

    // Commands back to back
    for (int index = 0; index < 6; index++)
      push_shrink(120 + 7 * index + index % 2);
    push_shrink(100);
    push_shrink(200);
    wait_drains_idle();
    apb_read(REG_ROWS, value);

    // Base writes with ones in the low bits, then a base change during a drain
    apb_write(REG_BASE_LO, 32'hFFFF_FFFF);
    apb_read(REG_BASE_LO, value);
    apb_write(REG_BASE_HI, 32'hFFFF_FF12);
    apb_read(REG_BASE_HI, value);
    apb_write(REG_AXI_ID, 32'hFFFF_FFF9);
    apb_read(REG_AXI_ID, value);
    fill_rows(200, 900);
    apb_write(REG_BASE_LO, 32'hFFFF_F7E0);
    apb_write(REG_BASE_HI, 32'h0000_0012);
    axi_settings(60, 30, 0, 0);
    push_shrink(700);
    wait_cycles(30);
    apb_write(REG_BASE_LO, 32'h0001_2340);
    apb_write(REG_BASE_HI, 32'h0000_00FF);
    apb_write(REG_AXI_ID, 32'h0000_0003);
    apb_read(REG_STATUS, value);
    wait_drains_idle();
    axi_settings(100, 100, 0, 0);
    shrink_and_wait(901);

    // Random bases and ends across 512-byte lines
    for (int round = 0; round < 10; round++) begin
      apb_write(REG_BASE_LO, random.word());
      apb_write(REG_BASE_HI, random.word() & 32'h7F);
      fill_rows(model.pointer, model.pointer + 80);
      shrink_and_wait(model.pointer + random.range(0, 70));
    end

    // Wrap after the last row: a row drained twice holds only later updates
    fill_rows(4000, 4095);
    fill_rows(0, 40);
    shrink_and_wait(4095);
    apb_read(REG_POINTER, value);
    fill_rows(0, 20);
    fill_rows(4090, 4095);
    shrink_and_wait(10);
    shrink_and_wait(9);
    shrink_and_wait(4095);
    shrink_and_wait(4095);
    shrink_and_wait(0);

    // Base changes against a waiting drain and against accepted commands
    drain_base_change();
    config_write_sweep();
    quiesce();
    read_all_registers();
    drain_everything();
    read_all_registers();
  endtask

  // Registers
  task automatic test_apb();
    logic [31:0] value;
    logic [11:0] bad_addresses[10] = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h100, 12'hFFC,
                                       12'h001, 12'h006, 12'h00B, 12'h023};
    axi_settings(100, 100, 0, 0);
    lane_valid_percent = 100;

    // Reset values
    read_all_registers();

    // Read and write of every register
    foreach (register_list[index]) begin
      apb_write(register_list[index], 32'hFFFF_FFFF);
      apb_read(register_list[index], value);
      apb_write(register_list[index], random.word());
      apb_read(register_list[index], value);
      apb_write(register_list[index], 32'h0);
      apb_read(register_list[index], value);
    end
    foreach (bad_addresses[index]) begin
      apb_write(bad_addresses[index], random.word());
      apb_read(bad_addresses[index], value);
    end

    // Counts of a known sequence
    for (int count = 0; count < 500; count++)
      push_update(count % LANES, random.below(64) * 4, random.normal_row(10));
    quiesce();
    read_all_registers();
    shrink_and_wait(300);
    shrink_and_wait(100);
    shrink_and_wait(301);
    axi_settings(100, 100, 100, 0);
    shrink_and_wait(700);
    axi_settings(100, 100, 0, 0);
    quiesce();
    read_all_registers();

    // Clearing: STATUS bits one at a time, counters with any data
    apb_write(REG_STATUS, 32'h0000_0100);
    apb_read(REG_STATUS, value);
    apb_write(REG_STATUS, 32'h0000_0002);
    apb_read(REG_STATUS, value);
    apb_write(REG_STATUS, 32'h0000_0001);
    apb_read(REG_STATUS, value);
    apb_write(REG_UPDATES, 32'h0);
    apb_write(REG_ROWS, 32'hFFFF_FFFF);
    apb_write(REG_STALLS, random.word());
    apb_write(REG_SHRINKS, 32'h1);
    apb_write(REG_ERRORS, 32'h8000_0000);
    read_all_registers();

    // DRAIN_BUSY during a stopped drain
    axi_settings(100, 100, 0, 0);
    push_shrink(1500);
    wait_cycles(20);
    wready_hold_until = core_cycle + 600;
    apb_read(REG_STATUS, value);
    apb_read(REG_POINTER, value);
    wait_drains_idle();
    quiesce();
    apb_read(REG_STATUS, value);

    // Stalls: every lane on one bank
    for (int count = 0; count < 400; count++)
      push_update(count % LANES, random.below(1024) * 4 + 1, random.normal_row(10));
    wait_lanes_idle();
    quiesce();
    read_all_registers();

    // Clears and reads under traffic
    traffic_rows            = TILE_ROWS;
    traffic_percent         = 60;
    traffic_on              = 1;
    shrink_gap_max          = 300;
    shrink_span_max         = 300;
    shrink_traffic_on       = 1;
    axi_settings(80, 80, 15, 0);
    for (int round = 0; round < 30; round++) begin
      apb_read(register_list[random.below(11)], value);
      if (random.chance(30))
        apb_write(register_list[6 + random.below(5)], random.word());
      if (random.chance(20))
        apb_write(REG_STATUS, random.word());
    end
    traffic_on        = 0;
    shrink_traffic_on = 0;
    axi_settings(100, 100, 0, 0);
    quiesce();
    read_all_registers();
    drain_everything();
    read_all_registers();
  endtask

  // FP32 special values through the tile
  logic [31:0] special_sequence[96] = '{
    32'h8000_0001, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000,   // negative subnormal alone
    32'h0000_0003, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000,   // positive subnormal alone
    32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000,   // negative zero alone
    32'hBFC0_0000, 32'h3FC0_0000, 32'h8000_0000, 32'h8000_0000,   // exact cancellation
    32'h80C0_0000, 32'h0080_0000, 32'h8000_0000, 32'h0000_0000,   // tiny negative result, then zeros
    32'h80C0_0000, 32'h0080_0000, 32'h807F_FFFF, 32'h8000_0000,   // tiny negative result, subnormal
    32'h7F80_0000, 32'hFF80_0000, 32'h3F80_0000, 32'h8000_0000,   // infinities of both signs
    32'h7F80_0000, 32'h3F80_0000, 32'hFF7F_FFFF, 32'h8000_0000,   // infinity and finite values
    32'hFF80_0000, 32'hFF80_0000, 32'h0000_0001, 32'h8000_0000,   // negative infinities
    32'h7FC0_1234, 32'h3F80_0000, 32'h8000_0000, 32'h8000_0000,   // quiet NaN with payload
    32'hFF80_0001, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000,   // signalling NaN
    32'h3F80_0000, 32'h7F80_0001, 32'h7F80_0000, 32'h8000_0000,   // NaN after a finite value
    32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h8000_0000, 32'h8000_0000,   // positive overflow
    32'hFF7F_FFFF, 32'hFF00_0000, 32'h7F7F_FFFF, 32'h8000_0000,   // negative overflow
    32'h3F80_0000, 32'h3380_0000, 32'h8000_0000, 32'h8000_0000,   // tie, stays even
    32'h3F80_0001, 32'h3380_0000, 32'h8000_0000, 32'h8000_0000,   // tie, rounds to even
    32'h3F80_0000, 32'h3380_0001, 32'hB380_0000, 32'h8000_0000,   // above the tie, then back
    32'h0080_0000, 32'h8000_0005, 32'h0000_0007, 32'h8080_0000,   // smallest normal and subnormals
    32'h4B80_0000, 32'h3F00_0000, 32'hCB80_0000, 32'h3F00_0000,   // far exponents, then cancel
    32'h0100_0000, 32'h8080_0001, 32'h8000_0000, 32'h8000_0000,   // cancellation just above normal
    32'h3FFF_FFFF, 32'h33C0_0000, 32'h8000_0000, 32'h8000_0000,   // rounding carries into the exponent
    32'h3FFF_FF7F, 32'h33C0_0000, 32'h8000_0000, 32'h8000_0000,   // rounding up without a carry
    32'h4B7F_FFFF, 32'h3F00_0000, 32'h8000_0000, 32'h8000_0000,   // tie that carries into the exponent
    32'hBF7F_FFFF, 32'hB300_0000, 32'h8000_0000, 32'h8000_0000    // negative tie at the exponent step
  };

  // Quiet and signalling NaN patterns
  localparam logic [31:0] NAN_PATTERNS[8] = '{
    32'h7FC0_0000, 32'hFFC0_0000, 32'h7FC0_1234, 32'h7FFF_FFFF,
    32'h7F80_0001, 32'hFF80_0001, 32'h7FA0_0000, 32'hFFBF_FFFF
  };

  // Finite value, +Inf, -Inf or NaN
  function automatic logic [31:0] kind_value(int kind, int pattern);
    case (kind)
      0:       return random.normal(20);
      1:       return 32'h7F80_0000;
      2:       return 32'hFF80_0000;
      default: return NAN_PATTERNS[pattern % 8];
    endcase
  endfunction

  task automatic test_fp32();
    row_t   value;
    int     row;
    int     distance;
    int     position;
    longint at;
    axi_settings(100, 100, 0, 0);
    lane_valid_percent = 100;

    // Directed element sums, each in every element of every bank. Every
    // sequence starts from a first touch and is padded with -0.0, which
    // leaves any element unchanged.
    for (int group = 0; group < 6; group++)
      for (int bank = 0; bank < 4; bank++)
        for (int rotation = 0; rotation < 4; rotation++) begin
          row = ((5 + group * 200 + rotation * 4) << 2) | bank;
          for (int step = 0; step < 4; step++) begin
            for (int element = 0; element < 4; element++)
              value[32*element +: 32] = special_sequence[(4 * group + (element + rotation) % 4) * 4 + step];
            push_update(step, row, value, step == 0 ? 0 : core_cycle + 1);
          end
          wait_lanes_idle();
        end

    // Random mixes of special and ordinary values
    for (int count = 0; count < 6000; count++) begin
      row   = 3300 + random.below(300);
      value = random.mixed_row(25, random.chance(20) ? 60 : 4);
      push_update(random.below(LANES), row, value);
    end
    wait_lanes_idle();

    // Cancelling pairs of nearly equal values
    for (int count = 0; count < 800; count++) begin
      row   = 3700 + random.below(100);
      value = random.normal_row(3);
      push_update(random.below(LANES), row, value);
      for (int element = 0; element < 4; element++)
        value[32*element +: 32] = value[32*element +: 32] ^ 32'h8000_0000 ^ 32'(random.below(4));
      push_update(random.below(LANES), row, value);
    end
    wait_lanes_idle();

    // NaN rows under further updates. Every element of every bank takes each
    // kind of value, a NaN on it, each kind again and a last finite value,
    // which keeps a wrong sum in sight. Updates 1 to 5 cycles apart meet the
    // earlier sum in the pipeline, and 8 cycles apart read it from the macro.
    for (int pass = 0; pass < 6; pass++)
      for (int rotation = 0; rotation < 4; rotation++)
        for (int bank = 0; bank < 4; bank++) begin
          distance = pass < 5 ? pass + 1 : 8;
          row      = ((110 + 4 * (4 * pass + rotation)) << 2) | bank;
          at       = core_cycle + 3;
          for (int step = 0; step < 4; step++) begin
            for (int element = 0; element < 4; element++) begin
              position = element + rotation + bank;
              case (step)
                0:       value[32*element +: 32] = kind_value((element + rotation) % 4, position + 3);
                1:       value[32*element +: 32] = NAN_PATTERNS[(position + pass) % 8];
                2:       value[32*element +: 32] = kind_value((element + pass) % 4, position + 6);
                default: value[32*element +: 32] = random.normal(20);
              endcase
            end
            push_update((step + bank) % LANES, row, value, at + step * distance);
          end
          wait_lanes_idle();
        end
    quiesce();
    drain_everything();
    read_all_registers();
  endtask

  // Core reset alone in mid-traffic, at several phases of the clock
  task automatic background_traffic(bit on);
    axi_settings(on ? 80 : 100, on ? 70 : 100, on ? 5 : 0, on ? 2 : 0);
    bvalid_delay_max        = 20;
    lane_valid_percent      = 85;
    traffic_rows            = TILE_ROWS;
    traffic_special_percent = 0;
    traffic_percent         = on ? 60 : 0;
    shrink_gap_max          = 250;
    shrink_span_max         = 500;
    traffic_on              = on;
    shrink_traffic_on       = on;
  endtask

  task automatic test_reset_core();
    real phases[12] = '{0.05, 0.2, 0.45, 0.5, 0.62, 0.9, 1.05, 0.3, 0.01, 0.35, 0.75, 0.48};
    logic [31:0] value;
    background_traffic(1);
    apb_traffic_on = 1;
    for (int round = 0; round < 12; round++) begin
      wait_cycles(random.range(300, 900));
      if (round % 2 == 0) begin
        apb_traffic_on = 0;
        wait (apb_requests.size() == 0 && !apb_busy);
      end
      if (round == 3) begin
        // Clock stopped through most of the reset
        @(posedge clk);
        #0.2;
        clk_running = 0;
        #0.7;
        clear_of_edges();
        rst_n = 0;
        #20.0;
        check_core_outputs_low();
        #5.0;
        clk_running = 1;
        #15.0;
        clear_of_edges();
        rst_n = 1;
      end else begin
        pulse_resets(1, 0, phases[round], 40.0 + (round % 3) * 0.37);
      end

      // Updates and a command offered from the first cycle after the reset
      for (int lane = 0; lane < LANES; lane++)
        push_update(lane, random.below(TILE_ROWS), random.normal_row(20));
      push_shrink(random.below(TILE_ROWS));
      if (round % 2 == 0) begin
        // Register access in the first pclk cycle after the reset
        apb_read(REG_ID, value);
        apb_write(REG_BASE_LO, 32'h0000_1000);
        wait_cycles(40);
        apb_read(REG_BASE_LO, value);
        apb_traffic_on = 1;
      end
    end
    background_traffic(0);
    apb_traffic_on = 0;
    quiesce();
    read_all_registers();
    drain_everything();
    read_all_registers();
  endtask

  // APB reset alone, in mid-traffic and in every cycle of a write
  task automatic test_reset_apb();
    real         phases[6] = '{9.55, 9.8, 9.95, 0.3, 4.4, 7.1};
    logic [11:0] targets[5] = '{REG_BASE_LO, REG_AXI_ID, REG_BASE_HI, REG_STATUS, REG_UPDATES};
    logic [11:0] target;
    logic [31:0] value;
    logic [31:0] original;
    apb_result_t result;
    int          ticket;
    background_traffic(1);
    for (int round = 0; round < 15; round++) begin
      wait_cycles(random.range(20, 200));
      target = targets[round % 5];
      apb_read(target, original);
      ticket = apb_post(1, target, ~original);
      wait (apb_busy);
      repeat (round % 6)
        @(posedge pclk);
      #(phases[round % 6]);
      clear_of_edges();
      presetn = 0;
      #40.0;
      clear_of_edges();
      presetn = 1;
      apb_wait(ticket, result);
      wait (presetn);
      // First pclk cycle after the reset
      apb_read(target, value);
      read_all_registers();
    end
    reset_in_write_sweep();
    background_traffic(0);
    quiesce();
    read_all_registers();
    drain_everything();
    read_all_registers();
  endtask

  // Core reset in every pclk cycle of a transfer, and both resets together
  task automatic test_reset_transfer();
    logic [31:0] value;
    apb_result_t result;
    int          ticket;
    int          lead;
    real         phase;
    background_traffic(1);

    // Core reset falling from three pclk cycles before a transfer starts to
    // six cycles into it
    for (int round = 0; round < 20; round++) begin
      lead = round / 2 - 3;
      wait_cycles(random.range(50, 300));
      if (lead < 0) begin
        // The request is posted just before an edge, so the server takes it
        // at that edge and its setup phase follows one cycle later.
        @(posedge pclk);
        phase = random.range(0, 9) * 1.0 + 0.4;
        #(phase);
        fork
          pulse_core_reset(40.0);
        join_none
        #(10.0 * (-lead) - phase - 0.1);
      end
      if (round % 2 == 0)
        ticket = apb_post(1, REG_BASE_LO, 32'hA5A5_5A40 + 32'(round << 8));
      else
        ticket = apb_post(0, round % 4 == 1 ? REG_ID : REG_UPDATES, '0);
      if (lead >= 0) begin
        wait (apb_busy);
        repeat (lead)
          @(posedge pclk);
        #(random.range(0, 9) * 1.0 + 0.4);
        pulse_core_reset(40.0);
      end
      apb_wait(ticket, result);
      wait (rst_n);
      wait_cycles(40);
      apb_read(REG_BASE_LO, value);
    end

    // Both resets, together and staggered
    for (int round = 0; round < 6; round++) begin
      wait_cycles(random.range(100, 400));
      ticket = apb_post(1, REG_AXI_ID, 32'h5);
      wait (apb_busy);
      repeat (round)
        @(posedge pclk);
      #(0.3 + round * 1.3);
      clear_of_edges();
      rst_n = 0;
      if (round % 2 == 1)
        #(0.4);
      clear_of_edges();
      presetn = 0;
      #40.0;
      clear_of_edges();
      presetn = 1;
      if (round % 3 == 1)
        #(0.45);
      clear_of_edges();
      rst_n = 1;
      apb_wait(ticket, result);
      wait (presetn && rst_n);
      apb_read(REG_AXI_ID, value);
      apb_read(REG_STATUS, value);
    end
    background_traffic(0);
    quiesce();
    read_all_registers();
    drain_everything();
    read_all_registers();
  endtask

  // Everything at once, without resets
  task automatic test_mixed();
    background_traffic(1);
    traffic_special_percent = 2;
    apb_traffic_on          = 1;
    wait_cycles(24000);
    background_traffic(0);
    apb_traffic_on = 0;
    quiesce();
    read_all_registers();
    drain_everything();
    read_all_registers();
  endtask

  // ==========================================================================
  // Directed cases of the protocol models
  // ==========================================================================

  function automatic void expect_accepted(string name, int tag, longint cycle);
    if (accepted_at(tag) != cycle)
      fail($sformatf("bench: %s accepted at cycle %0d, planned for %0d", name, accepted_at(tag), cycle));
  endfunction

  // Drains to the last row when fewer than the given rows lie above the pointer
  task automatic room_above_pointer(int rows);
    if (model.pointer > TILE_ROWS - rows)
      shrink_and_wait(TILE_ROWS - 1);
  endtask

  // TB-1: the base is written while a one-row drain waits for the slave,
  // and the next command is offered before the slave is released.
  task automatic drain_base_change();
    logic [31:0] new_base;
    int          row;
    int          first_drain;
    for (int variant = 0; variant < 4; variant++) begin
      quiesce();
      room_above_pointer(8);
      if (variant >= 2 && model.pointer % 2 == 0)
        shrink_and_wait(model.pointer);
      row = model.pointer;
      push_update(random.below(LANES), row, random.normal_row(10));
      push_update(random.below(LANES), row + 1, random.normal_row(10));
      wait_lanes_idle();
      axi_settings(0, 0, 0, 0);
      first_drain = model.drains_planned;
      push_shrink(row);
      while (model.drains_planned <= first_drain)
        @(posedge clk);

      new_base = ~model.base_lo & 32'hFFFF_FFE0;
      apb_write(REG_BASE_LO, new_base);
      if (model.drains_done > first_drain || model.base_lo !== new_base || !model.base_lo_known)
        fail("bench: the base write did not complete while the first drain waited");
      push_shrink(row + 1);
      wait_cycles(150 + 100 * variant);
      if (model.drains_planned != first_drain + 1)
        fail("a second command was accepted before the first drain's last beat");

      // Release both channels, or one of them first
      case (variant)
        0: axi_settings(100, 100, 0, 0);
        1: begin
          axi_settings(100, 0, 0, 0);
          wait_cycles(60);
          axi_settings(100, 100, 0, 0);
        end
        2: begin
          axi_settings(0, 100, 0, 0);
          wait_cycles(60);
          axi_settings(100, 100, 0, 0);
        end
        default: axi_settings(50, 50, 0, 0);
      endcase
      wait_drains_idle();
    end
    axi_settings(100, 100, 0, 0);
  endtask

  // TB-2: two updates of a fresh row, the second k cycles after the first.
  // Row 8 is fresh after the reset for k = 1 and after its own drain later.
  task automatic fresh_row_forward();
    int     first_tag;
    int     second_tag;
    int     first_lane;
    longint at;
    for (int distance = 1; distance <= 8; distance++) begin
      quiesce();
      if (distance > 1) begin
        if (model.pointer > 8)
          shrink_and_wait(TILE_ROWS - 1);
        shrink_and_wait(8);
      end
      first_tag  = new_tag();
      second_tag = new_tag();
      first_lane = random.below(LANES);
      at         = core_cycle + 4;
      push_update(first_lane, 8, random.normal_row(20), at, first_tag);
      push_update((first_lane + distance) % LANES, 8, random.normal_row(20), at + distance, second_tag);
      wait_lanes_idle();
      expect_accepted("TB-2 first update", first_tag, at);
      expect_accepted("TB-2 second update", second_tag, at + distance);
    end
    quiesce();
    if (model.pointer > 8)
      shrink_and_wait(TILE_ROWS - 1);
    shrink_and_wait(8);
  endtask

  // TB-3: an update of row R, a command whose bound is R (the last row of
  // bank 0 in the range), and an update of R k cycles after the command
  task automatic update_behind_drain_sweep();
    int     row;
    int     before_tag;
    int     command_tag;
    int     late_tag;
    int     valid_percent;
    longint at;
    valid_percent      = lane_valid_percent;
    lane_valid_percent = 100;
    for (int distance = 0; distance <= 12; distance++) begin
      quiesce();
      room_above_pointer(40);
      row = ((model.pointer + 8 + 3) / 4) * 4;
      while (shrink_ready !== 1'b1)
        @(posedge clk);
      before_tag  = new_tag();
      command_tag = new_tag();
      late_tag    = new_tag();
      at          = core_cycle + 6;
      push_update(random.below(LANES), row, random.normal_row(20), at - 3, before_tag);
      push_shrink(row, at, command_tag);
      push_update(random.below(LANES), row, random.normal_row(20), at + distance, late_tag);
      wait_lanes_idle();
      wait_drains_idle();
      expect_accepted("TB-3 update before the command", before_tag, at - 3);
      expect_accepted("TB-3 command", command_tag, at);
      expect_accepted("TB-3 late update", late_tag, at + distance);
    end
    lane_valid_percent = valid_percent;
  endtask

  // TB-4: rows 0 and 4 share macro 0 of bank 0. Both hold a sum first, so a
  // read that met a write would return stale data.
  task automatic same_macro_rows();
    int     first_tag;
    int     second_tag;
    longint at;
    for (int distance = 1; distance <= 8; distance++) begin
      push_update(2, 0, random.normal_row(20));
      push_update(3, 4, random.normal_row(20));
      wait_lanes_idle();
      wait_cycles(20);
      first_tag  = new_tag();
      second_tag = new_tag();
      at         = core_cycle + 4;
      push_update(0, 0, random.normal_row(20), at, first_tag);
      push_update(1, 4, random.normal_row(20), at + distance, second_tag);
      wait_lanes_idle();
      wait_cycles(20);
      expect_accepted("TB-4 update of row 0", first_tag, at);
      expect_accepted("TB-4 update of row 4", second_tag, at + distance);
    end
  endtask

  // Cycles per update over the last window updates of a stream on lane 0,
  // once the queues have filled
  task automatic stream_period(string name, int rows[$], int count, int window, int period);
    int     tags[$];
    longint cycles;
    wait_lanes_idle();
    wait_cycles(20);
    for (int index = 0; index < count; index++) begin
      tags.push_back(new_tag());
      push_update(0, rows[index % rows.size()], random.normal_row(20), 0, tags[index]);
    end
    wait_lanes_idle();
    wait_cycles(20);
    cycles = accepted_at(tags[count - 1]) - accepted_at(tags[count - 1 - window]);
    $display("run %s seed %0d: %s stream, %0d cycles for %0d updates", test_name, seed, name, cycles, window);
    if (cycles < window * period - 4 || cycles > window * period + 4)
      fail($sformatf("%s stream: %0d cycles for %0d updates, expected %0d", name, cycles, window, window * period));
  endtask

  // TB-5: rows 0, 4, 8, 12 and 16 on consecutive cycles on lane 0, then row
  // 20, which waits five cycles in D. Updates of one row wait three. Both
  // waits show at the port as the rate of a long stream.
  task automatic macro_stall_chain();
    int     tags[6];
    int     rows[$];
    longint at;
    for (int index = 0; index < 6; index++)
      push_update(1 + index % 3, 4 * index, random.normal_row(20));
    wait_lanes_idle();
    wait_cycles(20);
    at = core_cycle + 4;
    for (int index = 0; index < 6; index++) begin
      tags[index] = new_tag();
      push_update(0, 4 * index, random.normal_row(20), at + index, tags[index]);
    end
    wait_lanes_idle();
    for (int index = 0; index < 6; index++)
      expect_accepted($sformatf("TB-5 update of row %0d", 4 * index), tags[index], at + index);

    // One row on consecutive cycles
    wait_cycles(20);
    at = core_cycle + 4;
    for (int index = 0; index < 6; index++) begin
      tags[index] = new_tag();
      push_update(0, 8, random.normal_row(20), at + index, tags[index]);
    end
    wait_lanes_idle();

    // Streams: five reads of one macro a ten-cycle round, one row every
    // fourth cycle
    for (int index = 0; index < 64; index++)
      rows.push_back(4 * index);
    stream_period("one-macro", rows, 160, 100, 2);
    rows = {12};
    stream_period("one-row", rows, 80, 50, 4);
  endtask

  // TB-6: four lanes on bank 0 fill the queues, and a command is accepted
  // at the same edge as a full group. Queued updates of the drained rows are
  // moved past the bound at that edge.
  task automatic queue_fill_marker();
    int     first;
    int     last;
    int     command_tag;
    longint stalls;
    for (int round = 0; round < 6; round++) begin
      quiesce();
      room_above_pointer(256);
      first = model.pointer;
      last  = first + 63;
      for (int lane = 0; lane < LANES; lane++)
        for (int count = 0; count < 12; count++)
          push_update(lane, ((first + 3) / 4) * 4 + 4 * random.below(15), random.normal_row(20));
      retarget_first    = first;
      retarget_last     = last;
      retarget_offset   = 64;
      shrink_with_group = 1;
      command_tag       = new_tag();
      stalls            = stall_cycles;
      push_shrink(last, core_cycle + 4 + 2 * round, command_tag);
      wait_lanes_idle();
      wait_drains_idle();
      shrink_with_group = 0;
      if (accepted_at(command_tag) < 0 || shrink_accept_lanes !== 4'hF)
        fail($sformatf("bench: TB-6 command not accepted with a full group (lanes %b)", shrink_accept_lanes));
      if (stall_cycles == stalls)
        fail("bench: TB-6 lanes never stalled, so the queues did not fill");
    end
  endtask

  // TB-7: a drain from row 1,024 to the end of the tile, stopped three
  // times by the slave. Updates of rows below its first row are offered once
  // it first stands. They fill the queues, which later stops find full.
  task automatic drain_backpressure();
    longint accepted;
    longint beats;
    longint resume;
    quiesce();
    if (model.pointer > 1024)
      shrink_and_wait(TILE_ROWS - 1);
    shrink_and_wait(1023);
    for (int count = 0; count < 1200; count++)
      push_update(random.below(LANES), 1024 + random.below(TILE_ROWS - 1024), random.normal_row(16));
    wait_lanes_idle();
    quiesce();
    axi_settings(60, 60, 0, 0);
    push_shrink(TILE_ROWS - 1);
    for (int stop = 0; stop < 3; stop++) begin
      wait_cycles(100 + random.below(100));
      if (model.drains_done == model.drains_planned)
        fail("bench: TB-7 drain ended before the slave stopped it");
      if (stop != 1)
        wready_hold_until = core_cycle + 1000;
      if (stop != 0)
        awready_hold_until = core_cycle + 1000;

      wait_cycles(150);
      accepted = accepted_updates;
      if (stop == 0)
        for (int lane = 0; lane < LANES; lane++)
          for (int count = 0; count < 40; count++)
            push_update(lane, random.below(1024), random.normal_row(16));
      wait (core_cycle >= awready_hold_until && core_cycle >= wready_hold_until);
      accepted = accepted_updates - accepted;
      $display("run %s seed %0d: TB-7 stop %0d, %0d updates accepted while the drain stood", test_name, seed, stop,
               accepted);
      if (stop == 0 && accepted < LANES)
        fail($sformatf("only %0d updates accepted while the drain stood", accepted));

      beats  = beats_seen;
      resume = core_cycle;
      while (beats_seen == beats && core_cycle < resume + 200)
        @(posedge clk);
      if (beats_seen == beats)
        fail("the drain did not resume within 200 cycles of the slave's release");
    end
    wait_lanes_idle();
    wait_drains_idle();
    axi_settings(100, 100, 0, 0);
  endtask

  // Each bank's drain sequencer stands on its credits at local rows 1010 to
  // 1018 in turn, with every row of the drain holding a sum. The slave holds
  // wready low from the command on, so both staging memories (64 rows of
  // each bank) and the four drain buffers fill, and a drain that starts at
  // local row k stands at local row k + 68 for some hundred cycles.
  task automatic credit_stall_sweep();
    int first;
    for (int stand = 1010; stand <= 1018; stand++) begin
      first = 4 * (stand - 68);
      quiesce();
      if (model.pointer > first)
        shrink_and_wait(TILE_ROWS - 1);
      if (model.pointer < first)
        shrink_and_wait(first - 1);
      fill_rows(first, TILE_ROWS - 1);
      quiesce();
      wready_hold_until = core_cycle + 400;
      push_shrink(TILE_ROWS - 1);
      wait_drains_idle();
    end
  endtask

  // A base or ID write against commands accepted from before its setup
  // phase to after apb_pready. A command accepted in between may take the
  // old or the new value, a later one the new value only.
  task automatic config_write_sweep();
    logic [11:0] targets[3] = '{REG_BASE_LO, REG_BASE_HI, REG_AXI_ID};
    logic [31:0] value;
    apb_result_t result;
    int          ticket;
    int          command_tag;
    longint      start;
    int          took_old;
    int          took_new;
    int          earlier;
    int          during;
    int          later;
    foreach (targets[index]) begin
      took_old = model.open_took_old;
      took_new = model.open_took_new;
      earlier  = 0;
      during   = 0;
      later    = 0;
      for (int offset = 0; offset < 80; offset++) begin
        wait_drains_idle();
        room_above_pointer(8);
        value = targets[index] == REG_BASE_LO ? model.base_lo : targets[index] == REG_BASE_HI ? model.base_hi
              : model.axi_id;
        @(posedge pclk);
        #9.5;
        start       = core_cycle;
        ticket      = apb_post(1, targets[index], ~value);
        command_tag = new_tag();
        push_shrink(model.pointer + random.below(6), start + 3 + offset, command_tag);
        apb_wait(ticket, result);
        wait_drains_idle();
        if (accepted_at(command_tag) < 0)
          fail("bench: sweep command not accepted");
        else if (shrink_accept_open)
          during++;
        else if (shrink_accept_time < config_open_time)
          earlier++;
        else
          later++;
      end
      took_old = model.open_took_old - took_old;
      took_new = model.open_took_new - took_new;
      $display("run %s seed %0d: write of %h, commands before it %0d, during it %0d (old value %0d, new %0d), after it %0d",
               test_name, seed, targets[index], earlier, during, took_old, took_new, later);
      if (earlier == 0 || took_old == 0 || took_new == 0 || later == 0)
        fail($sformatf("bench: the write of %h did not meet commands before it, during it with both values, and after it",
                       targets[index]));
    end
  endtask

  // Sets both STATUS bits with a bound error and an error response
  task automatic set_status_bits();
    logic [31:0] value;
    apb_read(REG_STATUS, value);
    if (!value[0]) begin
      room_above_pointer(8);
      if (model.pointer == 0)
        shrink_and_wait(0);
      shrink_and_wait(model.pointer - 1);
    end
    if (!value[1]) begin
      room_above_pointer(8);
      axi_settings(100, 100, 100, 0);
      shrink_and_wait(model.pointer);
      axi_settings(100, 100, 0, 0);
    end
    quiesce();
    apb_read(REG_STATUS, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("bench: STATUS reads %h, not both bits set", value));
  endtask

  // presetn falls in every pclk cycle of a register write, from before psel
  // to after pready. The access just before it names a register whose
  // address differs in two or three bits, so that a mixed address would
  // name a third register, and the old and new data differ in every byte.
  task automatic reset_in_write_sweep();
    logic [11:0] targets[4]    = '{REG_BASE_LO, REG_AXI_ID, REG_BASE_HI, REG_STATUS};
    logic [11:0] neighbours[4] = '{REG_UPDATES, REG_BASE_HI, REG_AXI_ID, REG_STALLS};
    real         phases[3]     = '{0.5, 5.0, 9.5};
    bit          hit[int];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    apb_result_t result;
    int          ticket;
    int          cycles;
    int          position;
    realtime     round_start;
    realtime     fall_time;
    string       positions;
    int          kept_old;
    int          took_new;

    // Counters and bits that a stray write would change
    background_traffic(0);
    quiesce();
    for (int count = 0; count < 200; count++)
      push_update(count % LANES, random.below(1024) * 4 + 2, random.normal_row(10));
    wait_lanes_idle();
    room_above_pointer(64);
    shrink_and_wait(model.pointer + 40);
    set_status_bits();

    foreach (targets[index]) begin
      hit.delete();
      cycles   = 99;
      kept_old = 0;
      took_new = 0;
      for (int cycle = -1; cycle <= 8; cycle++) begin
        foreach (phases[phase]) begin
          // Old value, then the neighbour
          if (targets[index] == REG_STATUS) begin
            set_status_bits();
            new_value = 32'h0000_0003;
          end else begin
            old_value = random.word();
            apb_write(targets[index], old_value);
            new_value = ~old_value;
          end
          case (neighbours[index])
            REG_BASE_HI: apb_write(REG_BASE_HI, model.base_hi);
            REG_AXI_ID:  apb_write(REG_AXI_ID, model.axi_id);
            default:     apb_read(neighbours[index], value);
          endcase

          // The write is posted just before the edge that starts its setup
          // phase, 20 ns after round_start.
          @(posedge pclk);
          round_start = $realtime;
          fork
            begin
              #(20.0 + 10.0 * cycle + phases[phase]);
              clear_of_edges();
              presetn   = 0;
              fall_time = $realtime;
              #40.0;
              clear_of_edges();
              presetn = 1;
            end
            begin
              #19.5;
              ticket = apb_post(1, targets[index], new_value);
            end
          join
          apb_wait(ticket, result);
          if (psel_rise_time < round_start || psel_rise_time > fall_time)
            position = -1;
          else if (result.completed && ready_edge_time < fall_time)
            position = 99;
          else
            position = int'($floor((fall_time - psel_rise_time) / 10.0));
          hit[position] = 1;

          // Shortest write that presetn left whole
          if (result.completed && psel_rise_time > round_start
              && int'($ceil((ready_edge_time - psel_rise_time) / 10.0)) < cycles)
            cycles = int'($ceil((ready_edge_time - psel_rise_time) / 10.0));

          // First pclk cycle after the reset
          apb_read(targets[index], value);
          if (targets[index] == REG_STATUS && value[0] != value[1])
            fail($sformatf("STATUS reads %h after a write of 3 met presetn", value));
          if (!result.completed) begin
            if (targets[index] == REG_STATUS ? value[0]
                : ((value ^ old_value) & (targets[index] == REG_AXI_ID ? 32'h0000_000F : 32'h0000_00E0)) == 0)
              kept_old++;
            else
              took_new++;
          end
        end

        // A stray write keeps its effect until this read of every register
        read_all_registers();
      end

      // Coverage: before psel, each cycle of the write, after pready
      positions = hit.exists(-1) ? " before psel," : "";
      for (int position = 0; position < 99; position++)
        if (hit.exists(position))
          positions = {positions, $sformatf(" %0d", position)};
      if (hit.exists(99))
        positions = {positions, ", after pready"};
      $display("run %s seed %0d: presetn in a write of %h (shortest %0d cycles) at%s, cut writes kept the old value %0d, took the new %0d",
               test_name, seed, targets[index], cycles, positions, kept_old, took_new);
      if (!hit.exists(-1) || !hit.exists(99))
        fail($sformatf("bench: presetn never fell before psel or after pready of a write of %h", targets[index]));
      for (int cycle = 0; cycle < cycles; cycle++)
        if (!hit.exists(cycle))
          fail($sformatf("bench: presetn never fell in cycle %0d of a write of %h", cycle, targets[index]));
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin : watchdog
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 400000;
    #(real'(limit_ns));
    fail($sformatf("watchdog: no verdict after %0d ns", limit_ns));
    finish_run();
  end

  initial begin : main
    // Bench state starts from known values, because a run may begin from a
    // random start state of every variable.
    failures              = 0;
    checks_on             = 0;
    finished              = 0;
    clk_running           = 1;
    core_cycle            = 0;
    edges_since_rise      = 0;
    lane_ready_seen       = 0;
    shrink_ready_seen     = 0;
    core_in_reset         = 1;
    reset_since_edge      = 0;
    core_fall_time        = 0;
    core_rise_time        = 0;
    core_epoch            = 0;
    pclk_edges_since_rise = 0;
    apb_fall_time         = 0;
    apb_rise_time         = 0;
    apb_aborted           = 0;
    apb_busy              = 0;
    apb_posted            = 0;
    apb_served            = 0;
    apb_transfers         = 0;
    previous_psel         = 0;
    psel_rise_time        = 0;
    ready_edge_time       = 0;
    config_write_open     = 0;
    config_write_address  = '0;
    config_write_epoch    = 0;
    next_tag              = 1;
    lanes_taken           = '0;
    retarget_first        = 0;
    retarget_last         = -1;
    retarget_offset       = 0;
    shrink_accept_lanes   = '0;
    shrink_accept_open    = 0;
    shrink_accept_time    = 0;
    config_open_time      = 0;
    shrink_with_group     = 0;
    lane_valid_percent    = 100;
    accepted_updates      = 0;
    stall_cycles          = 0;
    window_start          = -1;
    window_end            = -1;
    window_updates        = 0;
    shrink_accept_cycle   = -100;
    shrink_accept_error   = 0;
    shrink_ready_deadline = 0;
    shrink_commands       = 0;
    awready_percent       = 100;
    wready_percent        = 100;
    bresp_error_percent   = 0;
    bvalid_delay_max      = 8;
    long_stall_percent    = 0;
    awready_hold_until    = 0;
    wready_hold_until     = 0;
    aw_serial             = 0;
    w_serial              = 0;
    b_serial              = 0;
    b_planned             = 0;
    axi_error_responses   = 0;
    beats_seen            = 0;
    previous_awvalid      = 0;
    previous_awready      = 0;
    previous_aw           = '0;
    previous_wvalid       = 0;
    previous_wready       = 0;
    previous_w            = '0;
    last_progress_cycle   = 0;
    traffic_on            = 0;
    traffic_percent       = 0;
    traffic_rows          = TILE_ROWS;
    traffic_special_percent = 0;
    shrink_traffic_on     = 0;
    shrink_gap_max        = 300;
    shrink_span_max       = 300;
    apb_traffic_on        = 0;
    for (int row = 0; row < TILE_ROWS; row++) begin
      first_beat_cycle[row] = -1;
      row_last_cycle[row]   = -1000;
    end
    for (int slot = 0; slot < 16; slot++) begin
      macro_last_cycle[slot] = -1000;
      macro_last_row[slot]   = -1;
    end
    for (int distance = 0; distance <= 12; distance++) begin
      same_row_hits[distance] = 0;
      macro_hits[distance]    = 0;
    end
    core_resets                  = 0;
    apb_resets                   = 0;
    transfers_met_reset          = 0;
    transfers_in_reset           = 0;
    transfers_failed_after_reset = 0;
    transfers_interrupted        = 0;
    counter_exact_checks         = 0;
    counter_range_checks         = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    model  = new();
    pclk_offset_ns = real'(random.below(10000)) / 1000.0;

    // Both resets at the start
    start_reset(60.0);
    wait (presetn);
    repeat (6)
      @(posedge clk);
    repeat (3)
      @(posedge pclk);

    case (test_name)
      "workload":       test_workload();
      "drain_rate":     test_drain_rate();
      "same_row":       test_same_row();
      "drain_traffic":  test_drain_traffic();
      "shrink_edges":   test_shrink_edges();
      "apb":            test_apb();
      "fp32":           test_fp32();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "reset_transfer": test_reset_transfer();
      "mixed":          test_mixed();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.beats.size() != 0 || model.bursts.size() != 0 || model.open_drain_valid)
      fail($sformatf("%0d beats and %0d bursts never arrived%s", model.beats.size(), model.bursts.size(),
                     model.open_drain_valid ? ", nor the write address of a drain" : ""));
    finish_run();
  end

endmodule
