// ============================================================================
// trace_top.sv : port trace of the testbench at every clock edge
// ============================================================================

`timescale 1ns/1ps

module obf_trace_top;

  obf_tb bench ();

  int    trace_fd;
  string trace_path;

  // ==========================================================================
  // Header
  // ==========================================================================

  initial begin
    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "trace: no +trace=PATH given");
    trace_fd = $fopen(trace_path, "w");
    if (trace_fd == 0)
      $fatal(1, "trace: cannot open %s", trace_path);
    $timeformat(-12, 0, "", 0);
    $fwrite(trace_fd, "# port trace of obf_tb.dut, times in ps\n");
    $fwrite(trace_fd, "signal clk 1\n");
    $fwrite(trace_fd, "signal pclk 1\n");
    $fwrite(trace_fd, "signal rst_n 1\n");
    $fwrite(trace_fd, "signal presetn 1\n");
    $fwrite(trace_fd, "signal lane_valid 4\n");
    $fwrite(trace_fd, "signal lane_row 48\n");
    $fwrite(trace_fd, "signal lane_data 512\n");
    $fwrite(trace_fd, "signal lane_ready 4\n");
    $fwrite(trace_fd, "signal shrink_valid 1\n");
    $fwrite(trace_fd, "signal shrink_bound 12\n");
    $fwrite(trace_fd, "signal shrink_ready 1\n");
    $fwrite(trace_fd, "signal m_axi_awvalid 1\n");
    $fwrite(trace_fd, "signal m_axi_awready 1\n");
    $fwrite(trace_fd, "signal m_axi_awid 4\n");
    $fwrite(trace_fd, "signal m_axi_awaddr 40\n");
    $fwrite(trace_fd, "signal m_axi_awlen 8\n");
    $fwrite(trace_fd, "signal m_axi_awsize 3\n");
    $fwrite(trace_fd, "signal m_axi_awburst 2\n");
    $fwrite(trace_fd, "signal m_axi_wvalid 1\n");
    $fwrite(trace_fd, "signal m_axi_wready 1\n");
    $fwrite(trace_fd, "signal m_axi_wdata 256\n");
    $fwrite(trace_fd, "signal m_axi_wstrb 32\n");
    $fwrite(trace_fd, "signal m_axi_wlast 1\n");
    $fwrite(trace_fd, "signal m_axi_bvalid 1\n");
    $fwrite(trace_fd, "signal m_axi_bready 1\n");
    $fwrite(trace_fd, "signal m_axi_bid 4\n");
    $fwrite(trace_fd, "signal m_axi_bresp 2\n");
    $fwrite(trace_fd, "signal apb_psel 1\n");
    $fwrite(trace_fd, "signal apb_penable 1\n");
    $fwrite(trace_fd, "signal apb_pwrite 1\n");
    $fwrite(trace_fd, "signal apb_paddr 12\n");
    $fwrite(trace_fd, "signal apb_pwdata 32\n");
    $fwrite(trace_fd, "signal apb_prdata 32\n");
    $fwrite(trace_fd, "signal apb_pready 1\n");
    $fwrite(trace_fd, "signal apb_pslverr 1\n");
    $fwrite(trace_fd, "signal scan_en 1\n");
    $fwrite(trace_fd, "signal scan_in 57\n");
    $fwrite(trace_fd, "signal scan_out 57\n");
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Every port is written at the rising edge of either clock, so the core
  // ports stay observed at the APB clock while the core clock is stopped.
  task automatic sample(input string edge_name);
    $fwrite(trace_fd, "%s %t %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
            edge_name, $realtime,
            bench.clk, bench.pclk, bench.rst_n, bench.presetn,
            bench.lane_valid, bench.lane_row, bench.lane_data, bench.lane_ready,
            bench.shrink_valid, bench.shrink_bound, bench.shrink_ready,
            bench.m_axi_awvalid, bench.m_axi_awready, bench.m_axi_awid, bench.m_axi_awaddr,
            bench.m_axi_awlen, bench.m_axi_awsize, bench.m_axi_awburst,
            bench.m_axi_wvalid, bench.m_axi_wready, bench.m_axi_wdata, bench.m_axi_wstrb, bench.m_axi_wlast,
            bench.m_axi_bvalid, bench.m_axi_bready, bench.m_axi_bid, bench.m_axi_bresp,
            bench.apb_psel, bench.apb_penable, bench.apb_pwrite, bench.apb_paddr, bench.apb_pwdata,
            bench.apb_prdata, bench.apb_pready, bench.apb_pslverr,
            bench.scan_en, bench.scan_in, bench.scan_out);
  endtask

  always @(posedge bench.clk)
    sample("clk");

  always @(posedge bench.pclk)
    sample("pclk");

  // A trace without this line was cut short.
  final begin
    $fwrite(trace_fd, "end %t\n", $realtime);
    $fclose(trace_fd);
  end

endmodule
