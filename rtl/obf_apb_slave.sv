// ============================================================================
// obf_apb_slave.sv : APB slave and pclk side of the access handshake
// ============================================================================

module obf_apb_slave
  import obf_pkg::*;
(
  input  logic                              pclk,
  input  logic                              reset_n,

  // APB
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0]          apb_paddr,
  input  logic [APB_DATA_BITS-1:0]          apb_pwdata,
  output logic [APB_DATA_BITS-1:0]          apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,

  // Core reset status, from the core clock domain
  input  logic                              core_reset_n,

  // Register access towards the core clock domain
  output logic                              access_request,
  input  logic                              access_acknowledge,
  output logic [APB_ADDR_BITS-1:0]          access_address,
  output logic [APB_DATA_BITS-1:0]          access_write_data,
  output logic                              access_write,
  input  logic [APB_DATA_BITS-1:0]          access_read_data,
  input  logic                              access_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic acknowledge_sync;
  logic core_running;

  obf_sync u_acknowledge_sync (
    .clk        (pclk),
    .level      (access_acknowledge),
    .level_sync (acknowledge_sync)
  );

  obf_sync u_core_reset_sync (
    .clk        (pclk),
    .level      (core_reset_n),
    .level_sync (core_running)
  );

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  state_t                     state_q;
  logic                       request_q;
  logic                       open_q;
  logic                       ready_q;
  logic                       error_q;
  logic [APB_DATA_BITS-1:0]   read_data_q;

  logic [APB_ADDR_BITS-1:0]   held_address_q;
  logic [APB_DATA_BITS-1:0]   held_write_data_q;
  logic                       held_write_q;
  logic                       load;

  // The held registers reopen only once the acknowledge is seen low, and the
  // request rises one edge after they load. A presetn during an access thus
  // never lets the core see a request with changing address or data.
  assign load = (state_q == STATE_IDLE) & apb_psel & core_running & open_q;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state_q     <= STATE_IDLE;
      request_q   <= 1'b0;
      open_q      <= 1'b0;
      ready_q     <= 1'b0;
      error_q     <= 1'b0;
      read_data_q <= '0;
    end else begin
      if (load) begin
        open_q <= 1'b0;
      end else if (!acknowledge_sync & !request_q & (state_q != STATE_LOAD)) begin
        open_q <= 1'b1;
      end

      case (state_q)
        STATE_IDLE: begin
          if (apb_psel & !core_running) begin
            ready_q     <= 1'b1;
            error_q     <= 1'b1;
            read_data_q <= '0;
            state_q     <= STATE_RESPOND;
          end else if (load) begin
            state_q <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (!core_running) begin
            ready_q     <= 1'b1;
            error_q     <= 1'b1;
            read_data_q <= '0;
            state_q     <= STATE_RESPOND;
          end else begin
            request_q <= 1'b1;
            state_q   <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!core_running) begin
            request_q   <= 1'b0;
            ready_q     <= 1'b1;
            error_q     <= 1'b1;
            read_data_q <= '0;
            state_q     <= STATE_RESPOND;
          end else if (acknowledge_sync) begin
            request_q   <= 1'b0;
            ready_q     <= 1'b1;
            error_q     <= access_error;
            read_data_q <= access_read_data;
            state_q     <= STATE_RESPOND;
          end
        end
        default: begin
          if (apb_psel & apb_penable) begin
            ready_q <= 1'b0;
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (load) begin
      held_address_q    <= apb_paddr;
      held_write_data_q <= apb_pwdata;
      held_write_q      <= apb_pwrite;
    end
  end

  assign apb_prdata        = read_data_q;
  assign apb_pready        = ready_q & reset_n;
  assign apb_pslverr       = error_q;

  assign access_request    = request_q;
  assign access_address    = held_address_q;
  assign access_write_data = held_write_data_q;
  assign access_write      = held_write_q;

endmodule
