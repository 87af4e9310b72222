// ============================================================================
// pme_regfile.sv  Line register file, 64 gated entries
// ============================================================================

module pme_regfile #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   test_enable,

  input  logic [LANES-1:0][4:0]  read_index_a,
  input  logic [LANES-1:0][4:0]  read_index_b,
  output logic [LANES-1:0][31:0] read_data_a,
  output logic [LANES-1:0][31:0] read_data_b,

  input  logic [LANES-1:0]       write_valid,
  input  logic [LANES-1:0][5:0]  write_entry_a,
  input  logic [LANES-1:0][5:0]  write_entry_b,
  input  logic [LANES-1:0][31:0] write_data_a,
  input  logic [LANES-1:0][31:0] write_data_b,

  input  logic                   fill_valid,
  input  logic [5:0]             fill_entry,
  input  logic [31:0]            fill_data,

  input  logic [5:0]             drain_entry,
  output logic [31:0]            drain_data
);

  // Regions alternate between two lanes.
  if (LANES != 2) begin : gen_lanes_check
    $error("pme_regfile: LANES = %0d is not supported, only LANES = 2", LANES);
  end

  localparam int ENTRIES = 64;

  logic [31:0] stored [ENTRIES];

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    // Region r belongs to lane r mod 2, for LANES = 2 only
    localparam int LANE = (e / 16) % 2;

    logic        fill_hit;
    logic        lane_hit_a;
    logic        lane_hit_b;
    logic        gated_clk;
    logic [31:0] value;

    assign fill_hit   = fill_valid & (fill_entry == 6'(e));
    assign lane_hit_a = write_valid[LANE] & (write_entry_a[LANE] == 6'(e));
    assign lane_hit_b = write_valid[LANE] & (write_entry_b[LANE] == 6'(e));

    pme_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_hit | lane_hit_a | lane_hit_b),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= ({32{fill_hit}}   & fill_data)
             | ({32{lane_hit_a}} & write_data_a[LANE])
             | ({32{lane_hit_b}} & write_data_b[LANE]);
    end

    assign stored[e] = value;
  end

  // ==========================================================================
  // Read slices
  // ==========================================================================

  // Lane index {set, position} reads entry 32 set + 16 lane + position
  for (genvar k = 0; k < 32; k++) begin : gen_slice
    logic [ENTRIES-1:0] column;

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_bit
      assign column[e] = stored[e][k];
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_port
      logic [31:0] lane_column;

      for (genvar n = 0; n < 32; n++) begin : gen_bit
        assign lane_column[n] = column[(n / 16) * 32 + l * 16 + n % 16];
      end

      assign read_data_a[l][k] = lane_column[read_index_a[l]];
      assign read_data_b[l][k] = lane_column[read_index_b[l]];
    end

    assign drain_data[k] = column[drain_entry];
  end

endmodule
