// ============================================================================
// pme_influence.sv  Influence table SRAM, staging and Z-pass read-ahead
// ============================================================================

module pme_influence #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   command_pulse,
  input  logic [1:0]             command_kind,
  input  logic [7:0]             command_word,
  input  logic [31:0]            command_data,

  input  logic                   fetch,
  input  logic [6:0]             fetch_pair,
  input  logic                   swap,
  input  logic [3:0]             lookup_frequency,
  output logic [LANES-1:0][17:0] influence
);

  // A line pair holds one line for each of two lanes.
  if (LANES != 2) begin : gen_lanes_check
    $error("pme_influence: LANES = %0d is not supported, only LANES = 2", LANES);
  end

  localparam logic [1:0] KIND_TABLE_LO = 2'd2;
  localparam logic [1:0] KIND_TABLE_HI = 2'd3;

  localparam int WORDS = 3 * LANES;

  // ==========================================================================
  // Table writes
  // ==========================================================================

  logic [31:0] staged_low;
  logic        table_write;

  assign table_write = command_pulse & (command_kind == KIND_TABLE_HI);

  always_ff @(posedge clk) begin
    if (command_pulse & (command_kind == KIND_TABLE_LO)) begin
      staged_low <= command_data;
    end
  end

  // ==========================================================================
  // Read-ahead addresses
  // ==========================================================================

  // Line 0 of pair p has fx = bitrev4(2 (p mod 8)), below 8, and line 1 has
  // fx = 16 - bitrev4(2 (p mod 8) + 1). Each line reads words 27 fx + 3 fy
  // to 27 fx + 3 fy + 2.

  function automatic logic [3:0] fold(logic [3:0] frequency);
    return (frequency > 4'd8) ? 4'd0 - frequency : frequency;
  endfunction

  logic [2:0] column_reversed;
  logic [3:0] row_reversed;
  logic [3:0] line0_x;
  logic [3:0] line1_x;
  logic [3:0] row_y;

  assign column_reversed = {fetch_pair[0], fetch_pair[1], fetch_pair[2]};
  assign row_reversed    = {fetch_pair[3], fetch_pair[4], fetch_pair[5], fetch_pair[6]};
  assign line0_x         = {1'b0, column_reversed};
  assign line1_x         = 4'd8 - {1'b0, column_reversed};
  assign row_y           = fold(row_reversed);

  logic [1:0][7:0] base;
  logic            fetching;
  logic [2:0]      fetch_word;
  logic [1:0]      fetch_part;

  always_ff @(posedge clk) begin
    if (fetch) begin
      base[0] <= 8'd27 * {4'd0, line0_x} + 8'd3 * {4'd0, row_y};
      base[1] <= 8'd27 * {4'd0, line1_x} + 8'd3 * {4'd0, row_y};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching   <= 1'b0;
      fetch_word <= 3'd0;
      fetch_part <= 2'd0;
    end else if (fetch) begin
      fetching   <= 1'b1;
      fetch_word <= 3'd0;
      fetch_part <= 2'd0;
    end else if (fetching) begin
      fetch_word <= fetch_word + 3'd1;
      fetch_part <= (fetch_part == 2'd2) ? 2'd0 : fetch_part + 2'd1;
      fetching   <= (fetch_word != 3'(WORDS - 1));
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  // Bits 63:54 are stored and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] memory_read_data;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
    end else begin
      memory_enable <= table_write | fetching;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      memory_write      <= 1'b1;
      memory_address    <= command_word;
      memory_write_data <= {command_data, staged_low};
    end else if (fetching) begin
      memory_write      <= 1'b0;
      memory_address    <= base[fetch_word >= 3'd3] + {6'd0, fetch_part};
    end
  end

  pme_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(table_write & fetching));
    end
  end

  // ==========================================================================
  // Buffers
  // ==========================================================================

  // Read data is captured in the cycle after the read

  logic             pending_valid;
  logic [2:0]       pending_word;
  logic             arriving_valid;
  logic [2:0]       arriving_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid  <= 1'b0;
      arriving_valid <= 1'b0;
    end else begin
      pending_valid  <= fetching & ~table_write;
      arriving_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_word  <= fetch_word;
    arriving_word <= pending_word;
  end

  logic [WORDS-1:0][53:0] ahead;
  logic [WORDS-1:0][53:0] current;

  always_ff @(posedge clk) begin
    if (arriving_valid) begin
      ahead[arriving_word] <= memory_read_data[53:0];
    end
    if (swap) begin
      current <= ahead;
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  // Line l of a pair is lane l's line, for LANES = 2 only. Value g(fx, fy,
  // fz) sits in word fz div 3 of the line, slot fz mod 3.
  for (genvar l = 0; l < LANES; l++) begin : gen_lookup
    logic [161:0] line_values;

    assign line_values = {current[3 * l + 2], current[3 * l + 1], current[3 * l]};

    always_ff @(posedge clk) begin
      influence[l] <= line_values[18 * lookup_frequency +: 18];
    end
  end

endmodule
