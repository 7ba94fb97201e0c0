// ============================================================================
// obf_bank_datapath.sv : read-add-write path of a bank
// ============================================================================

module obf_bank_datapath
  import obf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Ingress register and decision
  input  logic                                       issue,
  input  logic                                       issue_forward,
  input  logic                                       d_marker,
  input  logic [LOCAL_ROW_BITS-1:0]                  d_row,
  input  logic [DATA_BITS-1:0]                       d_data,

  // Rows in flight
  output logic                                       r_valid,
  output logic [LOCAL_ROW_BITS-1:0]                  r_row,
  output logic                                       m_valid,
  output logic [LOCAL_ROW_BITS-1:0]                  m_row,
  output logic                                       a1_valid,
  output logic [LOCAL_ROW_BITS-1:0]                  a1_row,
  output logic                                       a2_valid,
  output logic [LOCAL_ROW_BITS-1:0]                  a2_row,
  output logic                                       a3_valid,
  output logic                                       a3_drain,
  output logic [LOCAL_ROW_BITS-1:0]                  a3_row,

  // First-touch store
  input  logic                                       lookup_touched,
  output logic                                       touch_valid,
  output logic [LOCAL_ROW_BITS-1:0]                  touch_row,
  output logic                                       touch_value,

  // Row memories
  output logic [MACROS-1:0]                          memory_enable,
  output logic [MACROS-1:0]                          memory_write,
  output logic [MACROS-1:0][$clog2(MACRO_ROWS)-1:0]  memory_address,
  output logic [DATA_BITS-1:0]                       memory_write_data,
  input  logic [MACROS-1:0][DATA_BITS-1:0]           memory_read_data,

  // Drain output
  output logic                                       drain_valid,
  output logic [DATA_BITS-1:0]                       drain_data
);

  localparam int ADDRESS_BITS = $clog2(MACRO_ROWS);
  localparam int MACRO_BITS   = LOCAL_ROW_BITS - ADDRESS_BITS;

  logic                      r_drain;
  logic                      r_forward;
  logic [DATA_BITS-1:0]      r_data;
  logic                      m_drain;
  logic [DATA_BITS-1:0]      m_data;
  logic                      m_select_forward;
  logic [MACROS-1:0]         m_select_memory;
  logic                      a1_drain;
  logic [DATA_BITS-1:0]      a1_operand_a;
  logic [DATA_BITS-1:0]      a1_operand_b;
  logic                      a2_drain;
  logic [DATA_BITS-1:0]      add_result;
  logic                      w_valid;
  logic                      w_drain;
  logic [LOCAL_ROW_BITS-1:0] w_row;
  logic [DATA_BITS-1:0]      w_sum;
  logic [DATA_BITS-1:0]      forward_sum;
  logic [DATA_BITS-1:0]      addend;

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid  <= 1'b0;
      m_valid  <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      w_valid  <= 1'b0;
    end else begin
      r_valid  <= issue;
      m_valid  <= r_valid;
      a1_valid <= m_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      w_valid  <= a3_valid;
    end
  end

  // ==========================================================================
  // R: read request and first-touch lookup
  // ==========================================================================

  logic [MACROS-1:0] memory_read;

  // R register
  always_ff @(posedge clk) begin
    r_drain   <= d_marker;
    r_forward <= issue_forward;
    r_row     <= d_row;
    r_data    <= d_data;
  end

  // Macro ports, read from R and write from W. The combining decision never
  // lets a read meet a write in one macro.
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      memory_read[macro]    = r_valid & ~r_forward & (r_row[LOCAL_ROW_BITS-1 -: MACRO_BITS] == MACRO_BITS'(macro));
      memory_write[macro]   = w_valid & ~w_drain & (w_row[LOCAL_ROW_BITS-1 -: MACRO_BITS] == MACRO_BITS'(macro));
      memory_enable[macro]  = memory_read[macro] | memory_write[macro];
      memory_address[macro] = memory_write[macro] ? w_row[ADDRESS_BITS-1:0] : r_row[ADDRESS_BITS-1:0];
    end
  end

  assign memory_write_data = w_sum;

  // Forward register, loaded from the A3 result at the edge that ends R
  always_ff @(posedge clk) begin
    if (r_valid && r_forward) begin
      forward_sum <= add_result;
    end
  end

  // ==========================================================================
  // M: operand select
  // ==========================================================================

  // M register with one-hot addend selects
  always_ff @(posedge clk) begin
    m_drain          <= r_drain;
    m_row            <= r_row;
    m_data           <= r_data;
    m_select_forward <= r_forward;
    for (int macro = 0; macro < MACROS; macro++) begin
      m_select_memory[macro] <= ~r_forward & lookup_touched
                              & (r_row[LOCAL_ROW_BITS-1 -: MACRO_BITS] == MACRO_BITS'(macro));
    end
  end

  // Addend: forward register, macro data or +0.0 before the first touch
  always_comb begin
    addend = {DATA_BITS{m_select_forward}} & forward_sum;
    for (int macro = 0; macro < MACROS; macro++) begin
      addend = addend | ({DATA_BITS{m_select_memory[macro]}} & memory_read_data[macro]);
    end
  end

  // Drain output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= m_valid & m_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid && m_drain) begin
      drain_data <= addend;
    end
  end

  // ==========================================================================
  // A1 to A3: four FP32 adds
  // ==========================================================================

  // A drain operation adds +0.0 to +0.0, so an update that forwards its sum
  // starts the row again from zero.
  always_ff @(posedge clk) begin
    a1_drain     <= m_drain;
    a1_row       <= m_row;
    a1_operand_a <= m_drain ? '0 : m_data;
    a1_operand_b <= m_drain ? '0 : addend;
  end

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_add
    obf_fp32_add u_add (
      .clk       (clk),
      .operand_a (a1_operand_a[32*element +: 32]),
      .operand_b (a1_operand_b[32*element +: 32]),
      .sum       (add_result[32*element +: 32])
    );
  end

  // Row and kind beside the adders
  always_ff @(posedge clk) begin
    a2_drain <= a1_drain;
    a2_row   <= a1_row;
    a3_drain <= a2_drain;
    a3_row   <= a2_row;
  end

  // ==========================================================================
  // W: memory write and first-touch update
  // ==========================================================================

  always_ff @(posedge clk) begin
    w_drain <= a3_drain;
    w_row   <= a3_row;
    w_sum   <= add_result;
  end

  // A drain operation clears the bit and writes no memory.
  assign touch_valid = w_valid;
  assign touch_row   = w_row;
  assign touch_value = ~w_drain;

endmodule
