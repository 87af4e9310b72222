// ============================================================================
// pme_axi_tb.sv  Unit testbench for the control port
// ============================================================================

`timescale 1ns / 1ps

module pme_axi_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Both clocks are set in one process so that their rising edges fall in
  // the same simulation step without a delta-cycle race. axi_clk falls with
  // clk, so stimulus driven on a falling axi_clk edge never meets a clk
  // rising edge.
  logic clk;
  logic axi_clk;

  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #2;
      clk     = 1'b1;
      axi_clk = 1'b1;
      #2;
      clk     = 1'b0;
      axi_clk = 1'b0;
      #2;
      clk     = 1'b1;
      #2;
      clk     = 1'b0;
    end
  end

  logic rst_n;
  logic s_axi_aresetn;

  logic core_rst;
  logic core_in_reset;
  logic axi_rst;
  logic axi_closed;

  pme_reset_sync core_reset (
    .clk          (clk),
    .rst_n_pin    (rst_n),
    .ports_closed (core_in_reset),
    .rst          (core_rst)
  );

  pme_reset_sync axi_reset (
    .clk          (axi_clk),
    .rst_n_pin    (s_axi_aresetn),
    .ports_closed (axi_closed),
    .rst          (axi_rst)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        done_irq;

  logic [2:0]  core_state;
  logic        core_start_pending;
  logic        core_auto_start;
  logic        core_table_update;
  logic        core_done;
  logic [5:0]  core_exponent;
  logic [15:0] core_cycles;

  logic        command_valid;
  logic [1:0]  command_kind;
  logic [7:0]  command_word;
  logic [31:0] command_data;

  pme_axi dut (
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .axi_closed         (axi_closed),
    .core_in_reset      (core_in_reset),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .done_irq           (done_irq),
    .core_state         (core_state),
    .core_start_pending (core_start_pending),
    .core_auto_start    (core_auto_start),
    .core_table_update  (core_table_update),
    .core_done          (core_done),
    .core_exponent      (core_exponent),
    .core_cycles        (core_cycles),
    .lane_count         (8'd2),
    .command_valid      (command_valid),
    .command_kind       (command_kind),
    .command_word       (command_word),
    .command_data       (command_data)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0]  OKAY     = 2'd0;
  localparam logic [1:0]  SLVERR   = 2'd2;

  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] CONTROL  = 12'h004;
  localparam logic [11:0] IRQ      = 12'h008;
  localparam logic [11:0] STATUS   = 12'h00C;
  localparam logic [11:0] EXPONENT = 12'h010;
  localparam logic [11:0] CYCLES   = 12'h014;
  localparam logic [11:0] TABLE    = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h504D_0102;

  localparam int TOGETHER = 0;
  localparam int AW_FIRST = 1;
  localparam int W_FIRST  = 2;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int          errors;
  logic [1:0]  expected_b[$];
  logic [33:0] expected_r[$];
  logic [41:0] expected_command[$];

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %t: %s", $time, message);
  endtask

  // ==========================================================================
  // Core model
  // ==========================================================================

  // The command pulse passes two registers before it is applied, so the
  // status changes at the third clk edge after command_valid rises. That is
  // the latest edge at which the control port still reads the new value.
  logic [2:0]  state_value;
  logic        done_set;
  logic        command_seen;
  logic        command_pulse;
  logic        command_apply;
  logic [1:0]  seen_kind;
  logic [7:0]  seen_word;
  logic [31:0] seen_data;
  logic [41:0] next_command;

  assign core_state    = state_value;
  assign core_exponent = 6'h2B;
  assign core_cycles   = 16'hBEEF;

  always @(posedge clk) begin
    if (core_rst) begin
      command_seen       <= 1'b0;
      command_pulse      <= 1'b0;
      command_apply      <= 1'b0;
      core_table_update  <= 1'b1;
      core_auto_start    <= 1'b0;
      core_start_pending <= 1'b0;
      core_done          <= 1'b0;
    end else begin
      command_seen  <= command_valid;
      command_pulse <= command_valid & ~command_seen;
      command_apply <= command_pulse;

      if (command_valid & ~command_seen) begin
        seen_kind <= command_kind;
        seen_word <= command_word;
        seen_data <= command_data;
        if (expected_command.size() == 0) begin
          fail($sformatf("unexpected command kind %0d word %0d data %h",
                         command_kind, command_word, command_data));
        end else begin
          next_command = expected_command.pop_front();
          if (command_kind < 2'd2) begin
            next_command[39:32] = command_word;
          end
          if (next_command != {command_kind, command_word, command_data}) begin
            fail($sformatf("command kind %0d word %0d data %h, expected %h",
                           command_kind, command_word, command_data, next_command));
          end
        end
      end

      if (command_valid & command_seen) begin
        if ({command_kind, command_word, command_data} != {seen_kind, seen_word, seen_data}) begin
          fail("command payload changed while command_valid was high");
        end
      end

      if (command_apply) begin
        case (seen_kind)
          2'd0: begin
            core_table_update <= seen_data[2];
            core_auto_start   <= seen_data[1];
            if (seen_data[0]) begin
              core_start_pending <= 1'b1;
            end
          end
          2'd1: begin
            core_done <= 1'b0;
          end
          default: begin
          end
        endcase
      end

      if (done_set) begin
        core_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Channel monitors
  // ==========================================================================

  logic [15:0] bready_pattern;
  logic [15:0] rready_pattern;

  // The patterns turn on the rising edge so that a pattern loaded on a
  // falling edge is never overwritten by the rotation.
  always @(posedge axi_clk) begin
    bready_pattern <= {bready_pattern[14:0], bready_pattern[15]};
    rready_pattern <= {rready_pattern[14:0], rready_pattern[15]};
  end

  assign s_axi_bready = bready_pattern[15];
  assign s_axi_rready = rready_pattern[15];

  logic        b_waiting;
  logic [1:0]  b_held;
  logic        r_waiting;
  logic [33:0] r_held;
  logic        command_before;
  logic        closed_before;
  logic [1:0]  next_b;
  logic [33:0] next_r;

  always @(posedge axi_clk) begin
    if (b_waiting && !(s_axi_bvalid && s_axi_bresp == b_held)) begin
      fail("B response changed or dropped before bready");
    end
    if (r_waiting && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_held)) begin
      fail("R response changed or dropped before rready");
    end
    b_waiting <= s_axi_bvalid & ~s_axi_bready & ~axi_rst;
    b_held    <= s_axi_bresp;
    r_waiting <= s_axi_rvalid & ~s_axi_rready & ~axi_rst;
    r_held    <= {s_axi_rresp, s_axi_rdata};

    if (s_axi_bvalid && s_axi_bready) begin
      if (expected_b.size() == 0) begin
        fail($sformatf("unexpected B response %0d", s_axi_bresp));
      end else begin
        next_b = expected_b.pop_front();
        if (s_axi_bresp != next_b) begin
          fail($sformatf("B response %0d, expected %0d", s_axi_bresp, next_b));
        end
      end
    end

    if (s_axi_rvalid && s_axi_rready) begin
      if (expected_r.size() == 0) begin
        fail($sformatf("unexpected R response %0d data %h", s_axi_rresp, s_axi_rdata));
      end else begin
        next_r = expected_r.pop_front();
        if ({s_axi_rresp, s_axi_rdata} != next_r) begin
          fail($sformatf("R response %0d data %h, expected %0d data %h",
                         s_axi_rresp, s_axi_rdata, next_r[33:32], next_r[31:0]));
        end
      end
    end

    if (command_valid && command_before) begin
      fail("command_valid high in two consecutive cycles");
    end
    command_before <= command_valid;

    if (closed_before && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("ready high while the port is closed");
    end
    closed_before <= axi_closed | core_in_reset;
  end

  // ==========================================================================
  // Reset synchronizer checks
  // ==========================================================================

  // Each history holds the pin as sampled at the last four rising edges,
  // newest in bit 0.
  logic       sync_checks;
  logic [3:0] axi_pin_history;
  logic [3:0] core_pin_history;

  always @(posedge axi_clk) begin
    if (sync_checks) begin
      if (axi_rst !== ~axi_pin_history[3]) begin
        fail("AXI reset pipeline end out of step with the pin");
      end
      if (axi_closed !== (~axi_pin_history[1] | ~axi_pin_history[3])) begin
        fail("AXI ports_closed out of step with the pin");
      end
    end
    axi_pin_history <= {axi_pin_history[2:0], s_axi_aresetn};
  end

  always @(posedge clk) begin
    if (sync_checks) begin
      if (core_rst !== ~core_pin_history[3]) begin
        fail("core reset pipeline end out of step with the pin");
      end
      if (core_in_reset !== (~core_pin_history[1] | ~core_pin_history[3])) begin
        fail("core ports_closed out of step with the pin");
      end
    end
    core_pin_history <= {core_pin_history[2:0], rst_n};
  end

  // ==========================================================================
  // Master tasks
  // ==========================================================================

  // Every task is entered and left at a falling edge of axi_clk.
  task automatic send_aw(input logic [11:0] address);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    while (!s_axi_awready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 12'hFFF;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe);
    s_axi_wvalid = 1'b1;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    while (!s_axi_wready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = 32'hDEAD_BEEF;
    s_axi_wstrb  = 4'h0;
  endtask

  task automatic send_ar(input logic [11:0] address);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    while (!s_axi_arready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'hFFF;
  endtask

  task automatic write_order(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input logic [1:0] response,
                             input int order);
    expected_b.push_back(response);
    fork
      begin
        if (order == W_FIRST) begin
          repeat (3) @(negedge axi_clk);
        end
        send_aw(address);
      end
      begin
        if (order == AW_FIRST) begin
          repeat (3) @(negedge axi_clk);
        end
        send_w(data, strobe);
      end
    join
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, input logic [1:0] response);
    write_order(address, data, strobe, response, TOGETHER);
  endtask

  task automatic read(input logic [11:0] address, input logic [1:0] response,
                      input logic [31:0] data);
    expected_r.push_back({response, data});
    send_ar(address);
  endtask

  task automatic expect_command(input logic [1:0] kind, input logic [7:0] word,
                                input logic [31:0] data);
    expected_command.push_back({kind, word, data});
  endtask

  task automatic settle();
    int cycles;
    cycles = 0;
    while ((expected_b.size() != 0 || expected_r.size() != 0 || expected_command.size() != 0)
           && cycles < 200) begin
      @(negedge axi_clk);
      cycles = cycles + 1;
    end
    if (cycles == 200) begin
      fail($sformatf("responses missing: B %0d, R %0d, commands %0d",
                     expected_b.size(), expected_r.size(), expected_command.size()));
      expected_b.delete();
      expected_r.delete();
      expected_command.delete();
    end
    repeat (4) @(negedge axi_clk);
  endtask

  // Accesses already accepted are performed before the state changes
  task automatic set_state(input logic [2:0] state);
    settle();
    state_value = state;
    @(negedge axi_clk);
  endtask

  task automatic wait_open(input string name);
    int cycles;
    cycles = 0;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready) && cycles < 20) begin
      @(negedge axi_clk);
      cycles = cycles + 1;
    end
    $display("INFO %s: port open %0d axi_clk cycles after reset release", name, cycles);
    if (cycles > 5) begin
      fail($sformatf("%s: port opened after %0d cycles, limit 5", name, cycles));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int spacing;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    errors         = 0;
    rst_n          = 1'b0;
    s_axi_aresetn  = 1'b0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = 12'hFFF;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = 32'hDEAD_BEEF;
    s_axi_wstrb    = 4'h0;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = 12'hFFF;
    bready_pattern = 16'hFFFF;
    rready_pattern = 16'hFFFF;
    state_value    = 3'd0;
    done_set       = 1'b0;
    b_waiting      = 1'b0;
    r_waiting      = 1'b0;
    command_before = 1'b0;
    closed_before  = 1'b1;
    sync_checks    = 1'b0;

    $display("INFO Power-on reset");
    repeat (10) @(negedge axi_clk);
    sync_checks   = 1'b1;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_open("power-on");

    $display("INFO Reset values");
    read(ID,       OKAY, ID_VALUE);
    read(CONTROL,  OKAY, 32'h0000_0004);
    read(IRQ,      OKAY, 32'h0000_0000);
    read(STATUS,   OKAY, 32'h0000_0020);
    read(EXPONENT, OKAY, 32'h0000_002B);
    read(CYCLES,   OKAY, 32'h0000_BEEF);
    settle();

    $display("INFO Address and data order");
    write_order(IRQ, 32'h1, 4'h1, OKAY, AW_FIRST);
    read(IRQ, OKAY, 32'h1);
    write_order(IRQ, 32'h0, 4'h1, OKAY, W_FIRST);
    read(IRQ, OKAY, 32'h0);
    write_order(IRQ, 32'h1, 4'h1, OKAY, TOGETHER);
    read(IRQ, OKAY, 32'h1);
    write(IRQ, 32'h0, 4'hE, OKAY);
    read(IRQ, OKAY, 32'h1);
    write(IRQ, 32'h0, 4'h1, OKAY);
    read(IRQ, OKAY, 32'h0);
    settle();

    $display("INFO Read and write captured together");
    expect_command(2'd0, 8'd0, 32'h0000_0002);
    fork
      write(CONTROL, 32'h0000_0002, 4'h1, OKAY);
      read(CONTROL, OKAY, 32'h0000_0002);
    join
    settle();
    expect_command(2'd0, 8'd0, 32'h0000_0004);
    fork
      write(CONTROL, 32'h0000_0004, 4'h1, OKAY);
      read(CONTROL, OKAY, 32'h0000_0004);
    join
    settle();

    $display("INFO Back-pressure with single-cycle drops");
    bready_pattern = 16'b1110_1101_1011_0111;
    rready_pattern = 16'b1011_1110_0111_1101;
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          write(IRQ, 32'(i % 2), 4'h1, OKAY);
        end
      end
      begin
        for (int i = 0; i < 24; i++) begin
          if (i % 3 == 0) begin
            read(ID, OKAY, ID_VALUE);
          end else if (i % 3 == 1) begin
            read(EXPONENT, OKAY, 32'h2B);
          end else begin
            read(12'h100, SLVERR, 32'h0);
          end
        end
      end
    join
    settle();
    read(IRQ, OKAY, 32'h1);
    settle();
    bready_pattern = 16'hFFFF;
    rready_pattern = 16'hFFFF;
    write(IRQ, 32'h0, 4'h1, OKAY);
    settle();

    $display("INFO CONTROL and START by state");
    set_state(3'd3);
    write(CONTROL, 32'h0000_0005, 4'h1, SLVERR);
    set_state(3'd4);
    write(CONTROL, 32'h0000_0007, 4'hF, SLVERR);
    read(CONTROL, OKAY, 32'h0000_0004);
    expect_command(2'd0, 8'd0, 32'h0000_0006);
    write(CONTROL, 32'h0000_0006, 4'h1, OKAY);
    write(CONTROL, 32'h0000_0001, 4'hE, OKAY);
    settle();
    read(STATUS, OKAY, 32'h0000_0024);
    set_state(3'd2);
    expect_command(2'd0, 8'd0, 32'h0000_0005);
    write(CONTROL, 32'h0000_0005, 4'h1, OKAY);
    settle();
    read(STATUS, OKAY, 32'h0000_0032);
    read(CONTROL, OKAY, 32'h0000_0004);
    settle();

    $display("INFO Read-only and unlisted offsets");
    write(ID,       32'h1, 4'hF, SLVERR);
    write(EXPONENT, 32'h1, 4'hF, SLVERR);
    write(CYCLES,   32'h1, 4'hF, SLVERR);
    write(12'h018,  32'h1, 4'hF, SLVERR);
    write(12'h7FC,  32'h1, 4'hF, SLVERR);
    read(12'h018, SLVERR, 32'h0);
    read(12'h7FC, SLVERR, 32'h0);
    settle();

    $display("INFO Table window");
    set_state(3'd0);
    expect_command(2'd2, 8'd0,   32'h1111_2222);
    expect_command(2'd3, 8'd0,   32'h3333_4444);
    expect_command(2'd2, 8'd242, 32'h5555_6666);
    expect_command(2'd3, 8'd242, 32'h7777_8888);
    write(TABLE + 12'h000, 32'h1111_2222, 4'hF, OKAY);
    write(TABLE + 12'h005, 32'h3333_4444, 4'hF, OKAY);
    write(TABLE + 12'h790, 32'h5555_6666, 4'hF, OKAY);
    write(TABLE + 12'h794, 32'h7777_8888, 4'hF, OKAY);
    write(TABLE + 12'h798, 32'h1, 4'hF, SLVERR);
    write(TABLE + 12'h79C, 32'h1, 4'hF, SLVERR);
    write(TABLE + 12'h7FC, 32'h1, 4'hF, SLVERR);
    write(TABLE + 12'h008, 32'h1, 4'h7, SLVERR);
    write(TABLE + 12'h00C, 32'h1, 4'hE, SLVERR);
    set_state(3'd4);
    expect_command(2'd3, 8'd1, 32'h9999_AAAA);
    write(TABLE + 12'h00C, 32'h9999_AAAA, 4'hF, OKAY);
    set_state(3'd3);
    write(TABLE + 12'h008, 32'h1, 4'hF, SLVERR);
    read(TABLE + 12'h000, SLVERR, 32'h0);
    read(TABLE + 12'h004, SLVERR, 32'h0);
    settle();
    set_state(3'd0);
    expect_command(2'd0, 8'd0, 32'h0000_0000);
    write(CONTROL, 32'h0000_0000, 4'h1, OKAY);
    settle();
    write(TABLE + 12'h000, 32'h1, 4'hF, SLVERR);
    write(TABLE + 12'h004, 32'h1, 4'hF, SLVERR);
    read(CONTROL, OKAY, 32'h0);
    settle();

    $display("INFO DONE, its clear and the interrupt");
    write(IRQ, 32'h1, 4'h1, OKAY);
    settle();
    done_set = 1'b1;
    @(negedge axi_clk);
    done_set = 1'b0;
    repeat (2) @(negedge axi_clk);
    if (!done_irq) fail("done_irq low with DONE and DONE_IRQ_EN set");
    read(STATUS, OKAY, 32'h0000_0110);
    write(STATUS, 32'h0000_0100, 4'h1, OKAY);
    write(STATUS, 32'h0000_0000, 4'h2, OKAY);
    settle();
    read(STATUS, OKAY, 32'h0000_0110);
    expect_command(2'd1, 8'd0, 32'h0000_0100);
    write(STATUS, 32'h0000_0100, 4'h2, OKAY);
    settle();
    read(STATUS, OKAY, 32'h0000_0010);
    if (done_irq) fail("done_irq high after DONE was cleared");
    write(IRQ, 32'h0, 4'h1, OKAY);
    done_set = 1'b1;
    @(negedge axi_clk);
    done_set = 1'b0;
    repeat (3) @(negedge axi_clk);
    if (done_irq) fail("done_irq high with DONE_IRQ_EN clear");
    write(IRQ, 32'h1, 4'h1, OKAY);
    settle();
    if (!done_irq) fail("done_irq low after DONE_IRQ_EN was set");

    $display("INFO Core reset during accesses");
    bready_pattern = 16'h0000;
    rready_pattern = 16'h0000;
    read(ID, OKAY, ID_VALUE);
    read(CONTROL, SLVERR, 32'h0);
    write(IRQ, 32'h1, 4'h1, OKAY);
    write(CONTROL, 32'h0000_0002, 4'h1, SLVERR);
    rst_n = 1'b0;
    state_value = 3'd0;
    while (!core_in_reset) @(negedge axi_clk);
    repeat (2) @(negedge axi_clk);
    if (done_irq) fail("done_irq high in core reset");
    bready_pattern = 16'hFFFF;
    rready_pattern = 16'hFFFF;
    settle();
    fork
      read(STATUS, OKAY, 32'h0000_0220);
      begin
        repeat (6) @(negedge axi_clk);
        if (expected_r.size() == 0) fail("read accepted while the core is in reset");
        rst_n = 1'b1;
      end
    join
    settle();
    write(STATUS, 32'h0000_0200, 4'h1, OKAY);
    read(STATUS, OKAY, 32'h0000_0220);
    write(STATUS, 32'h0000_0200, 4'h2, OKAY);
    read(STATUS, OKAY, 32'h0000_0020);
    read(IRQ, OKAY, 32'h1);
    read(CONTROL, OKAY, 32'h4);
    settle();

    $display("INFO AXI reset in mid-transfer");
    rready_pattern = 16'h0000;
    read(ID, OKAY, ID_VALUE);
    read(CYCLES, OKAY, 32'hBEEF);
    send_aw(CONTROL);
    expected_r.delete();
    s_axi_aresetn = 1'b0;
    repeat (8) @(negedge axi_clk);
    if (s_axi_rvalid || s_axi_bvalid) fail("response left after the AXI reset");
    if (!core_in_reset && core_table_update != 1'b1) fail("core state changed by the AXI reset");
    rready_pattern = 16'hFFFF;
    s_axi_aresetn  = 1'b1;
    @(negedge axi_clk);
    wait_open("AXI reset");
    write(IRQ, 32'h0, 4'h1, OKAY);
    settle();
    read(STATUS, OKAY, 32'h0000_0020);
    read(IRQ, OKAY, 32'h0);
    read(CONTROL, OKAY, 32'h4);
    settle();

    $display("INFO Command spacing");
    set_state(3'd1);
    for (int w = 0; w < 8; w++) begin
      expect_command(2'd2, 8'(w), 32'(w * 3));
      expect_command(2'd3, 8'(w), 32'(w * 5));
    end
    fork
      for (int w = 0; w < 8; w++) begin
        write(TABLE + 12'(8 * w),     32'(w * 3), 4'hF, OKAY);
        write(TABLE + 12'(8 * w + 4), 32'(w * 5), 4'hF, OKAY);
      end
      begin
        spacing = 0;
        repeat (60) begin
          @(negedge axi_clk);
          if (command_valid) begin
            spacing = spacing + 1;
          end
        end
      end
    join
    settle();
    $display("INFO command spacing: %0d commands in 60 cycles", spacing);
    if (spacing < 16) fail("commands missing in the spacing run");

    // Result
    if (errors == 0) begin
      $display("PASS pme_axi_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL pme_axi_tb: %0d errors", errors);
    end
  end

  initial begin
    #200000;
    $fatal(1, "FAIL pme_axi_tb: timeout");
  end

endmodule
