// ============================================================================
// obf.sv : output buffet top level
// ============================================================================

module obf
  import obf_pkg::*;
(
  // Clocks and resets
  input  logic                              clk,
  input  logic                              pclk,
  input  logic                              rst_n,
  input  logic                              presetn,

  // Lanes
  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES*ROW_BITS-1:0]         lane_row,
  input  logic [LANES*DATA_BITS-1:0]        lane_data,
  output logic [LANES-1:0]                  lane_ready,

  // Shrink command
  input  logic                              shrink_valid,
  input  logic [ROW_BITS-1:0]               shrink_bound,
  output logic                              shrink_ready,

  // AXI4 write master
  output logic                              m_axi_awvalid,
  input  logic                              m_axi_awready,
  output logic [AXI_ID_BITS-1:0]            m_axi_awid,
  output logic [AXI_ADDR_BITS-1:0]          m_axi_awaddr,
  output logic [7:0]                        m_axi_awlen,
  output logic [2:0]                        m_axi_awsize,
  output logic [1:0]                        m_axi_awburst,
  output logic                              m_axi_wvalid,
  input  logic                              m_axi_wready,
  output logic [AXI_DATA_BITS-1:0]          m_axi_wdata,
  output logic [AXI_DATA_BITS/8-1:0]        m_axi_wstrb,
  output logic                              m_axi_wlast,
  input  logic                              m_axi_bvalid,
  output logic                              m_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_ID_BITS-1:0]            m_axi_bid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]                        m_axi_bresp,

  // APB
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0]          apb_paddr,
  input  logic [APB_DATA_BITS-1:0]          apb_pwdata,
  output logic [APB_DATA_BITS-1:0]          apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,

  // Scan, stitched after synthesis outside the banks
  input  logic                              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]            scan_out
);

  // Elaboration check: the row map addresses four macros of 256 rows a bank
  // and 12-bit rows over four banks, so 1,024 rows a bank is the only size
  // that the RTL supports (design review, finding R9).
  if (ROWS_PER_BANK != 1024) begin : g_rows_per_bank_check
    $fatal(1, "obf: ROWS_PER_BANK is %0d; the row map supports 1024 only", ROWS_PER_BANK);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic apb_reset_n;

  obf_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .reset_n_sync (core_reset_n)
  );

  obf_reset_sync u_apb_reset (
    .clk          (pclk),
    .reset_n      (presetn),
    .reset_n_sync (apb_reset_n)
  );

  // ==========================================================================
  // Lanes and crossbar
  // ==========================================================================

  logic [LANES-1:0]                 head_valid;
  logic [LANES*ROW_BITS-1:0]        head_row;
  logic [LANES*DATA_BITS-1:0]       head_data;
  logic                             head_marker;
  logic                             updates_taken;
  logic                             marker_taken;
  logic                             marker_attach;
  logic                             marker_cancel;
  logic                             marker_ready;
  logic [BANKS*LOCAL_ROW_BITS-1:0]  marker_first;
  logic [BANKS*LOCAL_ROW_BITS-1:0]  marker_last;
  logic [BANKS-1:0]                 marker_empty;
  logic [2:0]                       updates_accepted;
  logic                             stall;

  logic [BANKS-1:0]                 in_valid;
  logic [BANKS-1:0]                 in_marker;
  logic [BANKS*LOCAL_ROW_BITS-1:0]  in_row;
  logic [BANKS*DATA_BITS-1:0]       in_data;
  logic [BANKS-1:0]                 in_credit;

  obf_lane_ingress u_lane_ingress (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .lane_valid     (lane_valid),
    .lane_row       (lane_row),
    .lane_data      (lane_data),
    .lane_ready     (lane_ready),
    .marker_attach  (marker_attach),
    .marker_cancel  (marker_cancel),
    .head_valid     (head_valid),
    .head_row       (head_row),
    .head_data      (head_data),
    .head_marker    (head_marker),
    .updates_taken  (updates_taken),
    .marker_taken   (marker_taken),
    .accepted_count (updates_accepted),
    .stall          (stall)
  );

  obf_crossbar u_crossbar (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .head_valid    (head_valid),
    .head_row      (head_row),
    .head_data     (head_data),
    .head_marker   (head_marker),
    .updates_taken (updates_taken),
    .marker_taken  (marker_taken),
    .marker_ready  (marker_ready),
    .marker_first  (marker_first),
    .marker_last   (marker_last),
    .marker_empty  (marker_empty),
    .in_valid      (in_valid),
    .in_marker     (in_marker),
    .in_row        (in_row),
    .in_data       (in_data),
    .in_credit     (in_credit)
  );

  // ==========================================================================
  // Bank partitions
  // ==========================================================================

  logic [BANKS-1:0]                 drain_valid;
  logic [BANKS*DATA_BITS-1:0]       drain_data;
  logic [BANKS-1:0]                 drain_credit;

  obf_bank u_bank0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .in_valid     (in_valid[0]),
    .in_marker    (in_marker[0]),
    .in_row       (in_row[0*LOCAL_ROW_BITS +: LOCAL_ROW_BITS]),
    .in_data      (in_data[0*DATA_BITS +: DATA_BITS]),
    .in_credit    (in_credit[0]),
    .drain_valid  (drain_valid[0]),
    .drain_data   (drain_data[0*DATA_BITS +: DATA_BITS]),
    .drain_credit (drain_credit[0])
  );

  obf_bank u_bank1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .in_valid     (in_valid[1]),
    .in_marker    (in_marker[1]),
    .in_row       (in_row[1*LOCAL_ROW_BITS +: LOCAL_ROW_BITS]),
    .in_data      (in_data[1*DATA_BITS +: DATA_BITS]),
    .in_credit    (in_credit[1]),
    .drain_valid  (drain_valid[1]),
    .drain_data   (drain_data[1*DATA_BITS +: DATA_BITS]),
    .drain_credit (drain_credit[1])
  );

  obf_bank u_bank2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .in_valid     (in_valid[2]),
    .in_marker    (in_marker[2]),
    .in_row       (in_row[2*LOCAL_ROW_BITS +: LOCAL_ROW_BITS]),
    .in_data      (in_data[2*DATA_BITS +: DATA_BITS]),
    .in_credit    (in_credit[2]),
    .drain_valid  (drain_valid[2]),
    .drain_data   (drain_data[2*DATA_BITS +: DATA_BITS]),
    .drain_credit (drain_credit[2])
  );

  obf_bank u_bank3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .in_valid     (in_valid[3]),
    .in_marker    (in_marker[3]),
    .in_row       (in_row[3*LOCAL_ROW_BITS +: LOCAL_ROW_BITS]),
    .in_data      (in_data[3*DATA_BITS +: DATA_BITS]),
    .in_credit    (in_credit[3]),
    .drain_valid  (drain_valid[3]),
    .drain_data   (drain_data[3*DATA_BITS +: DATA_BITS]),
    .drain_credit (drain_credit[3])
  );

  // Chains of the top logic are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // ==========================================================================
  // Shrink and drain
  // ==========================================================================

  logic [AXI_ADDR_BITS-1:5]  base_address;
  logic [AXI_ID_BITS-1:0]    axi_id;
  logic                      drain_start;
  logic [ROW_BITS-1:0]       drain_first;
  logic [ROW_BITS-1:0]       drain_last;
  logic [3:0]                drain_base_beat;
  logic [AXI_ADDR_BITS-1:5]  drain_address;
  logic [ROW_BITS-1:0]       drain_beats;
  logic [AXI_ID_BITS-1:0]    drain_id;
  logic                      drain_sent;
  logic [ROW_BITS-1:0]       drain_pointer;
  logic                      drain_busy;
  logic                      shrink_accepted;
  logic                      bound_error;
  logic [1:0]                rows_taken;

  obf_shrink u_shrink (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .shrink_valid    (shrink_valid),
    .shrink_bound    (shrink_bound),
    .shrink_ready    (shrink_ready),
    .base_address    (base_address),
    .axi_id          (axi_id),
    .marker_attach   (marker_attach),
    .marker_cancel   (marker_cancel),
    .marker_ready    (marker_ready),
    .marker_first    (marker_first),
    .marker_last     (marker_last),
    .marker_empty    (marker_empty),
    .marker_taken    (marker_taken),
    .drain_start     (drain_start),
    .drain_first     (drain_first),
    .drain_last      (drain_last),
    .drain_base_beat (drain_base_beat),
    .drain_address   (drain_address),
    .drain_beats     (drain_beats),
    .drain_id        (drain_id),
    .drain_sent      (drain_sent),
    .drain_pointer   (drain_pointer),
    .drain_busy      (drain_busy),
    .shrink_accepted (shrink_accepted),
    .bound_error     (bound_error)
  );

  logic [1:0]                buffer_closed;
  logic [1:0][6:0]           buffer_beats;
  logic [1:0]                buffer_first_upper;
  logic [1:0]                buffer_last_lower;
  logic [1:0]                buffer_ends_drain;
  logic [1:0][3:0]           buffer_start_beat;
  logic [1:0]                buffer_release;
  logic                      read_enable;
  logic                      read_buffer;
  logic [5:0]                read_index;
  logic                      read_data_buffer;
  logic [AXI_DATA_BITS-1:0]  read_data;
  logic                      axi_error;

  obf_drain_merge u_drain_merge (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .drain_credit       (drain_credit),
    .drain_start        (drain_start),
    .drain_first        (drain_first),
    .drain_last         (drain_last),
    .drain_base_beat    (drain_base_beat),
    .rows_taken         (rows_taken),
    .buffer_closed      (buffer_closed),
    .buffer_beats       (buffer_beats),
    .buffer_first_upper (buffer_first_upper),
    .buffer_last_lower  (buffer_last_lower),
    .buffer_ends_drain  (buffer_ends_drain),
    .buffer_start_beat  (buffer_start_beat),
    .buffer_release     (buffer_release),
    .read_enable        (read_enable),
    .read_buffer        (read_buffer),
    .read_index         (read_index),
    .read_data_buffer   (read_data_buffer),
    .read_data          (read_data)
  );

  obf_axi_master u_axi_master (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .drain_start        (drain_start),
    .drain_address      (drain_address),
    .drain_beats        (drain_beats),
    .drain_id           (drain_id),
    .drain_sent         (drain_sent),
    .buffer_closed      (buffer_closed),
    .buffer_beats       (buffer_beats),
    .buffer_first_upper (buffer_first_upper),
    .buffer_last_lower  (buffer_last_lower),
    .buffer_ends_drain  (buffer_ends_drain),
    .buffer_start_beat  (buffer_start_beat),
    .buffer_release     (buffer_release),
    .read_enable        (read_enable),
    .read_buffer        (read_buffer),
    .read_index         (read_index),
    .read_data_buffer   (read_data_buffer),
    .read_data          (read_data),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_bresp        (m_axi_bresp),
    .axi_error          (axi_error)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                      access_request;
  logic                      access_acknowledge;
  logic [APB_ADDR_BITS-1:0]  access_address;
  logic [APB_DATA_BITS-1:0]  access_write_data;
  logic                      access_write;
  logic [APB_DATA_BITS-1:0]  access_read_data;
  logic                      access_error;

  obf_apb_slave u_apb_slave (
    .pclk               (pclk),
    .reset_n            (apb_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_reset_n       (core_reset_n),
    .access_request     (access_request),
    .access_acknowledge (access_acknowledge),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_write       (access_write),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  obf_registers u_registers (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .access_request     (access_request),
    .access_acknowledge (access_acknowledge),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_write       (access_write),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .base_address       (base_address),
    .axi_id             (axi_id),
    .drain_pointer      (drain_pointer),
    .drain_busy         (drain_busy),
    .updates_accepted   (updates_accepted),
    .rows_taken         (rows_taken),
    .stall              (stall),
    .shrink_accepted    (shrink_accepted),
    .bound_error        (bound_error),
    .axi_error          (axi_error)
  );

endmodule
