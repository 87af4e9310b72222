// ============================================================================
// pme_control.sv  Engine state, control and status registers
// ============================================================================

module pme_control (
  input  logic              clk,
  input  logic              rst,

  input  logic              command_valid,
  input  logic [1:0]        command_kind,
  input  logic [2:0]        command_bits,
  output logic              command_pulse,

  input  logic              load_seen,
  input  logic              load_complete,
  input  logic              compute_done,
  input  logic signed [5:0] compute_exponent,
  input  logic [15:0]       compute_cycles,
  input  logic              unload_finished,

  output logic              convolution_start,
  output logic              load_open,
  output logic              load_restart,

  output logic [2:0]        state,
  output logic              start_pending,
  output logic              auto_start,
  output logic              table_update,
  output logic              done,
  output logic [5:0]        exponent,
  output logic [15:0]       cycles
);

  localparam logic [2:0] STATE_EMPTY   = 3'd0;
  localparam logic [2:0] STATE_LOADING = 3'd1;
  localparam logic [2:0] STATE_FULL    = 3'd2;
  localparam logic [2:0] STATE_COMPUTE = 3'd3;
  localparam logic [2:0] STATE_UNLOAD  = 3'd4;

  localparam logic [1:0] KIND_CONTROL  = 2'd0;
  localparam logic [1:0] KIND_DONE     = 2'd1;

  // ==========================================================================
  // Command edge detector
  // ==========================================================================

  // A command is held for one axi_clk cycle, which is two clk cycles
  logic command_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_seen <= 1'b0;
    end else begin
      command_seen <= command_valid;
    end
  end

  assign command_pulse = command_valid & ~command_seen & ~rst;

  logic control_write;
  logic done_clear;
  logic start_command;

  assign control_write = command_pulse & (command_kind == KIND_CONTROL);
  assign done_clear    = command_pulse & (command_kind == KIND_DONE);
  assign start_command = control_write & command_bits[0];

  // ==========================================================================
  // Engine state
  // ==========================================================================

  logic start_allowed;

  assign start_allowed     = (state == STATE_EMPTY) | (state == STATE_LOADING) | (state == STATE_FULL);
  assign convolution_start = (state == STATE_FULL) & ~table_update & (auto_start | start_pending);
  assign load_open         = (state == STATE_EMPTY) | (state == STATE_LOADING);
  assign load_restart      = (state == STATE_UNLOAD) & unload_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_EMPTY;
    end else begin
      case (state)
        STATE_EMPTY:   if (load_seen)         state <= STATE_LOADING;
        STATE_LOADING: if (load_complete)     state <= STATE_FULL;
        STATE_FULL:    if (convolution_start) state <= STATE_COMPUTE;
        STATE_COMPUTE: if (compute_done)      state <= STATE_UNLOAD;
        STATE_UNLOAD:  if (unload_finished)   state <= STATE_EMPTY;
        default:                              state <= STATE_EMPTY;
      endcase
    end
  end

  // ==========================================================================
  // Control register
  // ==========================================================================

  // A start that arrives once the engine has left FULL is dropped, so a start
  // racing an auto-start gives exactly one convolution
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      auto_start    <= 1'b0;
      table_update  <= 1'b1;
    end else begin
      if (convolution_start) begin
        start_pending <= 1'b0;
      end else if (start_command & start_allowed) begin
        start_pending <= 1'b1;
      end
      if (control_write) begin
        auto_start   <= command_bits[1];
        table_update <= command_bits[2];
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      done     <= 1'b0;
      exponent <= 6'd0;
      cycles   <= 16'd0;
    end else begin
      if (load_restart) begin
        done <= 1'b1;
      end else if (done_clear) begin
        done <= 1'b0;
      end
      if (compute_done) begin
        exponent <= compute_exponent;
        cycles   <= compute_cycles;
      end
    end
  end

endmodule
