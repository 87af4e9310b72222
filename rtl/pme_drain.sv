// ============================================================================
// pme_drain.sv  Register-file-to-bank drain
// ============================================================================

module pme_drain (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [1:0]  axis,
  input  logic [6:0]  pair,

  output logic [5:0]  read_entry,
  input  logic [31:0] read_data,

  output logic        request_valid,
  output logic [2:0]  request_bank,
  output logic [7:0]  request_address,
  output logic [63:0] request_data
);

  localparam logic [1:0] AXIS_X = 2'd0;
  localparam logic [1:0] AXIS_Z = 2'd2;

  // ==========================================================================
  // Point sequence
  // ==========================================================================

  // Same order as the fill, one point per cycle, from two cycles after the
  // start

  logic       active;
  logic       running;
  logic [4:0] point;
  logic [1:0] axis_q;
  logic [6:0] pair_q;
  logic       x_axis;

  assign x_axis = (axis_q == AXIS_X);

  always_ff @(posedge clk) begin
    if (rst) begin
      active  <= 1'b0;
      running <= 1'b0;
      point   <= 5'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        point  <= 5'd0;
      end else if (active) begin
        point  <= point + 5'd1;
        active <= (point != 5'd31);
      end
      running <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      axis_q <= axis;
      pair_q <= pair;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= x_axis ? {pair_q[0], point} : {pair_q[0], point[0], point[4:1]};
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  // Word coordinates
  logic [3:0]  word;
  logic        upper;
  logic [2:0]  u;
  logic [3:0]  y;
  logic [3:0]  z;
  logic [31:0] lower_point;

  always_ff @(posedge clk) begin
    word  <= point[4:1];
    upper <= point[0];
  end

  always_comb begin
    if (x_axis) begin
      u = word[2:0];
      y = {pair_q[2:0], word[3]};
      z = pair_q[6:3];
    end else if (axis_q == AXIS_Z) begin
      u = pair_q[2:0];
      y = pair_q[6:3];
      z = word;
    end else begin
      u = pair_q[2:0];
      y = word;
      z = pair_q[6:3];
    end
  end

  always_ff @(posedge clk) begin
    if (running & ~upper) begin
      lower_point <= read_data;
    end
  end

  // Bank request
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= running & upper;
    end
  end

  always_ff @(posedge clk) begin
    request_bank    <= 3'(u + y[2:0] + z[2:0]);
    request_address <= {y, z};
    request_data    <= {read_data, lower_point};
  end

endmodule
