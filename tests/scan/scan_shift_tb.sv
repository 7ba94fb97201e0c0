// ============================================================================
// scan_shift_tb.sv : shift-mode testbench of a placed netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;
  import obf_pkg::*;

`ifdef SCAN_TOP
  localparam int CHAINS = SCAN_CHAINS;
`else
  localparam int CHAINS = BANK_CHAINS;
`endif
  localparam int  MAX_CYCLES = 8192;
  localparam real PERIOD_NS  = 10.0;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];

  always #(PERIOD_NS / 2) clk = ~clk;

  // ==========================================================================
  // Netlist in shift mode
  // ==========================================================================
  // Both clocks run at the shift period in phase, resets are released and
  // every functional input is held at 0.

`ifdef SCAN_TOP
  obf dut (
    .clk           (clk),
    .pclk          (clk),
    .rst_n         (1'b1),
    .presetn       (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lane_valid    ('0),
    .lane_row      ('0),
    .lane_data     ('0),
    .lane_ready    (),
    .shrink_valid  (1'b0),
    .shrink_bound  ('0),
    .shrink_ready  (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_bid     ('0),
    .m_axi_bresp   ('0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   ()
  );
`else
  obf_bank dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_marker    (1'b0),
    .in_row       ('0),
    .in_data      ('0),
    .in_credit    (),
    .drain_valid  (),
    .drain_data   (),
    .drain_credit (1'b0)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_out is recorded at each falling edge before the next bit is driven,
  // four-state values included.

  initial begin
    string stimulus_file;
    string response_file;
    int    cycles;
    int    response;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: give +stimulus=FILE +response=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan: cannot write %s", response_file);
    end

    $fwrite(response, "chains %0d cycles %0d\n", CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(response, "%b\n", scan_out);
      if ($isunknown(stimulus[cycle])) begin
        $fatal(1, "scan: stimulus line %0d unreadable", cycle + 1);
      end
      scan_in = stimulus[cycle];
    end
    $fwrite(response, "end\n");
    $fclose(response);
    $finish;
  end

endmodule
