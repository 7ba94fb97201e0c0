// ============================================================================
// obf_mutant_tb.sv : directed tests of APB responses and update count
// ============================================================================

`timescale 1ns/1ps

module obf_mutant_tb;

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
  logic           m_axi_awready = 1;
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
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_BASE_LO       = 12'h008;
  localparam logic [11:0] ADDRESS_BASE_HI       = 12'h00C;
  localparam logic [11:0] ADDRESS_AXI_ID        = 12'h010;
  localparam logic [11:0] ADDRESS_DRAIN_POINTER = 12'h014;
  localparam logic [11:0] ADDRESS_UPDATE_COUNT  = 12'h020;
  localparam logic [11:0] ADDRESS_UNUSED        = 12'h018;
  localparam logic [11:0] ADDRESS_TOP           = 12'hFFC;

  localparam logic [31:0] ID_VALUE              = 32'h4F42_4601;
  localparam logic [31:0] BASE_LO_MASK          = 32'hFFFF_FFE0;

  // ==========================================================================
  // Run state
  // ==========================================================================

  localparam real CORE_INPUT_DELAY_NS = 0.3;
  localparam real APB_INPUT_DELAY_NS  = 1.0;
  localparam real APB_PERIOD_NS       = 10.0;

  // The crossing test runs the core below a third of the pclk rate, so that
  // the core takes the held word only after the next pclk edge. The register
  // handshake must stand any ratio of the two clocks.
  localparam real SLOW_CORE_PERIOD_NS = 7.0;

  string  test_name;
  real    core_period_ns = 1.111;
  int     failures       = 0;
  bit     finished       = 0;

  task automatic fail(string message);
    failures++;
    $display("mismatch at %0t: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, failures);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    if (!$value$plusargs("test=%s", test_name))
      test_name = "apb_hold";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    if (test_name == "crossing")
      core_period_ns = SLOW_CORE_PERIOD_NS;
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

  // Inputs change a fixed time after the pclk edge, and pready, prdata and
  // pslverr are read at the same time, when they hold the values that the
  // next edge samples.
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

  task automatic apb_idle(int cycles);
    repeat (cycles) @(posedge pclk);
    #(APB_INPUT_DELAY_NS);
  endtask

  task automatic expect_read(logic [11:0] address, bit error_expected, logic [31:0] value_expected);
    bit          error;
    logic [31:0] value;
    apb_access(0, address, 32'h0, error, value);
    if (error !== error_expected || value !== value_expected)
      fail($sformatf("read of 0x%03h gave pslverr %0d data 0x%08h, expected %0d and 0x%08h",
                     address, error, value, error_expected, value_expected));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit error_expected);
    bit          error;
    logic [31:0] value;
    apb_access(1, address, data, error, value);
    if (error !== error_expected)
      fail($sformatf("write of 0x%08h to 0x%03h gave pslverr %0d, expected %0d",
                     data, address, error, error_expected));
  endtask

  // A write whose setup phase opens the held registers, cut by presetn a
  // time after the edge that raises the request. The master drives other
  // write data while it is in reset.
  task automatic cut_write(logic [11:0] address, logic [31:0] data, logic [31:0] other_data, real cut_ns);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = 1;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #(APB_INPUT_DELAY_NS);
    apb_penable = 1;
    @(posedge pclk);
    #(cut_ns);
    presetn     = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwdata  = other_data;
    #100.0;
    presetn = 1;
    apb_idle(10);
  endtask

  // ==========================================================================
  // APB response hold
  // ==========================================================================

  // prdata and pslverr keep the last response's values while pready is 0,
  // and are 0 from the APB reset until the first response after it.
  logic [31:0] held_read_data = '0;
  logic        held_error     = 0;
  bit          hold_armed     = 0;
  int          hold_cycles    = 0;

  always @(negedge pclk) begin : response_hold
    if (!presetn) begin
      held_read_data = '0;
      held_error     = 0;
      hold_armed     = 1;
    end else if (hold_armed) begin
      if (apb_pready === 1'b1) begin
        held_read_data = apb_prdata;
        held_error     = apb_pslverr;
      end else begin
        hold_cycles++;
        if (apb_prdata !== held_read_data || apb_pslverr !== held_error)
          fail($sformatf("prdata 0x%08h pslverr %0d changed while pready was 0, last response 0x%08h %0d",
                         apb_prdata, apb_pslverr, held_read_data, held_error));
      end
    end
  end

  // ==========================================================================
  // Lane source
  // ==========================================================================

  // Group g sends lane l to bank l, and steps through the four macros of a
  // bank from one group to the next, so that no update meets a stall.
  int unsigned update_target   = 0;
  int unsigned updates_done    = 0;
  int unsigned group_index     = 0;
  bit          ready_before    = 0;

  function automatic logic [47:0] group_rows(int unsigned group);
    logic [47:0] rows;
    for (int lane = 0; lane < 4; lane++)
      rows[12*lane +: 12] = 12'(((group & 3) << 10) | (((group >> 2) & 255) << 2) | lane);
    return rows;
  endfunction

  function automatic logic [3:0] group_valid(int unsigned remaining);
    return remaining >= 4 ? 4'hF : 4'((1 << remaining) - 1);
  endfunction

  always @(posedge clk) begin : lane_source
    #(CORE_INPUT_DELAY_NS);
    if (!rst_n) begin
      lane_valid   = '0;
      ready_before = 0;
    end else begin
      if (ready_before && lane_valid != '0) begin
        updates_done += $countones(lane_valid);
        group_index++;
        lane_valid = '0;
      end
      if (lane_valid == '0 && updates_done < update_target) begin
        lane_valid = group_valid(update_target - updates_done);
        lane_row   = group_rows(group_index);
        lane_data  = '0;
      end
      ready_before = lane_ready[0] === 1'b1;
    end
  end

  task automatic send_updates(int unsigned target);
    update_target = target;
    while (updates_done < update_target)
      @(posedge clk);
    repeat (64) @(posedge clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_both();
    #1.0;
    rst_n   = 0;
    presetn = 0;
    #500.0;
    rst_n   = 1;
    presetn = 1;
    apb_idle(10);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Errors and good accesses alternate, so that the response values change
  // from each access to the next. Core and APB resets are placed between
  // and inside accesses.
  task automatic test_apb_hold();
    bit          error;
    logic [31:0] value;

    expect_read (ADDRESS_ID, 0, ID_VALUE);
    expect_read (ADDRESS_UNUSED, 1, 32'h0);
    expect_write(ADDRESS_BASE_LO, 32'hA5A5_A5FF, 0);
    expect_write(ADDRESS_ID, 32'h1234_5678, 1);
    expect_read (ADDRESS_BASE_LO, 0, 32'hA5A5_A5E0);
    expect_read (12'h009, 1, 32'h0);
    expect_write(ADDRESS_AXI_ID, 32'hFFFF_FFF5, 0);
    expect_write(ADDRESS_DRAIN_POINTER, 32'h0000_0123, 1);
    expect_read (ADDRESS_AXI_ID, 0, 32'h0000_0005);
    expect_read (ADDRESS_TOP, 1, 32'h0);
    expect_write(ADDRESS_BASE_HI, 32'hFFFF_FFC3, 0);
    expect_read (12'h00E, 1, 32'h0);
    expect_read (ADDRESS_BASE_HI, 0, 32'h0000_00C3);
    expect_write(12'h040, 32'h0, 1);
    expect_read (ADDRESS_DRAIN_POINTER, 0, 32'h0);
    expect_read (ADDRESS_UPDATE_COUNT, 0, 32'h0);

    // Accesses in a core reset
    apb_idle(2);
    rst_n = 0;
    apb_idle(4);
    expect_read (ADDRESS_ID, 1, 32'h0);
    expect_write(ADDRESS_BASE_LO, 32'h1111_1100, 1);
    apb_idle(2);
    rst_n = 1;
    apb_idle(6);
    expect_read (ADDRESS_BASE_LO, 0, 32'h0);
    expect_read (ADDRESS_UNUSED, 1, 32'h0);
    expect_read (ADDRESS_AXI_ID, 0, 32'h0);

    // APB reset inside a write, which is done whole or not at all
    expect_write(ADDRESS_AXI_ID, 32'h0000_0003, 0);
    apb_idle(6);
    cut_write(ADDRESS_AXI_ID, 32'h0000_000C, 32'h0000_0009, 2.0);
    apb_access(0, ADDRESS_AXI_ID, 32'h0, error, value);
    if (error || (value !== 32'h3 && value !== 32'hC))
      fail($sformatf("AXI_ID reads 0x%08h pslverr %0d after a cut write of 0xC over 0x3", value, error));
    expect_read (12'h002, 1, 32'h0);
    expect_read (ADDRESS_ID, 0, ID_VALUE);
  endtask

  // Each trial cuts a BASE_LO write with presetn one pclk edge after the
  // request has risen, at a different phase of the slow core clock. The
  // master drives other write data while it is in reset.
  task automatic test_crossing();
    int          whole = 0;
    int          none  = 0;
    bit          error;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;

    for (int trial = 0; trial < 8; trial++) begin
      old_value   = 32'h1000_0000 + 32'(trial) * 32'h0101_0100;
      new_value   = 32'h2000_0000 + 32'(trial) * 32'h0202_0200;
      other_value = ~new_value;
      expect_write(ADDRESS_BASE_LO, old_value, 0);
      apb_idle(10);

      cut_write(ADDRESS_BASE_LO, new_value, other_value, 1.0 + real'(trial));
      apb_access(0, ADDRESS_BASE_LO, 32'h0, error, value);
      if (error) begin
        fail($sformatf("trial %0d: BASE_LO read ended with pslverr", trial));
      end else if (value === (new_value & BASE_LO_MASK)) begin
        whole++;
      end else if (value === (old_value & BASE_LO_MASK)) begin
        none++;
      end else begin
        fail($sformatf("trial %0d: BASE_LO reads 0x%08h after a cut write of 0x%08h over 0x%08h",
                       trial, value, new_value, old_value));
      end
    end
    $display("crossing: cut writes done whole %0d, not at all %0d", whole, none);
  endtask

  // UPDATE_COUNT is read exactly below and above the carry out of its low
  // 16 bits, and after a clearing write.
  task automatic test_count_wrap();
    localparam int unsigned BELOW = 32'h0000_FFFC;
    localparam int unsigned ABOVE = 32'h0001_1170;

    send_updates(BELOW);
    expect_read(ADDRESS_UPDATE_COUNT, 0, BELOW);
    send_updates(ABOVE);
    expect_read(ADDRESS_UPDATE_COUNT, 0, ABOVE);
    expect_write(ADDRESS_UPDATE_COUNT, 32'hFFFF_FFFF, 0);
    expect_read(ADDRESS_UPDATE_COUNT, 0, 32'h0);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin : watchdog
    #400000.0;
    fail("watchdog: no verdict after 400 us");
    finish_run();
  end

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    #0.1;
    reset_both();
    case (test_name)
      "apb_hold":   test_apb_hold();
      "crossing":   test_crossing();
      "count_wrap": test_count_wrap();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (hold_cycles == 0)
      fail("the response hold check saw no cycle");
    $display("run %s: %0d updates, %0d hold cycles checked", test_name, updates_done, hold_cycles);
    finish_run();
  end

endmodule
