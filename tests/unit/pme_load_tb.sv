// ============================================================================
// pme_load_tb.sv  Unit testbench of the grid-in port and bank writes
// ============================================================================

`timescale 1ns / 1ps

module pme_load_tb;

  localparam int BEATS      = 1024;
  localparam int GRIDS      = 4;
  localparam int GRID_LIMIT = 20000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst;
  logic        ports_closed;
  logic        open;
  logic        restart;
  logic        grid_in_valid;
  logic        grid_in_ready;
  logic [63:0] grid_in_data;
  logic        beat_seen;
  logic        complete;
  logic [15:0] peak;
  logic        request_valid;
  logic        request_ready;
  logic [7:0]  request_address;
  logic [1:0]  request_west_bank;
  logic [1:0]  request_east_bank;
  logic [63:0] request_west_data;
  logic [63:0] request_east_data;

  pme_load load (.*);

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

  // ==========================================================================
  // Expected bank writes
  // ==========================================================================

  // Beat i holds x = 4 (i mod 4) + m in bits 16m + 15 : 16m, y = (i div 4)
  // mod 16 and z = i div 64. Word u = 2 (i mod 4) goes to bank
  // (u + y + z) mod 8 and word u + 1 to the next bank, even banks west.
  typedef struct packed {
    logic [7:0]  address;
    logic [1:0]  west_bank;
    logic [1:0]  east_bank;
    logic [63:0] west_data;
    logic [63:0] east_data;
  } request_t;

  function automatic request_t expected_request(input int beat, input logic [63:0] data);
    request_t    request;
    int          u;
    int          y;
    int          z;
    int          bank;
    logic [63:0] lower_word;
    logic [63:0] upper_word;

    u    = 2 * (beat % 4);
    y    = (beat / 4) % 16;
    z    = beat / 64;
    bank = (u + y + z) % 8;

    lower_word = {16'd0, data[31:16], 16'd0, data[15:0]};
    upper_word = {16'd0, data[63:48], 16'd0, data[47:32]};

    request.address = 8'(16 * y + z);
    if (bank % 2 == 0) begin
      request.west_bank = 2'(bank / 2);
      request.east_bank = 2'(bank / 2);
      request.west_data = lower_word;
      request.east_data = upper_word;
    end else begin
      request.east_bank = 2'(bank / 2);
      request.west_bank = 2'(((bank + 1) % 8) / 2);
      request.east_data = lower_word;
      request.west_data = upper_word;
    end
    return request;
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? -value : value;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  logic [63:0] accepted_data [$];
  int          accepted      = 0;
  int          requested     = 0;
  int          completions   = 0;
  logic [15:0] expected_peak = '0;

  bit       reset_seen    = 1'b0;
  bit       waiting       = 1'b0;
  request_t waiting_request;
  bit       taken_before  = 1'b0;
  bit       open_before   = 1'b0;
  bit       closed_before = 1'b1;

  int held_cycles        = 0;
  int held_by_column [4] = '{default: 0};

  // Signals are compared at the rising edge, before the edge's own update
  always @(posedge clk) begin
    request_t request;
    request_t expected;
    bit       handshake;

    request   = '{request_address, request_west_bank, request_east_bank, request_west_data, request_east_data};
    handshake = request_valid && request_ready;

    // A waiting request holds
    if (waiting) begin
      held_cycles++;
      held_by_column[requested % 4]++;
      if (!request_valid)
        fail("request_valid fell before request_ready was high");
      else if (request !== waiting_request)
        fail($sformatf("request changed while request_ready was low: address %02h banks %0d %0d became %02h banks %0d %0d",
                       waiting_request.address, waiting_request.west_bank, waiting_request.east_bank,
                       request.address, request.west_bank, request.east_bank));
    end

    // Beat seen and ready, once the first reset edge has passed
    if (reset_seen) begin
      if (!rst && beat_seen !== taken_before)
        fail($sformatf("beat_seen is %b one cycle after a grid-in handshake of %b", beat_seen, taken_before));
      if (grid_in_ready && !open_before)
        fail("grid_in_ready is high one cycle after open was low");
      if (grid_in_ready && closed_before)
        fail("grid_in_ready is high one cycle after ports_closed was high");
    end

    if (rst) begin
      reset_seen    = 1'b1;
      accepted_data.delete();
      accepted      = 0;
      requested     = 0;
      expected_peak = '0;
      waiting       = 1'b0;
      taken_before  = 1'b0;
    end else begin

      // Bank writes in beat order
      if (handshake) begin
        if (accepted_data.size() == 0) begin
          fail($sformatf("request %0d with no beat accepted", requested));
        end else begin
          expected = expected_request(requested, accepted_data.pop_front());
          if (request !== expected)
            fail($sformatf("request %0d: address %02h banks %0d %0d data %h %h, expected %02h banks %0d %0d data %h %h",
                           requested, request.address, request.west_bank, request.east_bank, request.west_data,
                           request.east_data, expected.address, expected.west_bank, expected.east_bank,
                           expected.west_data, expected.east_data));
        end
        requested++;
      end
      if (complete !== (handshake && requested == BEATS))
        fail($sformatf("complete is %b at request %0d", complete, requested));
      if (complete)
        completions++;

      // Grid-in handshake
      taken_before = grid_in_valid && grid_in_ready;
      if (taken_before) begin
        if (accepted == BEATS)
          fail("grid_in_ready accepted a beat past the 1,024th");
        accepted_data.push_back(grid_in_data);
        accepted++;
        expected_peak |= magnitude(grid_in_data[15:0]) | magnitude(grid_in_data[31:16])
                       | magnitude(grid_in_data[47:32]) | magnitude(grid_in_data[63:48]);
      end

      waiting         = request_valid && !request_ready;
      waiting_request = request;
      if (restart) begin
        accepted      = 0;
        requested     = 0;
        expected_peak = '0;
      end
    end
    open_before   = open;
    closed_before = ports_closed;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  int ready_mode   = READY_ALWAYS;
  int ready_burst  = 0;
  int gap_percent  = 0;
  bit beat_offered = 1'b0;

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // The bank scheduler takes requests away for whole passes of unload, fill
  // or drain, so both single-cycle drops and long stalls are driven.
  initial begin : request_ready_driver
    request_ready = 1'b1;
    forever begin
      @(negedge clk);
      if (ready_mode == READY_ALWAYS) begin
        request_ready = 1'b1;
      end else if (ready_burst > 0) begin
        ready_burst--;
        request_ready = 1'b0;
      end else if (ready_mode == READY_BURSTS && chance(5)) begin
        ready_burst   = 4 + $urandom_range(40);
        request_ready = 1'b0;
      end else begin
        request_ready = chance(60);
      end
    end
  end

  initial begin : grid_in_driver
    grid_in_valid = 1'b0;
    grid_in_data  = '0;
    forever begin
      @(negedge clk);
      if (beat_offered && !taken_before && !rst) begin
        // Held until taken
      end else if (gap_percent < 100 && chance(100 - gap_percent)) begin
        grid_in_valid = 1'b1;
        grid_in_data  = {$urandom, $urandom} >> $urandom_range(16);
        beat_offered  = 1'b1;
      end else begin
        grid_in_valid = 1'b0;
        grid_in_data  = {$urandom, $urandom};
        beat_offered  = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic reset_unit(input int cycles);
    @(negedge clk);
    rst          = 1'b1;
    ports_closed = 1'b1;
    repeat (cycles) @(negedge clk);
    rst          = 1'b0;
    ports_closed = 1'b0;
  endtask

  // Load one grid, then check the peak and restart as the engine does after
  // the unload
  task automatic load_grid(input string name, input int mode, input int gaps);
    int start;
    int stalls;

    ready_mode  = mode;
    gap_percent = gaps;
    start       = completions;
    stalls      = held_cycles;
    open        = 1'b1;
    for (int cycle = 0; completions == start; cycle++) begin
      if (cycle == GRID_LIMIT) begin
        fail($sformatf("%s: %0d beats accepted and %0d written in %0d cycles", name, accepted, requested, GRID_LIMIT));
        break;
      end
      @(negedge clk);
    end
    open        = 1'b0;
    gap_percent = 100;
    ready_mode  = READY_ALWAYS;

    repeat (20) @(negedge clk);
    if (accepted != BEATS || requested != BEATS)
      fail($sformatf("%s: %0d beats accepted and %0d written, expected 1024", name, accepted, requested));
    if (peak !== expected_peak)
      fail($sformatf("%s: peak %04h, expected %04h", name, peak, expected_peak));
    if (grid_in_ready)
      fail($sformatf("%s: grid_in_ready high after the grid", name));
    $display("INFO %s: %0d cycles with a request waiting", name, held_cycles - stalls);

    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    @(negedge clk);
    if (peak !== 16'd0)
      fail($sformatf("%s: peak %04h after the restart", name, peak));
  endtask

  initial begin
    rst          = 1'b1;
    ports_closed = 1'b1;
    open         = 1'b0;
    restart      = 1'b0;
    gap_percent  = 100;
    repeat (4) @(negedge clk);
    rst          = 1'b0;
    ports_closed = 1'b0;

    load_grid("grid 0, ready always", READY_ALWAYS, 0);
    load_grid("grid 1, random ready", READY_RANDOM, 0);
    load_grid("grid 2, stalls and gaps", READY_BURSTS, 30);

    // Reset part way through a grid, then a whole grid
    open        = 1'b1;
    ready_mode  = READY_BURSTS;
    gap_percent = 10;
    while (accepted < 300)
      @(negedge clk);
    reset_unit(3);
    load_grid("grid 3, after a reset", READY_BURSTS, 0);

    // Coverage
    // Four beats in a row share one address, so only a wait at the fourth
    // would show an address taken from the next beat. Every one must wait.
    $display("INFO cycles with a request waiting, by beat of its row: %0d %0d %0d %0d", held_by_column[0],
             held_by_column[1], held_by_column[2], held_by_column[3]);
    foreach (held_by_column[column])
      if (held_by_column[column] < 100)
        fail($sformatf("only %0d cycles with a request for beat %0d of a row waiting", held_by_column[column], column));
    if (completions != GRIDS)
      fail($sformatf("%0d grids completed, expected %0d", completions, GRIDS));

    // Result
    if (errors == 0) begin
      $display("PASS pme_load_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL pme_load_tb: %0d errors, first: %s", errors, first_error);
    end
  end

  initial begin
    #1000000;
    $fatal(1, "FAIL pme_load_tb: timeout");
  end

endmodule
