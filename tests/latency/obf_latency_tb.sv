// ============================================================================
// obf_latency_tb.sv : lane port to SRAM write latency check
// ============================================================================

`timescale 1ns/1ps

module obf_latency_tb;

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
  logic           shrink_ready;
  logic           m_axi_awvalid;
  logic [3:0]     m_axi_awid;
  logic [39:0]    m_axi_awaddr;
  logic [7:0]     m_axi_awlen;
  logic [2:0]     m_axi_awsize;
  logic [1:0]     m_axi_awburst;
  logic           m_axi_wvalid;
  logic [255:0]   m_axi_wdata;
  logic [31:0]    m_axi_wstrb;
  logic           m_axi_wlast;
  logic           m_axi_bready;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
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
    .shrink_valid  (1'b0),
    .shrink_bound  (12'h0),
    .shrink_ready  (shrink_ready),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (4'h0),
    .m_axi_bresp   (2'b00),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (57'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Write probes at the macro pins
  // ==========================================================================

  logic [15:0]  write_seen;
  logic [7:0]   write_address [16];
  logic [127:0] write_data    [16];

  for (genvar macro = 0; macro < 4; macro++) begin : g_probe
    assign write_seen[macro]         = dut.u_bank0.g_memory[macro].u_memory.u_macro.ce_in
                                     & dut.u_bank0.g_memory[macro].u_memory.u_macro.we_in;
    assign write_address[macro]      = dut.u_bank0.g_memory[macro].u_memory.u_macro.addr_in;
    assign write_data[macro]         = dut.u_bank0.g_memory[macro].u_memory.u_macro.wd_in;
    assign write_seen[4 + macro]     = dut.u_bank1.g_memory[macro].u_memory.u_macro.ce_in
                                     & dut.u_bank1.g_memory[macro].u_memory.u_macro.we_in;
    assign write_address[4 + macro]  = dut.u_bank1.g_memory[macro].u_memory.u_macro.addr_in;
    assign write_data[4 + macro]     = dut.u_bank1.g_memory[macro].u_memory.u_macro.wd_in;
    assign write_seen[8 + macro]     = dut.u_bank2.g_memory[macro].u_memory.u_macro.ce_in
                                     & dut.u_bank2.g_memory[macro].u_memory.u_macro.we_in;
    assign write_address[8 + macro]  = dut.u_bank2.g_memory[macro].u_memory.u_macro.addr_in;
    assign write_data[8 + macro]     = dut.u_bank2.g_memory[macro].u_memory.u_macro.wd_in;
    assign write_seen[12 + macro]    = dut.u_bank3.g_memory[macro].u_memory.u_macro.ce_in
                                     & dut.u_bank3.g_memory[macro].u_memory.u_macro.we_in;
    assign write_address[12 + macro] = dut.u_bank3.g_memory[macro].u_memory.u_macro.addr_in;
    assign write_data[12 + macro]    = dut.u_bank3.g_memory[macro].u_memory.u_macro.wd_in;
  end

  // ==========================================================================
  // Clocks, resets and edge count
  // ==========================================================================

  longint edge_count = 0;

  always #0.5555 clk = !clk;
  always #5.0 pclk = !pclk;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ==========================================================================
  // Measurement
  // ==========================================================================

  int limit;
  int worst;
  int failures;

  // One update alone on one lane; returns the rising edge at which its macro
  // writes it, counting the edge that accepts it at the lane port as the
  // first. Inputs change and pins are read at falling edges, half a cycle
  // away from every register, so the count does not depend on the order in
  // which the simulator runs processes at a rising edge.
  task automatic measure(int lane, int row, logic [127:0] data, output int edges);
    longint accepted;
    int     slot;
    slot = (row & 3) * 4 + ((row >> 10) & 3);
    @(negedge clk);
    lane_valid[lane]           = 1'b1;
    lane_row[12*lane +: 12]    = 12'(row);
    lane_data[128*lane +: 128] = data;
    while (lane_ready[lane] !== 1'b1)
      @(negedge clk);
    accepted = edge_count + 1;
    @(negedge clk);
    lane_valid[lane] = 1'b0;
    edges = -1;
    repeat (40) begin
      if (write_seen[slot] === 1'b1 && write_address[slot] == 8'((row >> 2) & 8'hFF)) begin
        edges = int'(edge_count + 1 - accepted) + 1;
        if (write_data[slot] !== data) begin
          $display("ERROR row %0d wrote %h, expected %h", row, write_data[slot], data);
          failures++;
        end
        break;
      end
      @(negedge clk);
    end
    repeat (30)
      @(posedge clk);
  endtask

  initial begin
    int edges;
    int row;
    if (!$value$plusargs("limit=%d", limit))
      limit = 12;
    worst    = 0;
    failures = 0;
    #2.0;
    rst_n   = 0;
    presetn = 0;
    #50.0;
    rst_n   = 1;
    presetn = 1;
    repeat (20)
      @(posedge clk);

    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < 4; bank++)
        for (int macro = 0; macro < 4; macro++) begin
          row = ((macro * 256 + 17 * lane + 5 * bank + 3) << 2) | bank;
          measure(lane, row, {32'h3F80_0000 + 32'(row), 32'h4000_0000, 32'hC040_0000 - 32'(lane), 32'h3E00_0000 + 32'(macro)}, edges);
          if (edges < 0) begin
            $display("ERROR lane %0d row %0d: no SRAM write within 40 edges", lane, row);
            failures++;
          end else if (edges > worst) begin
            worst = edges;
          end
        end

    $display("FIGURE update_to_sram_write_edges %0d", worst);
    if (worst > limit) begin
      $display("ERROR %0d edges from the lane port to the SRAM write, above the limit of %0d", worst, limit);
      failures++;
    end
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #100000.0;
    $display("ERROR watchdog");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
