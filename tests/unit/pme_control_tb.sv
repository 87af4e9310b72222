// ============================================================================
// pme_control_tb.sv  Unit testbench of the engine state and status
// ============================================================================

`timescale 1ns / 1ps

module pme_control_tb;

  localparam int RUN_CYCLES = 40000;
  localparam int MIN_ROUNDS = 50;

  localparam logic [2:0] EMPTY   = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] FULL    = 3'd2;
  localparam logic [2:0] COMPUTE = 3'd3;
  localparam logic [2:0] UNLOAD  = 3'd4;

  localparam logic [1:0] KIND_CONTROL = 2'd0;
  localparam logic [1:0] KIND_DONE    = 2'd1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst;
  logic              command_valid;
  logic [1:0]        command_kind;
  logic [2:0]        command_bits;
  logic              command_pulse;
  logic              load_seen;
  logic              load_complete;
  logic              compute_done;
  logic signed [5:0] compute_exponent;
  logic [15:0]       compute_cycles;
  logic              unload_finished;
  logic              convolution_start;
  logic              load_open;
  logic              load_restart;
  logic [2:0]        state;
  logic              start_pending;
  logic              auto_start;
  logic              table_update;
  logic              done;
  logic [5:0]        exponent;
  logic [15:0]       cycles;

  pme_control control (.*);

  always #1 clk = !clk;

  // ==========================================================================
  // Results
  // ==========================================================================

  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic string state_name(input logic [2:0] code);
    case (code)
      EMPTY:   return "EMPTY";
      LOADING: return "LOADING";
      FULL:    return "FULL";
      COMPUTE: return "COMPUTE";
      UNLOAD:  return "UNLOAD";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [2:0]  model_state         = EMPTY;
  logic        model_command_seen  = 1'b0;
  logic        model_start_pending = 1'b0;
  logic        model_auto_start    = 1'b0;
  logic        model_table_update  = 1'b1;
  logic        model_done          = 1'b0;
  logic [5:0]  model_exponent      = '0;
  logic [15:0] model_cycles        = '0;

  bit reset_seen       = 1'b0;
  int state_cycles [5] = '{default: 0};
  int rounds           = 0;
  int started          = 0;

  // Outputs are compared at the rising edge, before the edge's own update
  always @(posedge clk) begin
    logic pulse;
    logic control_write;
    logic start_command;
    logic start_allowed;
    logic expected_start;
    logic expected_open;
    logic expected_restart;

    pulse            = command_valid & ~model_command_seen & ~rst;
    control_write    = pulse & (command_kind == KIND_CONTROL);
    start_command    = control_write & command_bits[0];
    start_allowed    = model_state == EMPTY || model_state == LOADING || model_state == FULL;
    expected_start   = model_state == FULL && !model_table_update && (model_auto_start || model_start_pending);
    expected_open    = model_state == EMPTY || model_state == LOADING;
    expected_restart = model_state == UNLOAD && unload_finished;

    // Registers hold their power-up values until the first reset edge
    if (reset_seen) begin
      // Load port
      if (load_open !== expected_open)
        fail($sformatf("load_open is %b in state %s", load_open, state_name(model_state)));

      // Engine state and strobes
      if (state !== model_state)
        fail($sformatf("state is %s, expected %s", state_name(state), state_name(model_state)));
      if (command_pulse !== pulse)
        fail($sformatf("command_pulse is %b, expected %b", command_pulse, pulse));
      if (convolution_start !== expected_start)
        fail($sformatf("convolution_start is %b in state %s", convolution_start, state_name(model_state)));
      if (load_restart !== expected_restart)
        fail($sformatf("load_restart is %b in state %s", load_restart, state_name(model_state)));

      // Registers
      if ({start_pending, auto_start, table_update, done} !==
          {model_start_pending, model_auto_start, model_table_update, model_done})
        fail($sformatf("start_pending, auto_start, table_update, done are %b%b%b%b, expected %b%b%b%b",
                       start_pending, auto_start, table_update, done, model_start_pending,
                       model_auto_start, model_table_update, model_done));
      if (exponent !== model_exponent || cycles !== model_cycles)
        fail($sformatf("exponent %0d cycles %0d, expected %0d and %0d", exponent, cycles,
                       model_exponent, model_cycles));
    end

    // Next state
    if (rst) begin
      reset_seen          = 1'b1;
      model_state         = EMPTY;
      model_command_seen  = 1'b0;
      model_start_pending = 1'b0;
      model_auto_start    = 1'b0;
      model_table_update  = 1'b1;
      model_done          = 1'b0;
      model_exponent      = '0;
      model_cycles        = '0;
    end else begin
      state_cycles[model_state]++;
      model_command_seen = command_valid;

      if (expected_start) begin
        model_start_pending = 1'b0;
        started++;
      end else if (start_command && start_allowed) begin
        model_start_pending = 1'b1;
      end
      if (control_write) begin
        model_auto_start   = command_bits[1];
        model_table_update = command_bits[2];
      end

      if (expected_restart)
        model_done = 1'b1;
      else if (pulse && command_kind == KIND_DONE)
        model_done = 1'b0;
      if (compute_done) begin
        model_exponent = compute_exponent;
        model_cycles   = compute_cycles;
      end

      case (model_state)
        EMPTY:   if (load_seen)      model_state = LOADING;
        LOADING: if (load_complete)  model_state = FULL;
        FULL:    if (expected_start) model_state = COMPUTE;
        COMPUTE: if (compute_done)   model_state = UNLOAD;
        UNLOAD:  if (unload_finished) begin
          model_state = EMPTY;
          rounds++;
        end
        default: model_state = EMPTY;
      endcase
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The event that leaves the current state comes often, and every other
  // event comes now and then in any state, so the unit must ignore it.
  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  int command_left = 0;

  task automatic drive_cycle();
    load_seen        = chance(model_state == EMPTY ? 20 : 3);
    load_complete    = chance(model_state == LOADING ? 5 : 3);
    compute_done     = chance(model_state == COMPUTE ? 5 : 2);
    compute_exponent = 6'($urandom);
    compute_cycles   = 16'($urandom);
    unload_finished  = chance(model_state == UNLOAD ? 5 : 3);

    // A command is held for two cycles, as one axi_clk cycle
    if (command_left > 0) begin
      command_left--;
      command_valid = command_left > 0;
    end else if (chance(model_state == FULL ? 15 : 4)) begin
      command_left  = 2;
      command_valid = 1'b1;
      command_kind  = chance(60) ? KIND_CONTROL : 2'($urandom);
      command_bits  = 3'($urandom);
      if (command_kind == KIND_CONTROL && chance(70))
        command_bits[2] = 1'b0;
    end else begin
      command_valid = 1'b0;
    end
  endtask

  initial begin
    rst              = 1'b1;
    command_valid    = 1'b0;
    command_kind     = '0;
    command_bits     = '0;
    load_seen        = 1'b0;
    load_complete    = 1'b0;
    compute_done     = 1'b0;
    compute_exponent = '0;
    compute_cycles   = '0;
    unload_finished  = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      drive_cycle();

      // Occasional reset in any state
      if ($urandom_range(999) == 0) begin
        rst = 1'b1;
        repeat (1 + $urandom_range(3)) @(negedge clk);
        rst = 1'b0;
      end
    end

    // Coverage
    $display("INFO cycles by state: EMPTY %0d, LOADING %0d, FULL %0d, COMPUTE %0d, UNLOAD %0d",
             state_cycles[EMPTY], state_cycles[LOADING], state_cycles[FULL], state_cycles[COMPUTE],
             state_cycles[UNLOAD]);
    $display("INFO %0d convolutions started, %0d rounds back to EMPTY", started, rounds);
    for (int code = 0; code < 5; code++)
      if (state_cycles[code] < 500)
        fail($sformatf("only %0d cycles in state %s", state_cycles[code], state_name(3'(code))));
    if (rounds < MIN_ROUNDS)
      fail($sformatf("only %0d rounds back to EMPTY, expected %0d", rounds, MIN_ROUNDS));

    // Result
    if (errors == 0) begin
      $display("PASS pme_control_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL pme_control_tb: %0d errors, first: %s", errors, first_error);
    end
  end

  initial begin
    #1000000;
    $fatal(1, "FAIL pme_control_tb: timeout");
  end

endmodule
