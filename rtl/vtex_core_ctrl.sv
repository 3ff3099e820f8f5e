// ============================================================================
// vtex_core_ctrl.sv    Invalidate sequence and held core events
// ============================================================================

module vtex_core_ctrl
  import vtex_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ctrl_rst_n,

  input  logic invalidate_request,
  output logic invalidate_done,
  input  logic pipeline_idle,
  output logic invalidate_clear,
  output logic accept_enable,

  input  logic disabled_event,
  output logic disabled_flag,
  input  logic disabled_ack
);

  // --------------------------------------------------------------------------
  // Invalidate sequence
  // --------------------------------------------------------------------------

  // A request that falls while draining was withdrawn by a control reset,
  // and the sequence returns to idle without clearing.
  typedef enum logic [1:0] {
    INVALIDATE_IDLE  = 2'd0,
    INVALIDATE_DRAIN = 2'd1,
    INVALIDATE_CLEAR = 2'd2,
    INVALIDATE_DONE  = 2'd3
  } invalidate_state_t;

  invalidate_state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INVALIDATE_IDLE;
    end else begin
      case (state)
        INVALIDATE_IDLE: begin
          if (invalidate_request) begin
            state <= INVALIDATE_DRAIN;
          end
        end
        INVALIDATE_DRAIN: begin
          if (!invalidate_request) begin
            state <= INVALIDATE_IDLE;
          end else if (pipeline_idle) begin
            state <= INVALIDATE_CLEAR;
          end
        end
        INVALIDATE_CLEAR: begin
          state <= INVALIDATE_DONE;
        end
        default: begin
          if (!invalidate_request) begin
            state <= INVALIDATE_IDLE;
          end
        end
      endcase
    end
  end

  assign invalidate_clear = (state == INVALIDATE_CLEAR);
  assign invalidate_done  = (state == INVALIDATE_DONE);

  // The port closes in the cycle in which the request appears, before the
  // state machine has left idle, so no request slips in behind the drain.
  assign accept_enable = rst_n & ctrl_rst_n & (state == INVALIDATE_IDLE) & !invalidate_request;

  // --------------------------------------------------------------------------
  // Disabled-descriptor event, four-phase handshake
  // --------------------------------------------------------------------------

  // A core reset alone keeps the handshake, so an event already raised still
  // reaches the status register.
  logic disabled_pending;
  logic flag_rise;

  assign flag_rise = disabled_pending & !disabled_flag & !disabled_ack;

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      disabled_pending <= 1'b0;
      disabled_flag    <= 1'b0;
    end else begin
      disabled_pending <= disabled_event | (disabled_pending & !flag_rise);
      if (flag_rise) begin
        disabled_flag <= 1'b1;
      end else if (disabled_ack) begin
        disabled_flag <= 1'b0;
      end
    end
  end

endmodule
