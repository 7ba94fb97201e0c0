// ============================================================================
// obf_registers.sv : core-side registers, counters and access handshake
// ============================================================================

module obf_registers
  import obf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // Register access from the APB side
  input  logic                              access_request,
  output logic                              access_acknowledge,
  input  logic [APB_ADDR_BITS-1:0]          access_address,
  input  logic [APB_DATA_BITS-1:0]          access_write_data,
  input  logic                              access_write,
  output logic [APB_DATA_BITS-1:0]          access_read_data,
  output logic                              access_error,

  // Configuration
  output logic [AXI_ADDR_BITS-1:5]          base_address,
  output logic [AXI_ID_BITS-1:0]            axi_id,

  // Status
  input  logic [ROW_BITS-1:0]               drain_pointer,
  input  logic                              drain_busy,

  // Counter events
  input  logic [2:0]                        updates_accepted,
  input  logic [1:0]                        rows_taken,
  input  logic                              stall,
  input  logic                              shrink_accepted,
  input  logic                              bound_error,
  input  logic                              axi_error
);

  // Word offsets
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_STATUS        = 10'h001;
  localparam logic [9:0] WORD_BASE_LO       = 10'h002;
  localparam logic [9:0] WORD_BASE_HI       = 10'h003;
  localparam logic [9:0] WORD_AXI_ID        = 10'h004;
  localparam logic [9:0] WORD_DRAIN_POINTER = 10'h005;
  localparam logic [9:0] WORD_UPDATE_COUNT  = 10'h008;
  localparam logic [9:0] WORD_ROW_COUNT     = 10'h009;
  localparam logic [9:0] WORD_STALL_COUNT   = 10'h00A;
  localparam logic [9:0] WORD_SHRINK_COUNT  = 10'h00B;
  localparam logic [9:0] WORD_ERROR_COUNT   = 10'h00C;

  localparam logic [31:0] ID_VALUE          = 32'h4F42_4601;

  // ==========================================================================
  // Access handshake
  // ==========================================================================

  // A request is served once, and only after the line was seen low since
  // this side's reset, so a request left high across a core reset is refused.
  // The acknowledge rises one edge after the read data is loaded.
  logic request_sync;
  logic armed_q;
  logic served_q;
  logic acknowledge_q;
  logic serve;

  obf_sync u_request_sync (
    .clk        (clk),
    .level      (access_request),
    .level_sync (request_sync)
  );

  assign serve = request_sync & armed_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed_q       <= 1'b0;
      served_q      <= 1'b0;
      acknowledge_q <= 1'b0;
    end else if (!request_sync) begin
      armed_q       <= 1'b1;
      served_q      <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      armed_q       <= armed_q & !serve;
      served_q      <= served_q | serve;
      acknowledge_q <= served_q;
    end
  end

  assign access_acknowledge = acknowledge_q;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [9:0] word;
  logic       known;
  logic       read_only;
  logic       refused;
  logic       write_enable;

  assign word = access_address[APB_ADDR_BITS-1:2];

  always_comb begin
    case (word)
      WORD_ID,
      WORD_DRAIN_POINTER: begin
        known     = 1'b1;
        read_only = 1'b1;
      end
      WORD_STATUS,
      WORD_BASE_LO,
      WORD_BASE_HI,
      WORD_AXI_ID,
      WORD_UPDATE_COUNT,
      WORD_ROW_COUNT,
      WORD_STALL_COUNT,
      WORD_SHRINK_COUNT,
      WORD_ERROR_COUNT: begin
        known     = 1'b1;
        read_only = 1'b0;
      end
      default: begin
        known     = 1'b0;
        read_only = 1'b0;
      end
    endcase
  end

  assign refused      = (access_address[1:0] != 2'b00) | !known | (access_write & read_only);
  assign write_enable = serve & access_write & !refused;

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic [31:5] base_low_q;
  logic [7:0]  base_high_q;
  logic [3:0]  axi_id_q;
  logic        bound_error_q;
  logic        axi_error_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_low_q    <= '0;
      base_high_q   <= '0;
      axi_id_q      <= '0;
      bound_error_q <= 1'b0;
      axi_error_q   <= 1'b0;
    end else begin
      if (write_enable & (word == WORD_BASE_LO)) begin
        base_low_q <= access_write_data[31:5];
      end
      if (write_enable & (word == WORD_BASE_HI)) begin
        base_high_q <= access_write_data[7:0];
      end
      if (write_enable & (word == WORD_AXI_ID)) begin
        axi_id_q <= access_write_data[3:0];
      end

      // An event in the cycle of a clearing write leaves the bit set
      bound_error_q <= bound_error
                     | (bound_error_q & !(write_enable & (word == WORD_STATUS) & access_write_data[0]));
      axi_error_q   <= axi_error
                     | (axi_error_q & !(write_enable & (word == WORD_STATUS) & access_write_data[1]));
    end
  end

  assign base_address = {base_high_q, base_low_q};
  assign axi_id       = axi_id_q;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A write clears a counter and loses an event of the same cycle
  logic [31:0] update_count;
  logic [31:0] row_count;
  logic [31:0] stall_count;
  logic [31:0] shrink_count;
  logic [31:0] error_count;

  obf_counter #(.STEP_BITS(3)) u_update_count (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (write_enable & (word == WORD_UPDATE_COUNT)),
    .step    (updates_accepted),
    .count   (update_count)
  );

  obf_counter #(.STEP_BITS(2)) u_row_count (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (write_enable & (word == WORD_ROW_COUNT)),
    .step    (rows_taken),
    .count   (row_count)
  );

  obf_counter #(.STEP_BITS(1)) u_stall_count (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (write_enable & (word == WORD_STALL_COUNT)),
    .step    (stall),
    .count   (stall_count)
  );

  obf_counter #(.STEP_BITS(1)) u_shrink_count (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (write_enable & (word == WORD_SHRINK_COUNT)),
    .step    (shrink_accepted),
    .count   (shrink_count)
  );

  obf_counter #(.STEP_BITS(2)) u_error_count (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (write_enable & (word == WORD_ERROR_COUNT)),
    .step    (2'(bound_error) + 2'(axi_error)),
    .count   (error_count)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (word)
      WORD_ID:            read_value = ID_VALUE;
      WORD_STATUS:        read_value = {23'b0, drain_busy, 6'b0, axi_error_q, bound_error_q};
      WORD_BASE_LO:       read_value = {base_low_q, 5'b0};
      WORD_BASE_HI:       read_value = {24'b0, base_high_q};
      WORD_AXI_ID:        read_value = {28'b0, axi_id_q};
      WORD_DRAIN_POINTER: read_value = {20'b0, drain_pointer};
      WORD_UPDATE_COUNT:  read_value = update_count;
      WORD_ROW_COUNT:     read_value = row_count;
      WORD_STALL_COUNT:   read_value = stall_count;
      WORD_SHRINK_COUNT:  read_value = shrink_count;
      WORD_ERROR_COUNT:   read_value = error_count;
      default:            read_value = '0;
    endcase
  end

  // Held for the APB side, which samples them after the acknowledge
  logic [31:0] response_data_q;
  logic        response_error_q;

  always_ff @(posedge clk) begin
    if (serve) begin
      response_data_q  <= refused ? 32'b0 : read_value;
      response_error_q <= refused;
    end
  end

  assign access_read_data = response_data_q;
  assign access_error     = response_error_q;

endmodule
