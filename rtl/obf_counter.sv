// ============================================================================
// obf_counter.sv : 32-bit event counter with clear
// ============================================================================

module obf_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  clear,
  input  logic [STEP_BITS-1:0]  step,
  output logic [31:0]           count
);

  localparam int PARTS     = 4;
  localparam int PART_BITS = 8;

  // The lowest byte adds the step. Each higher byte adds the carry that
  // reaches it, formed from the lowest byte's carry and registered flags of
  // the all-ones bytes in between, so no carry ripples through 32 bits.
  logic [31:0]          count_q;
  logic [31:0]          count_next;
  logic [PARTS-2:1]     all_ones_q;
  logic [PARTS-2:1]     all_ones_next;
  logic [PART_BITS:0]   low_sum;
  logic [PARTS-1:1]     carry_in;

  assign low_sum                    = {1'b0, count_q[PART_BITS-1:0]} + (PART_BITS+1)'(step);
  assign count_next[PART_BITS-1:0]  = low_sum[PART_BITS-1:0];

  for (genvar part = 1; part < PARTS; part++) begin : g_part

    localparam int LOW = PART_BITS * part;

    if (part == 1) begin : g_first
      assign carry_in[part] = low_sum[PART_BITS];
    end else begin : g_next
      assign carry_in[part] = carry_in[part-1] & all_ones_q[part-1];
    end

    assign count_next[LOW +: PART_BITS] = count_q[LOW +: PART_BITS] + PART_BITS'(carry_in[part]);

    if (part < PARTS - 1) begin : g_flag
      assign all_ones_next[part] = &count_next[LOW +: PART_BITS];
    end

  end

  always_ff @(posedge clk) begin
    if (!reset_n | clear) begin
      count_q    <= '0;
      all_ones_q <= '0;
    end else begin
      count_q    <= count_next;
      all_ones_q <= all_ones_next;
    end
  end

  assign count = count_q;

endmodule
