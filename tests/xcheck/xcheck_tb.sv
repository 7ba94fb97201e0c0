// ============================================================================
// xcheck_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;
  import obf_pkg::*;

  localparam realtime RESET_START_NS = 7.3;
  localparam realtime RESET_NS       = 40.0;
  localparam realtime TIMEOUT_NS     = 20000.0;

  // ==========================================================================
  // Ports of the buffet
  // ==========================================================================
  // Inputs are known from time 0. Every register of the design starts
  // unknown, since the simulator has four states and nothing is initialized.

  logic                              clk           = 1'b0;
  logic                              pclk          = 1'b0;
  logic                              rst_n         = 1'b1;
  logic                              presetn       = 1'b1;

  logic [LANES-1:0]                  lane_valid    = '0;
  logic [LANES*ROW_BITS-1:0]         lane_row      = '0;
  logic [LANES*DATA_BITS-1:0]        lane_data     = '0;
  logic [LANES-1:0]                  lane_ready;

  logic                              shrink_valid  = 1'b0;
  logic [ROW_BITS-1:0]               shrink_bound  = '0;
  logic                              shrink_ready;

  logic                              m_axi_awvalid;
  logic                              m_axi_awready = 1'b0;
  logic [AXI_ID_BITS-1:0]            m_axi_awid;
  logic [AXI_ADDR_BITS-1:0]          m_axi_awaddr;
  logic [7:0]                        m_axi_awlen;
  logic [2:0]                        m_axi_awsize;
  logic [1:0]                        m_axi_awburst;
  logic                              m_axi_wvalid;
  logic                              m_axi_wready  = 1'b0;
  logic [AXI_DATA_BITS-1:0]          m_axi_wdata;
  logic [AXI_DATA_BITS/8-1:0]        m_axi_wstrb;
  logic                              m_axi_wlast;
  logic                              m_axi_bvalid  = 1'b0;
  logic                              m_axi_bready;
  logic [AXI_ID_BITS-1:0]            m_axi_bid     = '0;
  logic [1:0]                        m_axi_bresp   = '0;

  logic                              apb_psel      = 1'b0;
  logic                              apb_penable   = 1'b0;
  logic                              apb_pwrite    = 1'b0;
  logic [APB_ADDR_BITS-1:0]          apb_paddr     = '0;
  logic [APB_DATA_BITS-1:0]          apb_pwdata    = '0;
  logic [APB_DATA_BITS-1:0]          apb_prdata;
  logic                              apb_pready;
  logic                              apb_pslverr;

  logic [SCAN_CHAINS-1:0]            scan_out;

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
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // Both resets fall together between clock edges and stay low for exactly
  // the minimum length.

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  always #5.0 pclk = ~pclk;

  bit released = 1'b0;

  // The outputs must still be unknown just before the resets fall, or the
  // run did not start from an unknown state.
  initial begin
    #(RESET_START_NS - 0.1);
    if (!$isunknown(lane_ready) || !$isunknown(apb_pready)) begin
      $fatal(1, "xcheck: outputs known before reset, so the start state was not unknown");
    end
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    released = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Every output below is sampled at each falling edge of clk from the end of
  // reset on. It holds there until the next rising edge.

  int      checks   = 0;
  int      failures = 0;
  int      unknown_count [string];
  realtime first_unknown [string];

  function automatic void expect_known(string name, bit unknown);
    checks++;
    if (unknown) begin
      failures++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (released) begin
      expect_known("lane_ready",    $isunknown(lane_ready));
      expect_known("shrink_ready",  $isunknown(shrink_ready));
      expect_known("m_axi_awvalid", $isunknown(m_axi_awvalid));
      expect_known("m_axi_wvalid",  $isunknown(m_axi_wvalid));
      expect_known("m_axi_wlast",   $isunknown(m_axi_wlast));
      expect_known("m_axi_bready",  $isunknown(m_axi_bready));
      expect_known("apb_pready",    $isunknown(apb_pready));
      expect_known("apb_pslverr",   $isunknown(apb_pslverr));
      if (m_axi_awvalid === 1'b1) begin
        expect_known("m_axi_awaddr",  $isunknown(m_axi_awaddr));
        expect_known("m_axi_awlen",   $isunknown(m_axi_awlen));
        expect_known("m_axi_awid",    $isunknown(m_axi_awid));
        expect_known("m_axi_awsize",  $isunknown(m_axi_awsize));
        expect_known("m_axi_awburst", $isunknown(m_axi_awburst));
      end
      if (m_axi_wvalid === 1'b1) begin
        expect_known("m_axi_wstrb", $isunknown(m_axi_wstrb));
      end
    end
  end

  // ==========================================================================
  // AXI4 slave
  // ==========================================================================
  // Inputs are driven at the falling edge, and the handshakes of the coming
  // rising edge are counted there. wready drops one cycle in three.

  int core_cycle      = 0;
  int addresses       = 0;
  int beats           = 0;
  int bursts_written  = 0;
  int responses       = 0;

  always @(negedge clk) begin
    core_cycle++;
    if (!released) begin
      m_axi_awready = 1'b0;
      m_axi_wready  = 1'b0;
      m_axi_bvalid  = 1'b0;
    end else begin
      m_axi_awready = 1'b1;
      m_axi_wready  = (core_cycle % 3) != 0;
      m_axi_bvalid  = responses < addresses && responses < bursts_written;
      m_axi_bresp   = 2'b00;

      if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
        addresses++;
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
        beats++;
        if (m_axi_wlast === 1'b1) begin
          bursts_written++;
        end
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        responses++;
      end
    end
  end

  // ==========================================================================
  // Sources
  // ==========================================================================
  // Each task drives at a falling edge and reads ready there, since ready
  // holds until the rising edge that takes the transfer.

  int updates_sent = 0;
  int drains_done  = 0;
  int apb_done     = 0;

  task automatic send_updates(int groups, int first_row);
    for (int group = 0; group < groups; group++) begin
      @(negedge clk);
      lane_valid = '1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_row[ROW_BITS*lane +: ROW_BITS]    = ROW_BITS'(first_row + (group * 3 + lane * 5) % 24);
        lane_data[DATA_BITS*lane +: DATA_BITS] = {4{32'h3F80_0000 + 32'(group * LANES + lane)}};
      end
      while (lane_ready !== '1) begin
        @(negedge clk);
      end
      updates_sent += LANES;
    end
    @(negedge clk);
    lane_valid = '0;
  endtask

  task automatic drain(logic [ROW_BITS-1:0] bound);
    @(negedge clk);
    shrink_valid = 1'b1;
    shrink_bound = bound;
    while (shrink_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    shrink_valid = 1'b0;
    while (shrink_ready !== 1'b1) begin
      @(negedge clk);
    end
    drains_done++;
  endtask

  task automatic apb_access(bit write, logic [APB_ADDR_BITS-1:0] address, logic [APB_DATA_BITS-1:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    if (!write) begin
      expect_known("apb_prdata", $isunknown(apb_prdata));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_done++;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Updates, register writes and a read of STATUS run together after reset,
  // then three drains cover full beats, a lone last row and a lone first row,
  // with updates to other rows and register reads during the second drain.
  // STATUS is read before any command, so that its sticky bits show their
  // reset values.

  initial begin
    wait (released);

    fork
      send_updates(8, 0);
      begin
        apb_access(1'b1, 12'h008, 32'h0001_0000);
        apb_access(1'b1, 12'h010, 32'h0000_0005);
        apb_access(1'b0, 12'h004, '0);
      end
    join

    drain(12'd21);
    fork
      drain(12'd40);
      send_updates(6, 200);
      begin
        apb_access(1'b0, 12'h004, '0);
        apb_access(1'b0, 12'h024, '0);
        apb_access(1'b0, 12'h0FC, '0);
      end
    join
    drain(12'd44);

    while (responses < bursts_written || responses < addresses) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    $display("xcheck: %0d updates, %0d drains, %0d bursts, %0d beats, %0d responses, %0d APB accesses",
             updates_sent, drains_done, addresses, beats, responses, apb_done);
    if (drains_done != 3 || addresses == 0 || beats == 0 || apb_done != 6) begin
      $fatal(1, "xcheck: the traffic did not complete");
    end
    foreach (unknown_count[name]) begin
      $display("xcheck: %s unknown in %0d samples, first at %0.3f ns", name, unknown_count[name], first_unknown[name]);
    end
    $display("xcheck: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "xcheck: %0d unknown control outputs after reset", failures);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "xcheck: time-out at %0.0f ns", TIMEOUT_NS);
  end

endmodule
