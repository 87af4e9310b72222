// ============================================================================
// singaraja_pme.sv  SINGARAJA-PME particle-mesh Ewald convolution engine
// ============================================================================

module singaraja_pme #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        s_axi_aresetn,

  input  logic        grid_in_valid,
  output logic        grid_in_ready,
  input  logic [63:0] grid_in_data,

  output logic        grid_out_valid,
  input  logic        grid_out_ready,
  output logic [63:0] grid_out_data,
  output logic [5:0]  grid_out_exponent,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        done_irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Every unit below is laid out for two lanes.
  if (LANES != 2) begin : gen_lanes_check
    $error("singaraja_pme: LANES = %0d is not supported, only LANES = 2", LANES);
  end

  // Scan chains are stitched by the flow, so the RTL leaves them open
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out    = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic ports_closed;
  logic rst;
  logic axi_closed;
  logic axi_rst;

  pme_reset_sync u_core_reset (
    .clk          (clk),
    .rst_n_pin    (rst_n),
    .ports_closed (ports_closed),
    .rst          (rst)
  );

  pme_reset_sync u_axi_reset (
    .clk          (axi_clk),
    .rst_n_pin    (s_axi_aresetn),
    .ports_closed (axi_closed),
    .rst          (axi_rst)
  );

  // ==========================================================================
  // Control port and engine state
  // ==========================================================================

  logic [2:0]        state;
  logic              start_pending;
  logic              auto_start;
  logic              table_update;
  logic              done;
  logic [5:0]        exponent;
  logic [15:0]       cycles;

  logic              command_valid;
  logic [1:0]        command_kind;
  logic [7:0]        command_word;
  logic [31:0]       command_data;
  logic              command_pulse;

  logic              load_seen;
  logic              load_complete;
  logic              load_open;
  logic              load_restart;
  logic [15:0]       load_peak;
  logic              convolution_start;
  logic              compute_done;
  logic signed [5:0] compute_exponent;
  logic [15:0]       compute_cycles;
  logic              unload_finished;

  pme_axi u_axi (
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .axi_closed         (axi_closed),
    .core_in_reset      (ports_closed),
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
    .core_state         (state),
    .core_start_pending (start_pending),
    .core_auto_start    (auto_start),
    .core_table_update  (table_update),
    .core_done          (done),
    .core_exponent      (exponent),
    .core_cycles        (cycles),
    .lane_count         (8'(LANES)),
    .command_valid      (command_valid),
    .command_kind       (command_kind),
    .command_word       (command_word),
    .command_data       (command_data)
  );

  pme_control u_control (
    .clk               (clk),
    .rst               (rst),
    .command_valid     (command_valid),
    .command_kind      (command_kind),
    .command_bits      (command_data[2:0]),
    .command_pulse     (command_pulse),
    .load_seen         (load_seen),
    .load_complete     (load_complete),
    .compute_done      (compute_done),
    .compute_exponent  (compute_exponent),
    .compute_cycles    (compute_cycles),
    .unload_finished   (unload_finished),
    .convolution_start (convolution_start),
    .load_open         (load_open),
    .load_restart      (load_restart),
    .state             (state),
    .start_pending     (start_pending),
    .auto_start        (auto_start),
    .table_update      (table_update),
    .done              (done),
    .exponent          (exponent),
    .cycles            (cycles)
  );

  // ==========================================================================
  // Grid ports
  // ==========================================================================

  logic        load_valid;
  logic        load_ready;
  logic [7:0]  load_address;
  logic [1:0]  load_west_bank;
  logic [1:0]  load_east_bank;
  logic [63:0] load_west_data;
  logic [63:0] load_east_data;

  logic        unload_valid;
  logic [7:0]  unload_address;
  logic [1:0]  unload_west_bank;
  logic [1:0]  unload_east_bank;

  logic [63:0] west_data;
  logic [63:0] east_data;

  pme_load u_load (
    .clk               (clk),
    .rst               (rst),
    .ports_closed      (ports_closed),
    .open              (load_open),
    .restart           (load_restart),
    .grid_in_valid     (grid_in_valid),
    .grid_in_ready     (grid_in_ready),
    .grid_in_data      (grid_in_data),
    .beat_seen         (load_seen),
    .complete          (load_complete),
    .peak              (load_peak),
    .request_valid     (load_valid),
    .request_ready     (load_ready),
    .request_address   (load_address),
    .request_west_bank (load_west_bank),
    .request_east_bank (load_east_bank),
    .request_west_data (load_west_data),
    .request_east_data (load_east_data)
  );

  pme_unload u_unload (
    .clk               (clk),
    .rst               (rst),
    .ports_closed      (ports_closed),
    .start             (compute_done),
    .exponent          (compute_exponent),
    .request_valid     (unload_valid),
    .request_address   (unload_address),
    .request_west_bank (unload_west_bank),
    .request_east_bank (unload_east_bank),
    .west_data         (west_data),
    .east_data         (east_data),
    .grid_out_valid    (grid_out_valid),
    .grid_out_ready    (grid_out_ready),
    .grid_out_data     (grid_out_data),
    .grid_out_exponent (grid_out_exponent),
    .finished          (unload_finished)
  );

  // ==========================================================================
  // Grid banks
  // ==========================================================================

  logic              fill_request_valid;
  logic [2:0]        fill_request_bank;
  logic [7:0]        fill_request_address;
  logic              drain_request_valid;
  logic [2:0]        drain_request_bank;
  logic [7:0]        drain_request_address;
  logic [63:0]       drain_request_data;

  logic [7:0]        sram_enable;
  logic [7:0]        sram_write;
  logic [7:0][7:0]   sram_address;
  logic [7:0][63:0]  sram_write_data;
  logic [7:0][63:0]  sram_read_data;

  pme_bank_sched u_bank_sched (
    .clk              (clk),
    .rst              (rst),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_address     (load_address),
    .load_west_bank   (load_west_bank),
    .load_east_bank   (load_east_bank),
    .load_west_data   (load_west_data),
    .load_east_data   (load_east_data),
    .unload_valid     (unload_valid),
    .unload_address   (unload_address),
    .unload_west_bank (unload_west_bank),
    .unload_east_bank (unload_east_bank),
    .fill_valid       (fill_request_valid),
    .fill_bank        (fill_request_bank),
    .fill_address     (fill_request_address),
    .drain_valid      (drain_request_valid),
    .drain_bank       (drain_request_bank),
    .drain_address    (drain_request_address),
    .drain_data       (drain_request_data),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_write_data  (sram_write_data),
    .sram_read_data   (sram_read_data),
    .west_data        (west_data),
    .east_data        (east_data)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    pme_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (sram_write_data[b]),
      .read_data  (sram_read_data[b])
    );
  end

  // ==========================================================================
  // Sequencer, fill and drain
  // ==========================================================================

  logic                   peak_clear;
  logic                   issue_valid;
  logic [1:0]             issue_kind;
  logic [2:0]             issue_twiddle;
  logic                   issue_last;
  logic [LANES-1:0][5:0]  issue_entry_a;
  logic [LANES-1:0][5:0]  issue_entry_b;
  logic [LANES-1:0][17:0] issue_influence;
  logic [3:0]             lookup_frequency;
  logic [LANES-1:0][15:0] lane_peak;

  logic                   fetch;
  logic [6:0]             fetch_pair;
  logic                   swap;

  logic                   fill_start;
  logic [1:0]             fill_axis;
  logic [6:0]             fill_pair;
  logic                   drain_start;
  logic [1:0]             drain_axis;
  logic [6:0]             drain_pair;
  logic signed [4:0]      shift;

  logic                   fill_write_valid;
  logic [5:0]             fill_write_entry;
  logic [31:0]            fill_write_data;
  logic [5:0]             drain_read_entry;
  logic [31:0]            drain_read_data;

  pme_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .start            (convolution_start),
    .load_peak        (load_peak),
    .lane_peak        (lane_peak),
    .peak_clear       (peak_clear),
    .issue_valid      (issue_valid),
    .issue_kind       (issue_kind),
    .issue_twiddle    (issue_twiddle),
    .issue_last       (issue_last),
    .issue_entry_a    (issue_entry_a),
    .issue_entry_b    (issue_entry_b),
    .lookup_frequency (lookup_frequency),
    .fetch            (fetch),
    .fetch_pair       (fetch_pair),
    .swap             (swap),
    .fill_start       (fill_start),
    .fill_axis        (fill_axis),
    .fill_pair        (fill_pair),
    .drain_start      (drain_start),
    .drain_axis       (drain_axis),
    .drain_pair       (drain_pair),
    .shift            (shift),
    .done             (compute_done),
    .exponent         (compute_exponent),
    .cycles           (compute_cycles)
  );

  pme_fill u_fill (
    .clk             (clk),
    .rst             (rst),
    .start           (fill_start),
    .axis            (fill_axis),
    .pair            (fill_pair),
    .shift           (shift),
    .request_valid   (fill_request_valid),
    .request_bank    (fill_request_bank),
    .request_address (fill_request_address),
    .west_data       (west_data),
    .east_data       (east_data),
    .write_valid     (fill_write_valid),
    .write_entry     (fill_write_entry),
    .write_data      (fill_write_data)
  );

  pme_drain u_drain (
    .clk             (clk),
    .rst             (rst),
    .start           (drain_start),
    .axis            (drain_axis),
    .pair            (drain_pair),
    .read_entry      (drain_read_entry),
    .read_data       (drain_read_data),
    .request_valid   (drain_request_valid),
    .request_bank    (drain_request_bank),
    .request_address (drain_request_address),
    .request_data    (drain_request_data)
  );

  pme_influence #(
    .LANES (LANES)
  ) u_influence (
    .clk              (clk),
    .rst              (rst),
    .command_pulse    (command_pulse),
    .command_kind     (command_kind),
    .command_word     (command_word),
    .command_data     (command_data),
    .fetch            (fetch),
    .fetch_pair       (fetch_pair),
    .swap             (swap),
    .lookup_frequency (lookup_frequency),
    .influence        (issue_influence)
  );

  // ==========================================================================
  // Register file and lanes
  // ==========================================================================

  logic [LANES-1:0][4:0]  read_index_a;
  logic [LANES-1:0][4:0]  read_index_b;
  logic [LANES-1:0][31:0] read_a;
  logic [LANES-1:0][31:0] read_b;
  logic [LANES-1:0]       write_valid;
  logic [LANES-1:0][5:0]  write_entry_a;
  logic [LANES-1:0][5:0]  write_entry_b;
  logic [LANES-1:0][31:0] write_data_a;
  logic [LANES-1:0][31:0] write_data_b;

  pme_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_index_a  (read_index_a),
    .read_index_b  (read_index_b),
    .read_data_a   (read_a),
    .read_data_b   (read_b),
    .write_valid   (write_valid),
    .write_entry_a (write_entry_a),
    .write_entry_b (write_entry_b),
    .write_data_a  (write_data_a),
    .write_data_b  (write_data_b),
    .fill_valid    (fill_write_valid),
    .fill_entry    (fill_write_entry),
    .fill_data     (fill_write_data),
    .drain_entry   (drain_read_entry),
    .drain_data    (drain_read_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    // Bit 4 of a lane's entry is its lane number
    assign read_index_a[l] = {issue_entry_a[l][5], issue_entry_a[l][3:0]};
    assign read_index_b[l] = {issue_entry_b[l][5], issue_entry_b[l][3:0]};

    pme_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .issue_valid     (issue_valid),
      .issue_kind      (issue_kind),
      .issue_twiddle   (issue_twiddle),
      .issue_influence (issue_influence[l]),
      .issue_last      (issue_last),
      .issue_entry_a   (issue_entry_a[l]),
      .issue_entry_b   (issue_entry_b[l]),
      .read_a          (read_a[l]),
      .read_b          (read_b[l]),
      .write_valid     (write_valid[l]),
      .write_entry_a   (write_entry_a[l]),
      .write_entry_b   (write_entry_b[l]),
      .write_data_a    (write_data_a[l]),
      .write_data_b    (write_data_b[l]),
      .peak_clear      (peak_clear),
      .peak            (lane_peak[l])
    );
  end

endmodule
