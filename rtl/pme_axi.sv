// ============================================================================
// pme_axi.sv  AXI4-Lite control port and registers
// ============================================================================

module pme_axi (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        axi_closed,
  input  logic        core_in_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        done_irq,

  input  logic [2:0]  core_state,
  input  logic        core_start_pending,
  input  logic        core_auto_start,
  input  logic        core_table_update,
  input  logic        core_done,
  input  logic [5:0]  core_exponent,
  input  logic [15:0] core_cycles,
  input  logic [7:0]  lane_count,

  output logic        command_valid,
  output logic [1:0]  command_kind,
  output logic [7:0]  command_word,
  output logic [31:0] command_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0]  RESP_OKAY      = 2'd0;
  localparam logic [1:0]  RESP_SLVERR    = 2'd2;

  localparam logic [9:0]  WORD_ID        = 10'h000;
  localparam logic [9:0]  WORD_CONTROL   = 10'h001;
  localparam logic [9:0]  WORD_IRQ       = 10'h002;
  localparam logic [9:0]  WORD_STATUS    = 10'h003;
  localparam logic [9:0]  WORD_EXPONENT  = 10'h004;
  localparam logic [9:0]  WORD_CYCLES    = 10'h005;

  localparam logic [1:0]  KIND_CONTROL   = 2'd0;
  localparam logic [1:0]  KIND_DONE      = 2'd1;
  localparam logic [1:0]  KIND_TABLE_LO  = 2'd2;
  localparam logic [1:0]  KIND_TABLE_HI  = 2'd3;

  localparam logic [2:0]  STATE_COMPUTE  = 3'd3;
  localparam logic [2:0]  STATE_UNLOAD   = 3'd4;

  localparam logic [7:0]  TABLE_LAST     = 8'd242;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;

  logic        aw_full;
  logic        w_full;
  logic        ar_full;

  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [9:0]  ar_word;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;

  logic        write_go;
  logic        read_go;

  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  logic        port_open;

  assign aw_take = s_axi_awvalid & awready_q;
  assign w_take  = s_axi_wvalid  & wready_q;
  assign ar_take = s_axi_arvalid & arready_q;

  assign aw_full_next = (aw_full & ~write_go) | aw_take;
  assign w_full_next  = (w_full  & ~write_go) | w_take;
  assign ar_full_next = (ar_full & ~read_go)  | ar_take;

  assign port_open = ~axi_closed & ~core_in_reset;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_full   <= 1'b0;
      w_full    <= 1'b0;
      ar_full   <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_full   <= aw_full_next;
      w_full    <= w_full_next;
      ar_full   <= ar_full_next;
      awready_q <= port_open & ~aw_full_next;
      wready_q  <= port_open & ~w_full_next;
      arready_q <= port_open & ~ar_full_next;
    end
  end

  // Address bits 1:0 are ignored
  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // ==========================================================================
  // Access scheduling
  // ==========================================================================

  logic bvalid_q;
  logic rvalid_q;
  logic command_valid_q;

  // No access is performed while command_valid is high. The next access then
  // samples the core status four clk edges after command_valid rises, so the
  // core must show the effect of a command within three clk edges. A write
  // also waits for a free B register, which keeps commands apart.
  assign write_go = aw_full & w_full & ~bvalid_q & ~command_valid_q & ~axi_closed;
  assign read_go  = ar_full & ~(aw_full & w_full) & ~rvalid_q & ~command_valid_q & ~axi_closed;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic        write_table;
  logic        write_table_hi;
  logic [7:0]  write_table_word;
  logic        write_table_ok;
  logic        start_blocked;

  logic        write_ok;
  logic        write_command;
  logic [1:0]  write_kind;
  logic        write_irq;
  logic        write_seen_clear;

  assign write_table      = aw_word[9];
  assign write_table_hi   = aw_word[0];
  assign write_table_word = aw_word[8:1];

  assign write_table_ok = (w_strb == 4'hF)
                        & (write_table_word <= TABLE_LAST)
                        & core_table_update
                        & (core_state != STATE_COMPUTE);

  assign start_blocked = w_data[0] & ((core_state == STATE_COMPUTE) | (core_state == STATE_UNLOAD));

  always_comb begin
    write_ok         = 1'b0;
    write_command    = 1'b0;
    write_kind       = KIND_CONTROL;
    write_irq        = 1'b0;
    write_seen_clear = 1'b0;

    if (core_in_reset) begin
      write_ok = 1'b0;
    end else if (write_table) begin
      write_ok      = write_table_ok;
      write_command = write_table_ok;
      write_kind    = write_table_hi ? KIND_TABLE_HI : KIND_TABLE_LO;
    end else begin
      case (aw_word)
        WORD_CONTROL: begin
          write_ok      = ~(w_strb[0] & start_blocked);
          write_command = w_strb[0] & ~start_blocked;
          write_kind    = KIND_CONTROL;
        end
        WORD_IRQ: begin
          write_ok  = 1'b1;
          write_irq = w_strb[0];
        end
        WORD_STATUS: begin
          write_ok         = 1'b1;
          write_command    = w_strb[1] & w_data[8];
          write_kind       = KIND_DONE;
          write_seen_clear = w_strb[1] & w_data[9];
        end
        default: begin
          write_ok = 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read decode
  // ==========================================================================

  logic        irq_enable;
  logic        core_reset_seen;

  logic        read_ok;
  logic [31:0] read_value;

  always_comb begin
    read_ok    = 1'b1;
    read_value = 32'd0;

    if (core_in_reset) begin
      read_ok = 1'b0;
    end else begin
      case (ar_word)
        WORD_ID:       read_value = {16'h504D, 8'h01, lane_count};
        WORD_CONTROL:  read_value = {29'd0, core_table_update, core_auto_start, 1'b0};
        WORD_IRQ:      read_value = {31'd0, irq_enable};
        WORD_STATUS:   read_value = {22'd0, core_reset_seen, core_done, 2'd0,
                                     core_table_update, core_start_pending, 1'b0, core_state};
        WORD_EXPONENT: read_value = {26'd0, core_exponent};
        WORD_CYCLES:   read_value = {16'd0, core_cycles};
        default:       read_ok    = 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else if (write_go) begin
      bvalid_q <= 1'b1;
      bresp_q  <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      rvalid_q <= 1'b0;
      rresp_q  <= RESP_OKAY;
      rdata_q  <= 32'd0;
    end else if (read_go) begin
      rvalid_q <= 1'b1;
      rresp_q  <= read_ok ? RESP_OKAY : RESP_SLVERR;
      rdata_q  <= read_value;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Commands to the core
  // ==========================================================================

  logic        command_issue;
  logic [1:0]  command_kind_q;
  logic [7:0]  command_word_q;
  logic [31:0] command_data_q;

  assign command_issue = write_go & write_command;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= command_issue;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (command_issue) begin
      command_kind_q <= write_kind;
      command_word_q <= write_table_word;
      command_data_q <= w_data;
    end
  end

  // ==========================================================================
  // AXI-domain registers
  // ==========================================================================

  logic done_irq_q;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_enable <= 1'b0;
    end else if (write_go & write_irq) begin
      irq_enable <= w_data[0];
    end
  end

  // Core reset takes priority over a clear in the same cycle
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      core_reset_seen <= 1'b0;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (write_go & write_seen_clear) begin
      core_reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      done_irq_q <= 1'b0;
    end else begin
      done_irq_q <= core_done & irq_enable;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;
  assign done_irq      = done_irq_q;

  assign command_valid = command_valid_q;
  assign command_kind  = command_kind_q;
  assign command_word  = command_word_q;
  assign command_data  = command_data_q;

endmodule
