// ============================================================================
// pme_tb.sv  SINGARAJA-PME self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module pme_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BEATS            = 1024;
  localparam int TABLE_WORDS      = 243;
  localparam int CASES            = 7;
  localparam int JOBS             = 64;
  localparam int PORT_CLOSE_EDGES = 3;

  localparam int RANDOM    = 0;
  localparam int FULLSCALE = 1;
  localparam int HEADROOM  = 2;
  localparam int IMPULSE   = 3;
  localparam int SPARSE    = 4;
  localparam int SMALL     = 5;
  localparam int ZERO      = 6;

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS    = 12'h004;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h00C;
  localparam logic [11:0] EXPONENT_ADDRESS   = 12'h010;
  localparam logic [11:0] CYCLES_ADDRESS     = 12'h014;
  localparam logic [11:0] TABLE_ADDRESS      = 12'h800;

  localparam logic [31:0] ID_VALUE      = 32'h504D_0102;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0004;
  localparam logic [31:0] ALL_BITS      = 32'hFFFF_FFFF;

  localparam logic [31:0] START        = 32'h0000_0001;
  localparam logic [31:0] AUTO_START   = 32'h0000_0002;
  localparam logic [31:0] TABLE_UPDATE = 32'h0000_0004;

  localparam logic [31:0] STATE_FIELD     = 32'h0000_0007;
  localparam logic [31:0] START_PENDING   = 32'h0000_0010;
  localparam logic [31:0] UPDATE_FLAG     = 32'h0000_0020;
  localparam logic [31:0] DONE            = 32'h0000_0100;
  localparam logic [31:0] CORE_RESET_SEEN = 32'h0000_0200;

  localparam logic [31:0] EMPTY   = 32'd0;
  localparam logic [31:0] LOADING = 32'd1;
  localparam logic [31:0] FULL    = 32'd2;
  localparam logic [31:0] COMPUTE = 32'd3;
  localparam logic [31:0] UNLOAD  = 32'd4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int ORDER_TOGETHER      = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST    = 2;
  localparam int ORDER_RANDOM        = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;

  localparam int PROBE_NONE  = 0;
  localparam int PROBE_READ  = 1;
  localparam int PROBE_WRITE = 2;

  localparam int     CORE_RESET_CYCLES = 8;
  localparam int     AXI_RESET_CYCLES  = 8;
  localparam int     AXI_TIMEOUT       = 400;
  localparam longint CONVOLUTION_LIMIT = 30000;

  // 4 x 128 X and Y periods of 36 cycles plus 128 Z periods of 68
  localparam longint SCHEDULE_CYCLES = 27136;

  // A port opens at most five cycles after its reset ends, and the transfer
  // waiting on it moves at the next edge
  localparam longint PORT_OPEN_EDGES = 6;

  // The specification gives no latency for done_irq, so four axi_clk cycles
  // are allowed for the crossing of DONE and the output register
  localparam int IRQ_LATENCY = 4;

  localparam logic [63:0] MISSING_WORD = 64'hDEAD_F11E_DEAD_F11E;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk               = 1'b0;
  logic        axi_clk           = 1'b0;
  logic        rst_n             = 1'b0;
  logic        s_axi_aresetn     = 1'b0;
  logic        grid_in_valid     = 1'b0;
  wire         grid_in_ready;
  logic [63:0] grid_in_data      = '0;
  wire         grid_out_valid;
  logic        grid_out_ready    = 1'b0;
  wire  [63:0] grid_out_data;
  wire  [5:0]  grid_out_exponent;
  logic        s_axi_awvalid     = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr      = '0;
  logic        s_axi_wvalid      = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata       = '0;
  logic [3:0]  s_axi_wstrb       = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready      = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid     = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr      = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready      = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         done_irq;
  logic        scan_en           = 1'b0;
  logic [7:0]  scan_in           = '0;
  wire  [7:0]  scan_out;

  singaraja_pme dut (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .s_axi_aresetn     (s_axi_aresetn),
    .grid_in_valid     (grid_in_valid),
    .grid_in_ready     (grid_in_ready),
    .grid_in_data      (grid_in_data),
    .grid_out_valid    (grid_out_valid),
    .grid_out_ready    (grid_out_ready),
    .grid_out_data     (grid_out_data),
    .grid_out_exponent (grid_out_exponent),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .done_irq          (done_irq),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Inputs change at the falling edge of clk and outputs are sampled a
  // quarter of the low phase before the rising edge, so nothing races the
  // edges. axi_clk toggles on every rising edge of clk, which keeps its
  // rising edges on every other rising edge of clk.

  real    period_ns  = 0.941;
  int     high_ps    = 470;
  int     low_ps     = 471;
  int     margin_ps  = 117;
  longint clk_cycle  = 0;
  longint axi_cycle  = 0;

  event clk_drive;
  event clk_sample;
  event axi_drive;
  event axi_sample;

  initial begin : clock_generator
    int period_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    margin_ps = low_ps / 4;

    forever begin
      clk     = 1'b1;
      axi_clk = !axi_clk;
      clk_cycle++;
      if (axi_clk)
        axi_cycle++;
      #(high_ps * 1ps);

      clk = 1'b0;
      ->clk_drive;
      if (axi_clk)
        ->axi_drive;
      #((low_ps - margin_ps) * 1ps);

      ->clk_sample;
      if (!axi_clk)
        ->axi_sample;
      #(margin_ps * 1ps);
    end
  end

  // ==========================================================================
  // Results and random numbers
  // ==========================================================================

  int          failures     = 0;
  bit          checks_on    = 1'b0;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (clk cycle %0d)", reason, clk_cycle);
    if (failures >= 40) begin
      $display("BENCH FAIL stopped after %0d failed checks", failures);
      $finish;
    end
  endfunction

  function automatic void fatal(input string reason);
    failures++;
    $display("BENCH FAIL %s (clk cycle %0d)", reason, clk_cycle);
    $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      2'b11:   return "DECERR";
      default: return "X";
    endcase
  endfunction

  // ==========================================================================
  // Reference vectors
  // ==========================================================================

  string case_name [CASES] = '{"random", "fullscale", "headroom", "impulse", "sparse", "small", "zero"};

  logic [63:0] case_in       [CASES][BEATS];
  logic [63:0] case_out      [CASES][BEATS];
  logic [63:0] case_table    [CASES][TABLE_WORDS];
  logic [5:0]  case_exponent [CASES];
  bit          case_loaded   [CASES] = '{default: 1'b0};

  logic [63:0] file_grid  [BEATS];
  logic [63:0] file_table [TABLE_WORDS];
  logic [7:0]  file_exponent [1];

  task automatic load_case(input int number);
    string folder;

    if (case_loaded[number])
      return;
    folder = {"tests/cases/", case_name[number], "/"};

    file_grid[BEATS - 1] = MISSING_WORD;
    $readmemh({folder, "grid_in.hex"}, file_grid);
    if (file_grid[BEATS - 1] === MISSING_WORD)
      fatal({folder, "grid_in.hex has fewer than 1024 beats"});
    for (int beat = 0; beat < BEATS; beat++)
      case_in[number][beat] = file_grid[beat];

    file_grid[BEATS - 1] = MISSING_WORD;
    $readmemh({folder, "grid_out.hex"}, file_grid);
    if (file_grid[BEATS - 1] === MISSING_WORD)
      fatal({folder, "grid_out.hex has fewer than 1024 beats"});
    for (int beat = 0; beat < BEATS; beat++)
      case_out[number][beat] = file_grid[beat];

    file_table[TABLE_WORDS - 1] = MISSING_WORD;
    $readmemh({folder, "table.hex"}, file_table);
    if (file_table[TABLE_WORDS - 1] === MISSING_WORD)
      fatal({folder, "table.hex has fewer than 243 words"});
    for (int word = 0; word < TABLE_WORDS; word++)
      case_table[number][word] = file_table[word];

    file_exponent[0] = 8'hFF;
    $readmemh({folder, "exponent.hex"}, file_exponent);
    if (file_exponent[0] > 8'h3F)
      fatal({folder, "exponent.hex holds no 6-bit exponent"});
    case_exponent[number] = file_exponent[0][5:0];

    case_loaded[number] = 1'b1;
  endtask

  function automatic bit same_table(input int first, input int second);
    for (int word = 0; word < TABLE_WORDS; word++)
      if (case_table[first][word] !== case_table[second][word])
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Grid-in driver
  // ==========================================================================

  int     in_queue_job   [$];
  int     in_queue_case  [$];
  int     in_queue_first [$];
  int     in_queue_last  [$];
  int     in_job         = -1;
  int     in_case        = 0;
  int     in_beat        = 0;
  int     in_last        = 0;
  bit     in_holding     = 1'b0;
  int     in_gap_percent = 0;
  int     in_next_job    = 0;

  longint in_first_edge [JOBS];
  longint in_last_edge  [JOBS];
  int     in_accepted   [JOBS];
  int     in_stalls     [JOBS];
  bit     in_done       [JOBS];

  function automatic int load_grid(input int number, input int first, input int last);
    int job;

    job = in_next_job;
    if (job >= JOBS)
      fatal("too many grid loads for the bench's records");
    in_next_job++;
    in_first_edge[job] = 0;
    in_last_edge[job]  = 0;
    in_accepted[job]   = 0;
    in_stalls[job]     = 0;
    in_done[job]       = 1'b0;
    in_queue_job.push_back(job);
    in_queue_case.push_back(number);
    in_queue_first.push_back(first);
    in_queue_last.push_back(last);
    return job;
  endfunction

  initial begin : grid_in_driver
    forever begin
      @(clk_drive);
      if (!in_holding) begin
        if (in_job < 0 && in_queue_job.size() > 0) begin
          in_job  = in_queue_job.pop_front();
          in_case = in_queue_case.pop_front();
          in_beat = in_queue_first.pop_front();
          in_last = in_queue_last.pop_front();
        end

        if (in_job >= 0 && random_below(100) >= in_gap_percent) begin
          grid_in_valid = 1'b1;
          grid_in_data  = case_in[in_case][in_beat];
          in_holding    = 1'b1;
        end else begin
          grid_in_valid = 1'b0;
          grid_in_data  = {random_word(), random_word()};
        end
      end

      @(clk_sample);
      if (in_holding && grid_in_ready) begin
        if (in_accepted[in_job] == 0)
          in_first_edge[in_job] = clk_cycle + 1;
        in_last_edge[in_job] = clk_cycle + 1;
        in_accepted[in_job]++;
        in_holding = 1'b0;
        if (in_beat == in_last) begin
          in_done[in_job] = 1'b1;
          in_job          = -1;
        end else begin
          in_beat++;
        end
      end else if (in_holding && in_accepted[in_job] > 0) begin
        in_stalls[in_job]++;
      end
    end
  end

  // ==========================================================================
  // Grid-out ready driver
  // ==========================================================================

  int out_ready_mode  = READY_ALWAYS;
  int out_ready_burst = 0;
  bit core_in_reset   = 1'b0;

  initial begin : grid_out_ready_driver
    forever begin
      @(clk_drive);

      // Ready is held high in a core reset so that any beat sent is caught
      if (core_in_reset) begin
        grid_out_ready = 1'b1;
      end else if (out_ready_mode == READY_HELD) begin
        grid_out_ready = 1'b0;
      end else if (out_ready_mode == READY_RANDOM) begin
        if (out_ready_burst > 0) begin
          out_ready_burst--;
          grid_out_ready = 1'b0;
        end else if (random_below(80) == 0) begin
          out_ready_burst = 3 + random_below(30);
          grid_out_ready  = 1'b0;
        end else begin
          grid_out_ready = random_below(4) != 0;
        end
      end else begin
        grid_out_ready = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Grid port monitor and scoreboard
  // ==========================================================================

  int          out_queue_grid [$];
  int          out_next_grid  = 0;
  int          out_beat       = 0;
  bit          out_pending    = 1'b0;
  logic [63:0] out_held_data  = '0;
  logic [5:0]  out_held_exponent = '0;
  bit          out_idle_reported = 1'b0;
  int          in_count       = 0;
  bit          in_closed      = 1'b0;
  bit          in_closed_reported = 1'b0;

  int     out_case        [JOBS];
  bit     out_seen        [JOBS];
  longint out_first_valid [JOBS];
  longint out_first_edge  [JOBS];
  longint out_last_edge   [JOBS];
  int     out_errors      [JOBS];
  bit     out_done        [JOBS];

  bit     done_model       = 1'b0;
  bit     irq_enable_model = 1'b0;
  int     irq_guard        = 0;
  longint irq_settle_until = 0;

  function automatic int expect_grid(input int number);
    int grid;

    grid = out_next_grid;
    if (grid >= JOBS)
      fatal("too many grids for the bench's records");
    out_next_grid++;
    out_case[grid]        = number;
    out_seen[grid]        = 1'b0;
    out_first_valid[grid] = 0;
    out_first_edge[grid]  = 0;
    out_last_edge[grid]   = 0;
    out_errors[grid]      = 0;
    out_done[grid]        = 1'b0;
    out_queue_grid.push_back(grid);
    return grid;
  endfunction

  // A core reset abandons every grid in flight
  function automatic void flush_grids();
    in_queue_job.delete();
    in_queue_case.delete();
    in_queue_first.delete();
    in_queue_last.delete();
    in_job        = -1;
    in_holding    = 1'b0;
    in_count      = 0;
    in_closed     = 1'b0;
    out_queue_grid.delete();
    out_beat      = 0;
    out_pending   = 1'b0;
  endfunction

  function automatic void check_grid_in();
    if (in_closed && grid_in_ready && !in_closed_reported) begin
      fail("grid_in_ready is high before the unload of the loaded grid has ended");
      in_closed_reported = 1'b1;
    end

    if (grid_in_valid && grid_in_ready) begin
      in_count++;
      if (in_count == BEATS) begin
        in_count           = 0;
        in_closed          = 1'b1;
        in_closed_reported = 1'b0;
      end
    end
  endfunction

  function automatic void check_grid_out();
    int grid;
    int number;

    // Hold rule
    if (out_pending) begin
      if (!grid_out_valid)
        fail("grid_out_valid fell before its beat was taken");
      else if (grid_out_data !== out_held_data || grid_out_exponent !== out_held_exponent)
        fail($sformatf("grid-out beat %0d changed while grid_out_ready was low", out_beat));
    end

    if (grid_out_valid && out_queue_grid.size() == 0 && !out_idle_reported) begin
      fail("grid_out_valid is high with no grid outstanding");
      out_idle_reported = 1'b1;
    end

    if (grid_out_valid && out_queue_grid.size() > 0) begin
      grid = out_queue_grid[0];
      if (!out_seen[grid]) begin
        out_seen[grid]        = 1'b1;
        out_first_valid[grid] = clk_cycle;
      end
    end

    // Beat comparison
    if (grid_out_valid && grid_out_ready && out_queue_grid.size() > 0) begin
      grid   = out_queue_grid[0];
      number = out_case[grid];
      if (out_beat == 0)
        out_first_edge[grid] = clk_cycle + 1;
      out_last_edge[grid] = clk_cycle + 1;

      if (grid_out_data !== case_out[number][out_beat] || grid_out_exponent !== case_exponent[number]) begin
        out_errors[grid]++;
        if (out_errors[grid] <= 4)
          fail($sformatf("grid %0d (%s) beat %0d: expected data %016h exponent %0d, got %016h exponent %0d",
                         grid, case_name[number], out_beat, case_out[number][out_beat],
                         case_exponent[number], grid_out_data, grid_out_exponent));
      end
      out_beat++;

      if (out_beat == BEATS) begin
        if (out_errors[grid] > 0)
          fail($sformatf("grid %0d (%s): %0d of 1024 beats differ from the model", grid, case_name[number], out_errors[grid]));
        $display("grid %0d (%s) unloaded at clk cycle %0d, %0d beats differ", grid, case_name[number],
                 clk_cycle + 1, out_errors[grid]);
        out_done[grid]   = 1'b1;
        out_beat         = 0;
        in_closed        = 1'b0;
        done_model       = 1'b1;
        irq_settle_until = axi_cycle + longint'(IRQ_LATENCY);
        void'(out_queue_grid.pop_front());
      end
    end

    out_pending       = grid_out_valid && !grid_out_ready;
    out_held_data     = grid_out_data;
    out_held_exponent = grid_out_exponent;
  endfunction

  // Edges seen since each reset pin fell
  // A port closes on the third edge after its pin falls, and a transfer on
  // one of those edges is discarded by the reset, so the checks start after.
  int core_low_edges = 0;
  int axi_low_edges  = 0;

  initial forever begin
    @(clk_sample);
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
  end

  initial forever begin
    @(axi_sample);
    axi_low_edges = s_axi_aresetn ? 0 : axi_low_edges + 1;
  end

  initial begin : grid_monitor
    forever begin
      @(clk_sample);
      if (!checks_on) begin
        out_pending = 1'b0;
      end else if (!rst_n && core_low_edges <= PORT_CLOSE_EDGES) begin
        out_pending = 1'b0;
      end else if (!rst_n) begin
        if (grid_in_valid && grid_in_ready)
          fail("a grid-in beat was accepted while rst_n was low");
        if (grid_out_valid && grid_out_ready)
          fail("a grid-out beat was sent while rst_n was low");
        out_pending = 1'b0;
      end else begin
        check_grid_in();
        check_grid_out();
      end
    end
  end

  // ==========================================================================
  // Control port master
  // ==========================================================================

  int  axi_epoch        = 0;
  int  write_order      = ORDER_RANDOM;
  bit  axi_backpressure = 1'b0;
  bit  response_hold    = 1'b0;

  bit     write_address_taken    = 1'b0;
  bit     write_data_taken       = 1'b0;
  bit     write_response_waiting = 1'b0;
  bit     read_data_waiting      = 1'b0;
  longint write_taken_edge       = 0;
  longint read_taken_edge        = 0;

  function automatic bit irq_register(input logic [11:0] address);
    return address == IRQ_ENABLE_ADDRESS || address == STATUS_ADDRESS;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    int epoch;
    int order;
    int delay;
    int gap;
    int waited;
    bit address_done;
    bit data_done;
    bit address_go;
    bit data_go;

    epoch        = axi_epoch;
    order        = (write_order == ORDER_RANDOM) ? random_below(3) : write_order;
    delay        = random_below(3);
    gap          = 0;
    waited       = 0;
    address_done = 1'b0;
    data_done    = 1'b0;
    response     = 2'b11;
    completed    = 1'b0;

    write_address_taken    = 1'b0;
    write_data_taken       = 1'b0;
    write_response_waiting = 1'b0;
    if (irq_register(address))
      irq_guard++;

    @(axi_drive);
    forever begin
      address_go    = order != ORDER_DATA_FIRST || (data_done && gap > delay);
      data_go       = order != ORDER_ADDRESS_FIRST || (address_done && gap > delay);
      s_axi_awvalid = !address_done && address_go;
      s_axi_awaddr  = s_axi_awvalid ? address : 12'(random_word());
      s_axi_wvalid  = !data_done && data_go;
      s_axi_wdata   = s_axi_wvalid ? data : random_word();
      s_axi_wstrb   = s_axi_wvalid ? strobe : 4'(random_word());
      s_axi_bready  = address_done && data_done && !response_hold && (!axi_backpressure || random_below(3) != 0);

      @(axi_sample);
      if (axi_epoch != epoch)
        break;
      if (s_axi_awvalid && s_axi_awready) begin
        address_done        = 1'b1;
        write_address_taken = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done        = 1'b1;
        write_data_taken = 1'b1;
      end
      if (address_done && data_done && write_taken_edge == 0)
        write_taken_edge = axi_cycle + 1;
      if (s_axi_bvalid)
        write_response_waiting = 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        response  = s_axi_bresp;
        completed = 1'b1;
        break;
      end
      if (address_done || data_done)
        gap++;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write of %08h to 0x%03h got no response in %0d axi_clk cycles", data, address, AXI_TIMEOUT));
        break;
      end
      @(axi_drive);
    end

    @(axi_drive);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;

    // Register model for done_irq
    if (completed && response === OKAY) begin
      if (address == IRQ_ENABLE_ADDRESS && strobe[0])
        irq_enable_model = data[0];
      if (address == STATUS_ADDRESS && strobe[1] && data[8])
        done_model = 1'b0;
    end
    if (irq_register(address)) begin
      irq_guard--;
      irq_settle_until = axi_cycle + longint'(IRQ_LATENCY);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    int epoch;
    int waited;
    bit address_done;

    epoch        = axi_epoch;
    waited       = 0;
    address_done = 1'b0;
    data         = 32'hxxxx_xxxx;
    response     = 2'b11;
    completed    = 1'b0;

    read_data_waiting = 1'b0;

    @(axi_drive);
    forever begin
      s_axi_arvalid = !address_done;
      s_axi_araddr  = s_axi_arvalid ? address : 12'(random_word());
      s_axi_rready  = address_done && !response_hold && (!axi_backpressure || random_below(3) != 0);

      @(axi_sample);
      if (axi_epoch != epoch)
        break;
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
        if (read_taken_edge == 0)
          read_taken_edge = axi_cycle + 1;
      end
      if (s_axi_rvalid)
        read_data_waiting = 1'b1;
      if (s_axi_rvalid && s_axi_rready) begin
        data      = s_axi_rdata;
        response  = s_axi_rresp;
        completed = 1'b1;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h got no response in %0d axi_clk cycles", address, AXI_TIMEOUT));
        break;
      end
      @(axi_drive);
    end

    @(axi_drive);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    bit         completed;

    axi_write(address, data, strobe, response, completed);
    if (completed && response !== expected)
      fail($sformatf("write of %08h (strobe %04b) to 0x%03h answered %s, expected %s",
                     data, strobe, address, response_name(response), response_name(expected)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         completed;

    axi_read(address, data, response, completed);
    if (completed && response !== OKAY)
      fail($sformatf("read of 0x%03h answered %s, expected OKAY", address, response_name(response)));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;

    axi_read(address, data, response, completed);
    if (!completed)
      return;
    if (response !== expected_response)
      fail($sformatf("read of 0x%03h answered %s, expected %s", address, response_name(response),
                     response_name(expected_response)));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h returned %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  task automatic check_okay(input logic [11:0] address, input logic [31:0] expected);
    check_register(address, expected, ALL_BITS, OKAY);
  endtask

  task automatic read_state(output logic [31:0] state);
    logic [31:0] status;

    read_register(STATUS_ADDRESS, status);
    state = status & STATE_FIELD;
  endtask

  task automatic wait_state(input logic [31:0] target, input longint limit);
    logic [31:0] state;
    longint      start;

    start = clk_cycle;
    forever begin
      read_state(state);
      if (state == target)
        return;
      if (clk_cycle - start > limit)
        fatal($sformatf("STATE stayed %0d, expected %0d within %0d clk cycles", state, target, limit));
      repeat (8) @(axi_drive);
    end
  endtask

  task automatic write_table(input int number, input logic [1:0] expected);
    load_case(number);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      write_register(TABLE_ADDRESS + 12'(8 * word), case_table[number][word][31:0], 4'hF, expected);
      write_register(TABLE_ADDRESS + 12'(8 * word + 4), case_table[number][word][63:32], 4'hF, expected);
    end
  endtask

  task automatic axi_idle(input int cycles);
    repeat (cycles) @(axi_drive);
  endtask

  // ==========================================================================
  // Control port monitor
  // ==========================================================================

  int          address_count = 0;
  int          data_count    = 0;
  int          write_count   = 0;
  int          read_count    = 0;
  int          answer_count  = 0;
  bit          b_pending     = 1'b0;
  bit          r_pending     = 1'b0;
  logic [1:0]  b_held        = '0;
  logic [1:0]  r_held        = '0;
  logic [31:0] r_held_data   = '0;
  bit          irq_reported  = 1'b0;

  initial begin : control_monitor
    forever begin
      @(axi_sample);
      if (!checks_on) begin
        b_pending = 1'b0;
        r_pending = 1'b0;
      end else if (!s_axi_aresetn && axi_low_edges > PORT_CLOSE_EDGES - 1) begin
        if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))
          fail("the control port took a request while s_axi_aresetn was low");
        if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready))
          fail("the control port sent a response while s_axi_aresetn was low");
        address_count = 0;
        data_count    = 0;
        write_count   = 0;
        read_count    = 0;
        answer_count  = 0;
        b_pending     = 1'b0;
        r_pending     = 1'b0;
      end else begin

        // Hold rule
        if (b_pending && (!s_axi_bvalid || s_axi_bresp !== b_held))
          fail("the write response changed or fell before it was taken");
        if (r_pending && (!s_axi_rvalid || s_axi_rresp !== r_held || s_axi_rdata !== r_held_data))
          fail("the read response changed or fell before it was taken");

        // One response per access
        if (s_axi_awvalid && s_axi_awready)
          address_count++;
        if (s_axi_wvalid && s_axi_wready)
          data_count++;
        if (s_axi_arvalid && s_axi_arready)
          read_count++;
        if (s_axi_bvalid && s_axi_bready) begin
          if (write_count >= address_count || write_count >= data_count)
            fail("a write response came with no write captured");
          write_count++;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (answer_count >= read_count)
            fail("a read response came with no read captured");
          answer_count++;
        end

        b_pending   = s_axi_bvalid && !s_axi_bready;
        b_held      = s_axi_bresp;
        r_pending   = s_axi_rvalid && !s_axi_rready;
        r_held      = s_axi_rresp;
        r_held_data = s_axi_rdata;
      end
    end
  end

  // done_irq follows DONE and DONE_IRQ_EN once every change has settled
  initial begin : irq_monitor
    forever begin
      @(axi_sample);
      if (checks_on && irq_guard == 0 && axi_cycle >= irq_settle_until && rst_n && s_axi_aresetn) begin
        if (done_irq !== (done_model && irq_enable_model)) begin
          if (!irq_reported)
            fail($sformatf("done_irq is %b, expected %b (DONE %b, DONE_IRQ_EN %b)", done_irq,
                           done_model && irq_enable_model, done_model, irq_enable_model));
          irq_reported = 1'b1;
        end else begin
          irq_reported = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int          probe_kind      = PROBE_NONE;
  bit          probe_early     = 1'b0;
  logic [11:0] probe_address   = '0;
  logic [31:0] probe_data      = '0;
  logic [31:0] probe_result    = '0;
  logic [1:0]  probe_response  = '0;
  bit          probe_completed = 1'b0;
  bit          probe_finished  = 1'b1;
  longint      probe_edges     = 0;

  longint core_release_cycle = 0;
  longint axi_release_cycle  = 0;
  int     reset_next_job     = -1;
  int     reset_next_grid    = -1;

  // The probe presents address and data together, so that its delay is the
  // port's own
  task automatic run_probe();
    int order;

    order = write_order;
    if (probe_kind == PROBE_WRITE) begin
      write_taken_edge = 0;
      write_order      = ORDER_TOGETHER;
      axi_write(probe_address, probe_data, 4'hF, probe_response, probe_completed);
      write_order = order;
      probe_edges = write_taken_edge - axi_release_cycle;
    end else begin
      read_taken_edge = 0;
      axi_read(probe_address, probe_result, probe_response, probe_completed);
      probe_edges = read_taken_edge - axi_release_cycle;
    end
    probe_finished = 1'b1;
  endtask

  // Resets are asserted at a falling edge of clk, in the first (phase 0) or
  // second (phase 1) clk cycle of an axi_clk cycle. A probe access goes out
  // either while the reset is held or in the first axi_clk cycle after it.
  task automatic apply_reset(input bit core, input bit port, input int core_cycles, input int port_cycles,
                             input int phase, input int next_case);
    int core_left;
    int port_left;
    bit probe_started;

    do
      @(clk_drive);
    while (axi_clk !== (phase == 0));

    reset_next_job  = -1;
    reset_next_grid = -1;
    if (core) begin
      rst_n          = 1'b0;
      core_in_reset  = 1'b1;
      grid_out_ready = 1'b1;
      repeat (PORT_CLOSE_EDGES + 1) @(clk_drive);
      flush_grids();
      done_model = 1'b0;
      if (next_case >= 0) begin
        reset_next_grid = expect_grid(next_case);
        reset_next_job  = load_grid(next_case, 0, BEATS - 1);
      end
    end
    if (port) begin
      s_axi_aresetn    = 1'b0;
      axi_epoch++;
      irq_enable_model = 1'b0;
    end
    irq_guard++;

    core_left     = core ? core_cycles : 0;
    port_left     = port ? 2 * port_cycles : 0;
    probe_started = 1'b0;
    probe_finished = probe_kind == PROBE_NONE;

    if (probe_kind != PROBE_NONE && probe_early) begin
      probe_started = 1'b1;
      fork
        begin
          repeat (2) @(axi_drive);
          run_probe();
        end
      join_none
    end

    while (core_left > 0 || port_left > 0) begin
      if (probe_kind != PROBE_NONE && !probe_started && core_left <= 1 && port_left <= 1) begin
        probe_started = 1'b1;
        fork
          run_probe();
        join_none
      end
      @(clk_drive);
      if (core_left > 0) begin
        core_left--;
        if (core_left == 0) begin
          rst_n              = 1'b1;
          core_in_reset      = 1'b0;
          core_release_cycle = clk_cycle;
        end
      end
      if (port_left > 0) begin
        port_left--;
        if (port_left == 0)
          s_axi_aresetn = 1'b1;
      end
      axi_release_cycle = axi_cycle;
    end

    irq_guard--;
    irq_settle_until = axi_cycle + longint'(IRQ_LATENCY);

    while (!probe_finished)
      @(clk_drive);
    probe_kind  = PROBE_NONE;
    probe_early = 1'b0;
  endtask

  task automatic core_reset(input int phase, input int next_case);
    apply_reset(1'b1, 1'b0, CORE_RESET_CYCLES, 0, phase, next_case);
  endtask

  task automatic axi_reset(input int phase);
    apply_reset(1'b0, 1'b1, 0, AXI_RESET_CYCLES, phase, -1);
  endtask

  task automatic set_probe(input int kind, input bit early, input logic [11:0] address, input logic [31:0] data);
    probe_kind    = kind;
    probe_early   = early;
    probe_address = address;
    probe_data    = data;
  endtask

  task automatic check_probe(input string label, input logic [1:0] expected_response, input logic [31:0] expected);
    if (!probe_completed) begin
      fail({label, ": the access presented across the reset got no response"});
      return;
    end
    if (probe_response !== expected_response)
      fail($sformatf("%s: access answered %s, expected %s", label, response_name(probe_response),
                     response_name(expected_response)));
    else if (probe_kind == PROBE_READ && probe_result !== expected)
      fail($sformatf("%s: read returned %08h, expected %08h", label, probe_result, expected));
    if (probe_edges > PORT_OPEN_EDGES)
      fail($sformatf("%s: the control port took the access %0d axi_clk edges after the reset", label, probe_edges));
    $display("%s: access taken %0d axi_clk edges after the reset", label, probe_edges);
  endtask

  task automatic check_reopen(input string label);
    longint edges;

    while (in_accepted[reset_next_job] == 0)
      @(clk_drive);
    edges = in_first_edge[reset_next_job] - core_release_cycle;
    if (edges > PORT_OPEN_EDGES)
      fail($sformatf("%s: beat 0 was accepted %0d clk edges after rst_n rose", label, edges));
    $display("%s: beat 0 accepted %0d clk edges after rst_n rose", label, edges);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_load(input int job, input longint limit);
    longint start;

    start = clk_cycle;
    while (!in_done[job]) begin
      if (clk_cycle - start > limit)
        fatal($sformatf("grid load %0d accepted %0d beats in %0d clk cycles", job, in_accepted[job], limit));
      @(clk_drive);
    end
  endtask

  task automatic wait_beats(input int job, input int beats);
    while (in_accepted[job] < beats)
      @(clk_drive);
  endtask

  task automatic wait_grid(input int grid, input longint limit);
    longint start;

    start = clk_cycle;
    while (!out_done[grid]) begin
      if (clk_cycle - start > limit)
        fatal($sformatf("grid %0d (%s) did not come out within %0d clk cycles", grid, case_name[out_case[grid]], limit));
      @(clk_drive);
    end
  endtask

  task automatic wait_out_beats(input int grid, input int beats);
    while (!out_done[grid] && (out_queue_grid.size() == 0 || out_queue_grid[0] != grid || out_beat < beats))
      @(clk_drive);
  endtask

  task automatic convolve(input int number, output int grid, output int job);
    load_case(number);
    grid = expect_grid(number);
    job  = load_grid(number, 0, BEATS - 1);
  endtask

  int loaded_table = -1;

  task automatic prepare_table(input int number);
    if (loaded_table < 0 || !same_table(loaded_table, number)) begin
      write_table(number, OKAY);
      loaded_table = number;
    end
  endtask

  task automatic clear_done();
    write_register(STATUS_ADDRESS, DONE, 4'hF, OKAY);
  endtask

  task automatic check_finished(input int grid);
    axi_idle(IRQ_LATENCY);
    if (done_irq !== irq_enable_model)
      fail($sformatf("done_irq is %b after the unload, DONE_IRQ_EN is %b", done_irq, irq_enable_model));
    check_register(STATUS_ADDRESS, DONE, DONE, OKAY);
    check_okay(EXPONENT_ADDRESS, 32'(case_exponent[out_case[grid]]));
    clear_done();
    check_register(STATUS_ADDRESS, 32'h0, DONE, OKAY);
  endtask

  // Assertions are held off for the first 16 clk edges, while both reset
  // pins are low. The reset runs start every register at random, and the
  // design's assertions would judge that state before the synchronous reset
  // has reached the logic, four edges of each clock after the pins fall.
  task automatic initial_reset();
    $assertoff;
    repeat (2 * AXI_RESET_CYCLES) @(clk_drive);
    $asserton;
    repeat (2 * AXI_RESET_CYCLES) @(clk_drive);
    @(axi_drive);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    axi_idle(8);
    checks_on        = 1'b1;
    irq_settle_until = axi_cycle + longint'(IRQ_LATENCY);
    write_register(STATUS_ADDRESS, CORE_RESET_SEEN, 4'hF, OKAY);
  endtask

  // ==========================================================================
  // Test workload
  // ==========================================================================

  task automatic run_workload();
    int     grid [2];
    int     job  [2];
    int     number [2];
    longint cycles;
    logic [31:0] counted;

    number[0] = RANDOM;
    number[1] = FULLSCALE;
    load_case(RANDOM);
    load_case(FULLSCALE);

    check_okay(ID_ADDRESS, ID_VALUE);
    prepare_table(RANDOM);
    if (!same_table(RANDOM, FULLSCALE))
      fatal("the workload needs one table for the random and fullscale cases");
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
    check_okay(CONTROL_ADDRESS, AUTO_START);

    // Two grids back to back
    for (int index = 0; index < 2; index++) begin
      grid[index] = expect_grid(number[index]);
      job[index]  = load_grid(number[index], 0, BEATS - 1);
    end

    for (int index = 0; index < 2; index++) begin
      wait_grid(grid[index], 3 * CONVOLUTION_LIMIT);

      // Load and unload rates
      if (in_last_edge[job[index]] - in_first_edge[job[index]] != longint'(BEATS) - 1 || in_stalls[job[index]] != 0)
        fail($sformatf("grid %0d loaded in %0d cycles with %0d stalls, expected 1024 cycles", index,
                       in_last_edge[job[index]] - in_first_edge[job[index]] + 1, in_stalls[job[index]]));
      if (out_last_edge[grid[index]] - out_first_edge[grid[index]] != longint'(BEATS) - 1)
        fail($sformatf("grid %0d unloaded in %0d cycles, expected 1024", index,
                       out_last_edge[grid[index]] - out_first_edge[grid[index]] + 1));

      // Throughput figure
      cycles = out_first_valid[grid[index]] - in_last_edge[job[index]];
      $display("grid %0d: %0d clk cycles from the last grid-in beat to the first grid_out_valid", index, cycles);
      if (index == 0)
        $display("FIGURE convolution_cycles %0d", cycles);
      if (cycles > CONVOLUTION_LIMIT)
        fail($sformatf("convolution took %0d clk cycles, limit %0d", cycles, CONVOLUTION_LIMIT));

      // CYCLES counts the passes alone
      read_register(CYCLES_ADDRESS, counted);
      $display("grid %0d: CYCLES reads %0d", index, counted);
      if (longint'(counted) < SCHEDULE_CYCLES || longint'(counted) > cycles)
        fail($sformatf("CYCLES reads %0d, expected %0d to %0d", counted, SCHEDULE_CYCLES, cycles));

      check_finished(grid[index]);
    end

    check_register(STATUS_ADDRESS, EMPTY, STATE_FIELD | START_PENDING | DONE, OKAY);
  endtask

  // ==========================================================================
  // Test backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int          grid [2];
    int          job;
    logic [31:0] value;
    bit          enable;

    load_case(HEADROOM);
    load_case(IMPULSE);
    axi_backpressure = 1'b1;
    write_order      = ORDER_RANDOM;

    prepare_table(HEADROOM);
    if (!same_table(HEADROOM, IMPULSE))
      fatal("the backpressure test needs one table for the headroom and impulse cases");
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);

    in_gap_percent = 30;
    out_ready_mode = READY_RANDOM;
    convolve(HEADROOM, grid[0], job);
    convolve(IMPULSE, grid[1], job);

    // Register traffic while the grids stream
    enable = 1'b1;
    while (!out_done[grid[1]]) begin
      case (random_below(4))
        0: check_okay(ID_ADDRESS, ID_VALUE);
        1: check_okay(CONTROL_ADDRESS, AUTO_START);
        2: read_register(STATUS_ADDRESS, value);
        default: begin
          enable = !enable;
          write_register(IRQ_ENABLE_ADDRESS, 32'(enable), 4'hF, OKAY);
        end
      endcase
      if (done_model && !out_done[grid[1]])
        clear_done();
      axi_idle(random_below(40));
      if (clk_cycle > 400000)
        fatal("the backpressure grids did not finish");
    end

    in_gap_percent = 0;
    out_ready_mode = READY_ALWAYS;
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    check_finished(grid[1]);
  endtask

  // ==========================================================================
  // Test axi
  // ==========================================================================

  task automatic table_half(input int word, input bit high, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [1:0] expected);
    write_register(TABLE_ADDRESS + 12'(8 * word + (high ? 4 : 0)), data, strobe, expected);
  endtask

  task automatic run_axi();
    int          grid;
    int          job;
    logic [11:0] unmapped [6];
    logic [11:0] window   [6];
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_completed;
    bit          read_completed;
    logic [63:0] word;

    load_case(RANDOM);

    // Reset values
    check_okay(ID_ADDRESS, ID_VALUE);
    check_okay(CONTROL_ADDRESS, CONTROL_RESET);
    check_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, EMPTY | UPDATE_FLAG, ~CORE_RESET_SEEN, OKAY);
    write_register(STATUS_ADDRESS, CORE_RESET_SEEN, 4'hF, OKAY);
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG);
    check_okay(EXPONENT_ADDRESS, 32'h0);
    check_okay(CYCLES_ADDRESS, 32'h0);

    // Read and write in every order of address and data
    for (int order = ORDER_TOGETHER; order <= ORDER_DATA_FIRST; order++) begin
      write_order = order;
      write_register(CONTROL_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY);
      check_okay(CONTROL_ADDRESS, AUTO_START | TABLE_UPDATE);
      write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
      check_okay(CONTROL_ADDRESS, AUTO_START);
      write_register(CONTROL_ADDRESS, TABLE_UPDATE, 4'hF, OKAY);
      check_okay(CONTROL_ADDRESS, TABLE_UPDATE);
      write_register(IRQ_ENABLE_ADDRESS, ALL_BITS, 4'hF, OKAY);
      check_okay(IRQ_ENABLE_ADDRESS, 32'h1);
      write_register(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY);
      check_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    end
    write_order = ORDER_RANDOM;

    // Byte strobes
    write_register(CONTROL_ADDRESS, 32'h0, 4'b1110, OKAY);
    check_okay(CONTROL_ADDRESS, TABLE_UPDATE);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'b0000, OKAY);
    check_okay(CONTROL_ADDRESS, TABLE_UPDATE);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'b0001, OKAY);
    check_okay(CONTROL_ADDRESS, AUTO_START);
    write_register(CONTROL_ADDRESS, TABLE_UPDATE, 4'b0001, OKAY);
    check_okay(CONTROL_ADDRESS, TABLE_UPDATE);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'b1110, OKAY);
    check_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'b0001, OKAY);
    check_okay(IRQ_ENABLE_ADDRESS, 32'h1);
    write_register(IRQ_ENABLE_ADDRESS, 32'h0, 4'b1110, OKAY);
    check_okay(IRQ_ENABLE_ADDRESS, 32'h1);
    write_register(IRQ_ENABLE_ADDRESS, 32'h0, 4'b0001, OKAY);
    check_okay(IRQ_ENABLE_ADDRESS, 32'h0);

    // Read-only registers
    write_register(ID_ADDRESS, 32'h0, 4'hF, SLVERR);
    check_okay(ID_ADDRESS, ID_VALUE);
    write_register(EXPONENT_ADDRESS, ALL_BITS, 4'hF, SLVERR);
    check_okay(EXPONENT_ADDRESS, 32'h0);
    write_register(CYCLES_ADDRESS, ALL_BITS, 4'hF, SLVERR);
    check_okay(CYCLES_ADDRESS, 32'h0);
    write_register(STATUS_ADDRESS, 32'h0000_00FF, 4'hF, OKAY);
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG);

    // Unmapped offsets and the table window
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h400, 12'h7FC};
    window   = '{12'h800, 12'h804, 12'hF90, 12'hF94, 12'hF98, 12'hFFC};
    foreach (unmapped[index]) begin
      check_register(unmapped[index], 32'h0, ALL_BITS, SLVERR);
      write_register(unmapped[index], ALL_BITS, 4'hF, SLVERR);
      check_register(window[index], 32'h0, ALL_BITS, SLVERR);
    end
    check_okay(CONTROL_ADDRESS, TABLE_UPDATE);
    check_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG);

    // CORE_RESET_SEEN and the strobe of its byte
    core_reset(0, -1);
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG | CORE_RESET_SEEN);
    write_register(STATUS_ADDRESS, CORE_RESET_SEEN, 4'b0001, OKAY);
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG | CORE_RESET_SEEN);
    write_register(STATUS_ADDRESS, CORE_RESET_SEEN, 4'b0010, OKAY);
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG);

    // Refused table writes leave the table and the staging register alone,
    // which the convolution below shows
    prepare_table(RANDOM);
    word = case_table[RANDOM][7];
    table_half(7, 1'b0, word[31:0], 4'hF, OKAY);
    write_register(CONTROL_ADDRESS, 32'h0, 4'hF, OKAY);
    table_half(7, 1'b0, ~word[31:0], 4'hF, SLVERR);
    table_half(9, 1'b1, 32'hFFFF_FFFF, 4'hF, SLVERR);
    table_half(20, 1'b0, 32'h5555_5555, 4'hF, SLVERR);
    table_half(242, 1'b1, 32'hAAAA_AAAA, 4'hF, SLVERR);
    write_register(CONTROL_ADDRESS, TABLE_UPDATE, 4'hF, OKAY);
    table_half(7, 1'b1, word[63:32], 4'hF, OKAY);
    table_half(7, 1'b0, word[31:0], 4'hF, OKAY);
    table_half(7, 1'b0, ~word[31:0], 4'b0111, SLVERR);
    table_half(243, 1'b0, ~word[31:0], 4'hF, SLVERR);
    table_half(243, 1'b1, ~word[63:32], 4'hF, SLVERR);
    table_half(255, 1'b0, ~word[31:0], 4'hF, SLVERR);
    table_half(7, 1'b1, word[63:32], 4'hF, OKAY);
    word = case_table[RANDOM][100];
    table_half(100, 1'b0, ~word[31:0], 4'hF, OKAY);
    table_half(100, 1'b1, ~word[63:32], 4'b1110, SLVERR);

    // START while loading stays pending
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    write_register(CONTROL_ADDRESS, 32'h0, 4'hF, OKAY);
    grid = expect_grid(RANDOM);
    job  = load_grid(RANDOM, 0, BEATS / 2 - 1);
    wait_load(job, 2 * BEATS);
    check_okay(STATUS_ADDRESS, LOADING);
    write_register(CONTROL_ADDRESS, START, 4'hF, OKAY);
    check_okay(CONTROL_ADDRESS, 32'h0);
    check_okay(STATUS_ADDRESS, LOADING | START_PENDING);
    job = load_grid(RANDOM, BEATS / 2, BEATS - 1);
    wait_load(job, 2 * BEATS);
    wait_state(COMPUTE, 200);
    check_okay(STATUS_ADDRESS, COMPUTE);

    // Requests while computing
    write_register(CONTROL_ADDRESS, START | AUTO_START, 4'hF, SLVERR);
    check_okay(CONTROL_ADDRESS, 32'h0);
    write_register(CONTROL_ADDRESS, TABLE_UPDATE, 4'hF, OKAY);
    check_okay(STATUS_ADDRESS, COMPUTE | UPDATE_FLAG);
    for (int word_number = 0; word_number < TABLE_WORDS; word_number += 121) begin
      table_half(word_number, 1'b0, ~case_table[RANDOM][word_number][31:0], 4'hF, SLVERR);
      table_half(word_number, 1'b1, ~case_table[RANDOM][word_number][63:32], 4'hF, SLVERR);
    end

    // Write and read captured together
    write_order = ORDER_TOGETHER;
    fork
      axi_write(CONTROL_ADDRESS, TABLE_UPDATE | AUTO_START, 4'hF, write_response, write_completed);
      axi_read(CONTROL_ADDRESS, value, read_response, read_completed);
    join
    if (!write_completed || !read_completed || write_response !== OKAY || read_response !== OKAY)
      fail("a write and a read to CONTROL captured together did not both answer OKAY");
    else if (value !== (TABLE_UPDATE | AUTO_START))
      fail($sformatf("a read captured with a write to CONTROL returned %08h, expected %08h", value,
                     TABLE_UPDATE | AUTO_START));
    write_order = ORDER_RANDOM;
    write_register(CONTROL_ADDRESS, TABLE_UPDATE, 4'hF, OKAY);

    // Requests while unloading
    out_ready_mode = READY_HELD;
    wait_state(UNLOAD, 2 * CONVOLUTION_LIMIT);
    write_register(CONTROL_ADDRESS, START | AUTO_START, 4'hF, SLVERR);
    check_okay(CONTROL_ADDRESS, TABLE_UPDATE);
    check_okay(STATUS_ADDRESS, UNLOAD | UPDATE_FLAG);
    out_ready_mode = READY_ALWAYS;
    wait_grid(grid, 4 * BEATS);

    // DONE, its strobe and done_irq masking
    axi_idle(IRQ_LATENCY);
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG | DONE);
    if (done_irq !== 1'b1)
      fail("done_irq is low with DONE and DONE_IRQ_EN set");
    write_register(IRQ_ENABLE_ADDRESS, 32'h0, 4'hF, OKAY);
    axi_idle(IRQ_LATENCY);
    if (done_irq !== 1'b0)
      fail("done_irq is high with DONE_IRQ_EN clear");
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    write_register(STATUS_ADDRESS, DONE, 4'b0001, OKAY);
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG | DONE);
    write_register(STATUS_ADDRESS, DONE, 4'b0010, OKAY);
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG);
    check_okay(EXPONENT_ADDRESS, 32'(case_exponent[RANDOM]));

    // START with TABLE_UPDATE set waits for the bit to clear
    grid = expect_grid(RANDOM);
    job  = load_grid(RANDOM, 0, BEATS - 1);
    wait_load(job, 2 * BEATS);
    check_okay(STATUS_ADDRESS, FULL | UPDATE_FLAG);
    write_register(CONTROL_ADDRESS, START | TABLE_UPDATE, 4'hF, OKAY);
    check_okay(STATUS_ADDRESS, FULL | UPDATE_FLAG | START_PENDING);
    axi_idle(200);
    check_okay(STATUS_ADDRESS, FULL | UPDATE_FLAG | START_PENDING);
    if (out_seen[grid])
      fail("the convolution began while TABLE_UPDATE was set");
    write_register(CONTROL_ADDRESS, 32'h0, 4'hF, OKAY);
    wait_state(COMPUTE, 200);
    check_okay(STATUS_ADDRESS, COMPUTE);
    wait_grid(grid, 2 * CONVOLUTION_LIMIT);
    check_finished(grid);
    check_okay(STATUS_ADDRESS, EMPTY);
  endtask

  // ==========================================================================
  // Test table
  // ==========================================================================

  task automatic run_table();
    int          grid [3];
    int          job  [3];
    int          number [3];

    number[0] = RANDOM;
    number[1] = HEADROOM;
    number[2] = SPARSE;
    foreach (number[index])
      load_case(number[index]);
    if (same_table(number[0], number[1]) || same_table(number[1], number[2]))
      fatal("the table test needs a different table for each grid");

    prepare_table(number[0]);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
    for (int index = 0; index < 2; index++) begin
      grid[index] = expect_grid(number[index]);
      job[index]  = load_grid(number[index], 0, BEATS - 1);
    end

    // New table while the second grid loads
    wait_beats(job[1], BEATS / 4);
    write_register(CONTROL_ADDRESS, AUTO_START | TABLE_UPDATE, 4'hF, OKAY);
    write_table(number[1], OKAY);
    loaded_table = number[1];
    if (!in_done[job[1]])
      fatal("the second grid did not load during the table update");
    check_okay(STATUS_ADDRESS, FULL | UPDATE_FLAG | DONE);
    if (out_seen[grid[1]])
      fail("the convolution began while TABLE_UPDATE was set");
    clear_done();
    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
    wait_state(COMPUTE, 200);

    // Table writes while computing are refused
    write_register(CONTROL_ADDRESS, AUTO_START | TABLE_UPDATE, 4'hF, OKAY);
    for (int word = 0; word < TABLE_WORDS; word += 60) begin
      table_half(word, 1'b0, ~case_table[number[1]][word][31:0], 4'hF, SLVERR);
      table_half(word, 1'b1, ~case_table[number[1]][word][63:32], 4'hF, SLVERR);
    end
    check_okay(STATUS_ADDRESS, COMPUTE | UPDATE_FLAG);

    // Third table while the second grid unloads
    grid[2] = expect_grid(number[2]);
    job[2]  = load_grid(number[2], 0, BEATS - 1);
    out_ready_mode = READY_HELD;
    wait_state(UNLOAD, 2 * CONVOLUTION_LIMIT);
    write_table(number[2], OKAY);
    loaded_table = number[2];
    out_ready_mode = READY_RANDOM;
    wait_grid(grid[1], 8 * BEATS);
    out_ready_mode = READY_ALWAYS;
    check_finished(grid[1]);

    wait_load(job[2], 4 * BEATS);
    axi_idle(50);
    check_okay(STATUS_ADDRESS, FULL | UPDATE_FLAG);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
    wait_grid(grid[2], 2 * CONVOLUTION_LIMIT);
    check_finished(grid[2]);

    // The start is taken once
    axi_idle(500);
    check_okay(STATUS_ADDRESS, EMPTY);
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  task automatic run_cases();
    int grid;
    int job;

    load_case(IMPULSE);
    load_case(SMALL);
    load_case(ZERO);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);

    // AUTO_START set while the impulse grid is full
    prepare_table(IMPULSE);
    write_register(CONTROL_ADDRESS, 32'h0, 4'hF, OKAY);
    grid = expect_grid(IMPULSE);
    job  = load_grid(IMPULSE, 0, BEATS - 1);
    wait_load(job, 2 * BEATS);
    axi_idle(50);
    check_okay(STATUS_ADDRESS, FULL);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
    wait_grid(grid, 2 * CONVOLUTION_LIMIT);
    check_finished(grid);

    // START while empty, then START with the clear of TABLE_UPDATE
    write_register(CONTROL_ADDRESS, START | TABLE_UPDATE, 4'hF, OKAY);
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG | START_PENDING);
    prepare_table(SMALL);
    grid = expect_grid(SMALL);
    job  = load_grid(SMALL, 0, BEATS - 1);
    wait_load(job, 2 * BEATS);
    axi_idle(50);
    check_okay(STATUS_ADDRESS, FULL | UPDATE_FLAG | START_PENDING);
    write_register(CONTROL_ADDRESS, START, 4'hF, OKAY);
    wait_grid(grid, 2 * CONVOLUTION_LIMIT);
    check_finished(grid);
    check_okay(STATUS_ADDRESS, EMPTY);

    // START and AUTO_START together on the zero grid
    prepare_table(ZERO);
    write_register(CONTROL_ADDRESS, START | AUTO_START, 4'hF, OKAY);
    check_okay(STATUS_ADDRESS, EMPTY | START_PENDING);
    grid = expect_grid(ZERO);
    job  = load_grid(ZERO, 0, BEATS - 1);
    wait_grid(grid, 2 * CONVOLUTION_LIMIT);
    check_finished(grid);
    check_okay(STATUS_ADDRESS, EMPTY);

    // A dropped start must not begin the next grid
    write_register(CONTROL_ADDRESS, 32'h0, 4'hF, OKAY);
    job = load_grid(SMALL, 0, BEATS - 1);
    wait_load(job, 2 * BEATS);
    axi_idle(200);
    check_okay(STATUS_ADDRESS, FULL);
  endtask

  // ==========================================================================
  // Test reset_core
  // ==========================================================================

  // Accesses started at every clk offset around a core reset, each answered
  // once, with a refused write changing nothing
  task automatic sweep_core_reset(input int seed);
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0]  response;
    bit          completed;
    int          refused;

    refused = 0;
    for (int offset = 0; offset < 24; offset++) begin
      previous = 32'(irq_enable_model);
      fork
        begin
          repeat (offset % 12) @(clk_drive);
          if (offset < 12) begin
            write_order = (offset + seed) % 3;
            axi_write(IRQ_ENABLE_ADDRESS, ~previous, 4'hF, response, completed);
          end else begin
            axi_read(STATUS_ADDRESS, value, response, completed);
          end
        end
        begin
          repeat (4) @(clk_drive);
          core_reset((offset + seed) % 2, -1);
        end
      join
      write_order = ORDER_RANDOM;

      if (!completed)
        fail($sformatf("an access %0d clk cycles around a core reset got no response", offset % 12 - 4));
      else if (response === SLVERR)
        refused++;
      else if (response !== OKAY)
        fail($sformatf("an access around a core reset answered %s", response_name(response)));
      if (completed && offset >= 12 && response === SLVERR && value !== 32'h0)
        fail($sformatf("a read refused in a core reset returned %08h, expected 0", value));
      if (completed && offset < 12)
        check_okay(IRQ_ENABLE_ADDRESS, response === OKAY ? ~previous & 32'h1 : previous);
    end
    $display("reset_core sweep: %0d of 24 accesses answered SLVERR", refused);
  endtask

  task automatic run_reset_core(input int seed);
    int          grid;
    int          job;
    int          phase;
    int          refused;
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    bit          reset_over;

    phase = seed % 2;
    load_case(RANDOM);
    load_case(SMALL);
    load_case(SPARSE);
    if (!same_table(RANDOM, SMALL) || !same_table(RANDOM, SPARSE))
      fatal("the core reset test needs one table for the random, small and sparse cases");
    prepare_table(RANDOM);
    sweep_core_reset(seed);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);

    // During a load, with a beat and a read presented across the reset
    grid = expect_grid(RANDOM);
    job  = load_grid(RANDOM, 0, BEATS - 1);
    wait_beats(job, 200 + random_below(600));
    set_probe(PROBE_READ, 1'b0, CONTROL_ADDRESS, 32'h0);
    core_reset(phase, SMALL);
    check_probe("reset_core in load", OKAY, CONTROL_RESET);
    check_reopen("reset_core in load");
    grid = reset_next_grid;
    wait_load(reset_next_job, 2 * BEATS);
    axi_idle(20);
    check_okay(STATUS_ADDRESS, FULL | UPDATE_FLAG | CORE_RESET_SEEN);
    check_okay(CONTROL_ADDRESS, CONTROL_RESET);
    check_okay(IRQ_ENABLE_ADDRESS, 32'h1);
    check_okay(EXPONENT_ADDRESS, 32'h0);
    check_okay(CYCLES_ADDRESS, 32'h0);
    write_register(STATUS_ADDRESS, CORE_RESET_SEEN, 4'hF, OKAY);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
    wait_grid(grid, 2 * CONVOLUTION_LIMIT);
    check_finished(grid);

    // During compute, with a write in flight and back-to-back reads
    grid = expect_grid(RANDOM);
    job  = load_grid(RANDOM, 0, BEATS - 1);
    wait_load(job, 2 * BEATS);
    wait_state(COMPUTE, 200);
    repeat (random_below(8000)) @(clk_drive);
    refused    = 0;
    reset_over = 1'b0;
    fork
      begin
        axi_write(IRQ_ENABLE_ADDRESS, 32'h0, 4'hF, response, completed);
        if (!completed)
          fail("a write in flight at a core reset got no response");
        else if (response !== OKAY && response !== SLVERR)
          fail($sformatf("a write in flight at a core reset answered %s", response_name(response)));
        while (!reset_over) begin
          axi_read(ID_ADDRESS, value, response, completed);
          if (completed && response === SLVERR && value === 32'h0)
            refused++;
          else if (completed && !(response === OKAY && value === ID_VALUE))
            fail($sformatf("a read of ID around a core reset returned %08h %s", value, response_name(response)));
        end
      end
      begin
        core_reset(1 - phase, -1);
        reset_over = 1'b1;
      end
    join
    check_okay(STATUS_ADDRESS, EMPTY | UPDATE_FLAG | CORE_RESET_SEEN);
    $display("reset_core in compute: %0d reads of ID answered SLVERR", refused);
    check_okay(IRQ_ENABLE_ADDRESS, 32'(irq_enable_model));
    check_okay(CONTROL_ADDRESS, CONTROL_RESET);
    check_okay(EXPONENT_ADDRESS, 32'h0);
    check_okay(CYCLES_ADDRESS, 32'h0);
    write_register(STATUS_ADDRESS, CORE_RESET_SEEN, 4'hF, OKAY);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
    convolve(SPARSE, grid, job);
    wait_grid(grid, 2 * CONVOLUTION_LIMIT);
    check_finished(grid);

    // During unload, with a beat and a CONTROL write presented after the reset
    out_ready_mode = READY_RANDOM;
    convolve(RANDOM, grid, job);
    wait_out_beats(grid, 100 + random_below(800));
    set_probe(PROBE_WRITE, 1'b0, CONTROL_ADDRESS, AUTO_START);
    core_reset(seed / 2 % 2, SMALL);
    out_ready_mode = READY_ALWAYS;
    check_probe("reset_core in unload", OKAY, 32'h0);
    check_reopen("reset_core in unload");
    grid = reset_next_grid;
    check_okay(CONTROL_ADDRESS, AUTO_START);
    wait_grid(grid, 2 * CONVOLUTION_LIMIT);
    check_finished(grid);
    check_register(STATUS_ADDRESS, EMPTY | CORE_RESET_SEEN, ALL_BITS, OKAY);
  endtask

  // ==========================================================================
  // Test reset_axi
  // ==========================================================================

  task automatic run_reset_axi(input int seed);
    int          grid;
    int          job;
    int          phase;
    logic [1:0]  response;
    bit          completed;
    logic [31:0] value;

    phase = seed % 2;
    load_case(SPARSE);
    prepare_table(SPARSE);

    // CORE_RESET_SEEN set beforehand, so that its clear shows
    core_reset(phase, -1);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
    check_okay(STATUS_ADDRESS, EMPTY | CORE_RESET_SEEN);

    // During a load, with a read presented as the reset falls and another
    // held across it
    convolve(SPARSE, grid, job);
    wait_beats(job, 300 + random_below(400));
    set_probe(PROBE_READ, 1'b1, IRQ_ENABLE_ADDRESS, 32'h0);
    fork
      begin
        axi_read(STATUS_ADDRESS, value, response, completed);
        if (completed)
          fail("a read presented as s_axi_aresetn fell was answered");
      end
      axi_reset(phase);
    join
    check_probe("reset_axi in load", OKAY, 32'h0);
    check_register(STATUS_ADDRESS, 32'h0, CORE_RESET_SEEN | UPDATE_FLAG | DONE, OKAY);
    check_okay(CONTROL_ADDRESS, AUTO_START);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);

    // During compute, with a write response pending
    wait_state(COMPUTE, 4 * BEATS);
    response_hold = 1'b1;
    fork
      begin
        axi_write(IRQ_ENABLE_ADDRESS, 32'h0, 4'hF, response, completed);
        response_hold = 1'b0;
        if (completed)
          fail("a write whose response was pending at an AXI reset was answered");
      end
      begin
        while (!write_response_waiting)
          @(axi_drive);
        set_probe(PROBE_READ, 1'b0, CONTROL_ADDRESS, 32'h0);
        axi_reset(1 - phase);
      end
    join
    response_hold = 1'b0;
    check_probe("reset_axi in compute", OKAY, AUTO_START);
    check_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, COMPUTE, STATE_FIELD | CORE_RESET_SEEN | DONE, OKAY);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);

    // During unload, with a read response pending
    out_ready_mode = READY_RANDOM;
    wait_out_beats(grid, 200 + random_below(600));
    response_hold = 1'b1;
    fork
      begin
        axi_read(STATUS_ADDRESS, value, response, completed);
        response_hold = 1'b0;
        if (completed)
          fail("a read whose response was pending at an AXI reset was answered");
      end
      begin
        while (!read_data_waiting)
          @(axi_drive);
        set_probe(PROBE_WRITE, 1'b0, IRQ_ENABLE_ADDRESS, 32'h1);
        axi_reset(phase);
      end
    join
    response_hold = 1'b0;
    check_probe("reset_axi in unload", OKAY, 32'h0);
    check_okay(IRQ_ENABLE_ADDRESS, 32'h1);
    wait_grid(grid, 4 * BEATS);
    out_ready_mode = READY_ALWAYS;

    // At done, DONE stays and done_irq waits for DONE_IRQ_EN
    axi_idle(IRQ_LATENCY);
    if (done_irq !== 1'b1)
      fail("done_irq is low with DONE and DONE_IRQ_EN set");
    set_probe(PROBE_READ, 1'b0, STATUS_ADDRESS, 32'h0);
    axi_reset(1 - phase);
    check_probe("reset_axi at done", OKAY, EMPTY | DONE);
    axi_idle(IRQ_LATENCY);
    if (done_irq !== 1'b0)
      fail("done_irq is high after an AXI reset");
    check_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    check_okay(EXPONENT_ADDRESS, 32'(case_exponent[SPARSE]));
    write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    axi_idle(IRQ_LATENCY);
    if (done_irq !== 1'b1)
      fail("done_irq stayed low after DONE_IRQ_EN was set again");
    clear_done();
    check_okay(STATUS_ADDRESS, EMPTY);
  endtask

  // ==========================================================================
  // Test reset_both
  // ==========================================================================

  localparam int FLIGHT_ADDRESS     = 0;
  localparam int FLIGHT_ADDRESS_IN  = 1;
  localparam int FLIGHT_DATA_IN     = 2;
  localparam int FLIGHT_RESPONSE    = 3;
  localparam int FLIGHT_READ        = 4;
  localparam int FLIGHT_READ_DATA   = 5;
  localparam int FLIGHTS            = 6;

  int physical_cases [5] = '{RANDOM, FULLSCALE, SPARSE, SMALL, ZERO};

  // Random traffic that leaves the engine in a random state
  task automatic random_start();
    int grid;
    int job;
    int number;

    number = physical_cases[random_below(5)];
    write_register(IRQ_ENABLE_ADDRESS, 32'(random_below(2)), 4'hF, OKAY);
    case (random_below(5))
      0: begin
        write_register(CONTROL_ADDRESS, 32'(random_below(8)), 4'hF, OKAY);
      end
      1: begin
        write_register(CONTROL_ADDRESS, 32'(random_below(8)), 4'hF, OKAY);
        job = load_grid(number, 0, random_below(BEATS - 1));
        if (random_below(2) == 0)
          wait_load(job, 2 * BEATS);
      end
      2: begin
        write_register(CONTROL_ADDRESS, TABLE_UPDATE | 32'(random_below(4)), 4'hF, OKAY);
        job = load_grid(number, 0, BEATS - 1);
        wait_load(job, 2 * BEATS);
      end
      3: begin
        write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
        grid = expect_grid(number);
        job  = load_grid(number, 0, BEATS - 1);
        wait_load(job, 2 * BEATS);
        repeat (random_below(4000)) @(clk_drive);
      end
      default: begin
        write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
        out_ready_mode = READY_RANDOM;
        grid = expect_grid(number);
        job  = load_grid(number, 0, BEATS - 1);
        wait_out_beats(grid, random_below(BEATS));
      end
    endcase
  endtask

  task automatic reset_in_flight(input int flight, input int phase, input int next_case);
    logic [1:0]  response;
    bit          completed;
    logic [31:0] value;

    response_hold = flight == FLIGHT_RESPONSE || flight == FLIGHT_READ_DATA;
    case (flight)
      FLIGHT_ADDRESS:    write_order = ORDER_TOGETHER;
      FLIGHT_ADDRESS_IN: write_order = ORDER_ADDRESS_FIRST;
      FLIGHT_DATA_IN:    write_order = ORDER_DATA_FIRST;
      default:           write_order = ORDER_RANDOM;
    endcase

    fork
      begin
        if (flight == FLIGHT_READ || flight == FLIGHT_READ_DATA)
          axi_read(STATUS_ADDRESS, value, response, completed);
        else
          axi_write(CONTROL_ADDRESS, AUTO_START, 4'hF, response, completed);
        response_hold = 1'b0;

        // An answer before the domain enters reset is allowed, later ones are not
        if (completed && !(!s_axi_aresetn && axi_low_edges <= PORT_CLOSE_EDGES + 1))
          fail($sformatf("an access in flight (point %0d) at an AXI reset was answered", flight));
      end
      begin
        case (flight)
          FLIGHT_ADDRESS_IN: while (!write_address_taken) @(clk_drive);
          FLIGHT_DATA_IN:    while (!write_data_taken) @(clk_drive);
          FLIGHT_RESPONSE:   while (!write_response_waiting) @(clk_drive);
          FLIGHT_READ_DATA:  while (!read_data_waiting) @(clk_drive);
          default:           ;
        endcase
        apply_reset(1'b1, 1'b1, CORE_RESET_CYCLES + random_below(3), AXI_RESET_CYCLES + random_below(2),
                    phase, next_case);
      end
    join

    response_hold = 1'b0;
    write_order   = ORDER_RANDOM;
  endtask

  task automatic run_reset_both(input int seed);
    int grid;
    int number;
    int phase;

    foreach (physical_cases[index])
      load_case(physical_cases[index]);
    prepare_table(RANDOM);

    for (int flight = 0; flight < FLIGHTS; flight++) begin
      phase  = (flight + seed) % 2;
      number = physical_cases[random_below(5)];
      random_start();

      if (flight % 2 == 0)
        set_probe(PROBE_READ, flight % 4 == 0, CONTROL_ADDRESS, 32'h0);
      else
        set_probe(PROBE_WRITE, flight % 4 == 1, IRQ_ENABLE_ADDRESS, 32'h1);
      reset_in_flight(flight, phase, number);
      out_ready_mode = READY_ALWAYS;
      grid = reset_next_grid;
      $display("reset_both point %0d phase %0d: next grid %s", flight, phase, case_name[number]);

      if (flight % 2 == 0) begin
        check_probe("reset_both", OKAY, CONTROL_RESET);
        check_okay(IRQ_ENABLE_ADDRESS, 32'h0);
      end else begin
        check_probe("reset_both", OKAY, 32'h0);
        check_okay(IRQ_ENABLE_ADDRESS, 32'h1);
      end
      check_reopen("reset_both");
      check_okay(CONTROL_ADDRESS, CONTROL_RESET);
      check_register(STATUS_ADDRESS, UPDATE_FLAG, START_PENDING | UPDATE_FLAG | DONE, OKAY);
      check_okay(EXPONENT_ADDRESS, 32'h0);
      check_okay(CYCLES_ADDRESS, 32'h0);

      write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
      write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
      wait_grid(grid, 2 * CONVOLUTION_LIMIT);
      check_finished(grid);
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name      = "workload";
  int     seed           = 1;
  longint watchdog_limit = 200000;

  initial begin : watchdog
    @(clk_drive);
    while (clk_cycle < watchdog_limit)
      @(clk_drive);
    fatal($sformatf("watchdog: test %s ran past %0d clk cycles", test_name, watchdog_limit));
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h2545_F491;

    case (test_name)
      "workload":     watchdog_limit = 100000;
      "backpressure": watchdog_limit = 200000;
      "axi":          watchdog_limit = 120000;
      "table":        watchdog_limit = 160000;
      "cases":        watchdog_limit = 150000;
      "reset_core":   watchdog_limit = 200000;
      "reset_axi":    watchdog_limit = 80000;
      "reset_both":   watchdog_limit = 400000;
      default:        fatal({"unknown test ", test_name});
    endcase
    $display("test %s seed %0d, clk period %0d ps", test_name, seed, high_ps + low_ps);

    initial_reset();
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "axi":          run_axi();
      "table":        run_table();
      "cases":        run_cases();
      "reset_core":   run_reset_core(seed);
      "reset_axi":    run_reset_axi(seed);
      "reset_both":   run_reset_both(seed);
      default:        ;
    endcase

    // Nothing more may come out
    repeat (200) @(clk_drive);
    if (out_queue_grid.size() != 0)
      fail($sformatf("%0d grids expected on grid-out never came", out_queue_grid.size()));
    $display("test %s ended at clk cycle %0d", test_name, clk_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
