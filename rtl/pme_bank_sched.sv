// ============================================================================
// pme_bank_sched.sv  Grid bank arbitration and registered crossbar
// ============================================================================

module pme_bank_sched (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 load_valid,
  output logic                 load_ready,
  input  logic [7:0]           load_address,
  input  logic [1:0]           load_west_bank,
  input  logic [1:0]           load_east_bank,
  input  logic [63:0]          load_west_data,
  input  logic [63:0]          load_east_data,

  input  logic                 unload_valid,
  input  logic [7:0]           unload_address,
  input  logic [1:0]           unload_west_bank,
  input  logic [1:0]           unload_east_bank,

  input  logic                 fill_valid,
  input  logic [2:0]           fill_bank,
  input  logic [7:0]           fill_address,

  input  logic                 drain_valid,
  input  logic [2:0]           drain_bank,
  input  logic [7:0]           drain_address,
  input  logic [63:0]          drain_data,

  output logic [7:0]           sram_enable,
  output logic [7:0]           sram_write,
  output logic [7:0][7:0]      sram_address,
  output logic [7:0][63:0]     sram_write_data,
  input  logic [7:0][63:0]     sram_read_data,

  output logic [63:0]          west_data,
  output logic [63:0]          east_data
);

  localparam int SIDES = 2;

  // ==========================================================================
  // Side requests
  // ==========================================================================

  // Even banks sit on the west side and odd banks on the east side. A side
  // takes at most one request per cycle, because load and unload use one bank
  // of each side and the fill reads and drain writes fall on opposite cycles.

  // The load yields to every other client
  assign load_ready = ~(unload_valid | fill_valid | drain_valid);

  logic [SIDES-1:0]       side_valid;
  logic [SIDES-1:0]       side_write;
  logic [SIDES-1:0][1:0]  side_bank;
  logic [SIDES-1:0][7:0]  side_address;
  logic [SIDES-1:0][63:0] side_data;

  for (genvar s = 0; s < SIDES; s++) begin : gen_side
    logic       load_hit;
    logic       fill_hit;
    logic       drain_hit;
    logic [1:0] load_bank;
    logic [1:0] unload_bank;

    assign load_hit    = load_valid & load_ready;
    assign fill_hit    = fill_valid & (fill_bank[0] == 1'(s));
    assign drain_hit   = drain_valid & (drain_bank[0] == 1'(s));
    assign load_bank   = (s == 0) ? load_west_bank : load_east_bank;
    assign unload_bank = (s == 0) ? unload_west_bank : unload_east_bank;

    assign side_valid[s]   = load_hit | unload_valid | fill_hit | drain_hit;
    assign side_write[s]   = load_hit | drain_hit;

    assign side_bank[s]    = ({2{load_hit}}     & load_bank)
                           | ({2{unload_valid}} & unload_bank)
                           | ({2{fill_hit}}     & fill_bank[2:1])
                           | ({2{drain_hit}}    & drain_bank[2:1]);

    assign side_address[s] = ({8{load_hit}}     & load_address)
                           | ({8{unload_valid}} & unload_address)
                           | ({8{fill_hit}}     & fill_address)
                           | ({8{drain_hit}}    & drain_address);

    assign side_data[s]    = ({64{load_hit}}  & ((s == 0) ? load_west_data : load_east_data))
                           | ({64{drain_hit}} & drain_data);

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (3'(load_hit) + 3'(unload_valid) + 3'(fill_hit) + 3'(drain_hit) <= 3'd1);
      end
    end
  end

  // ==========================================================================
  // Bank registers
  // ==========================================================================

  logic [7:0]       read_pending;
  logic [7:0]       read_returned;
  logic [7:0][63:0] read_word;

  for (genvar b = 0; b < 8; b++) begin : gen_channel
    localparam int SIDE  = b % 2;
    localparam int INDEX = b / 2;

    logic selected;

    assign selected = side_valid[SIDE] & (side_bank[SIDE] == 2'(INDEX));

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_enable[b] <= 1'b0;
      end else begin
        sram_enable[b] <= selected;
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        sram_write[b]      <= side_write[SIDE];
        sram_address[b]    <= side_address[SIDE];
        sram_write_data[b] <= side_data[SIDE];
      end
    end

    // Read data is valid only in the cycle after the read
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pending[b]  <= 1'b0;
        read_returned[b] <= 1'b0;
      end else begin
        read_pending[b]  <= sram_enable[b] & ~sram_write[b];
        read_returned[b] <= read_pending[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending[b]) begin
        read_word[b] <= sram_read_data[b];
      end
    end
  end

  // ==========================================================================
  // Returned words
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (read_returned[0] | read_returned[2] | read_returned[4] | read_returned[6]) begin
      west_data <= ({64{read_returned[0]}} & read_word[0])
                 | ({64{read_returned[2]}} & read_word[2])
                 | ({64{read_returned[4]}} & read_word[4])
                 | ({64{read_returned[6]}} & read_word[6]);
    end
    if (read_returned[1] | read_returned[3] | read_returned[5] | read_returned[7]) begin
      east_data <= ({64{read_returned[1]}} & read_word[1])
                 | ({64{read_returned[3]}} & read_word[3])
                 | ({64{read_returned[5]}} & read_word[5])
                 | ({64{read_returned[7]}} & read_word[7]);
    end
  end

endmodule
