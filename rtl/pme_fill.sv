// ============================================================================
// pme_fill.sv  Bank-to-register-file fill with pass shift
// ============================================================================

module pme_fill (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic [1:0]        axis,
  input  logic [6:0]        pair,
  input  logic signed [4:0] shift,

  output logic              request_valid,
  output logic [2:0]        request_bank,
  output logic [7:0]        request_address,
  input  logic [63:0]       west_data,
  input  logic [63:0]       east_data,

  output logic              write_valid,
  output logic [5:0]        write_entry,
  output logic [31:0]       write_data
);

  localparam logic [1:0] AXIS_X = 2'd0;
  localparam logic [1:0] AXIS_Z = 2'd2;

  // Request to side register
  localparam int RETURN_DELAY = 4;

  // ==========================================================================
  // Word sequence
  // ==========================================================================

  // One word every two cycles. An X word holds positions 2u and 2u + 1 of
  // one line, a Y or Z word one position of both lines.

  logic       active;
  logic       second;
  logic [3:0] word;
  logic [1:0] axis_q;
  logic [6:0] pair_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      second <= 1'b0;
      word   <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      second <= 1'b0;
      word   <= 4'd0;
    end else if (active) begin
      second <= ~second;
      if (second) begin
        word   <= word + 4'd1;
        active <= (word != 4'd15);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      axis_q <= axis;
      pair_q <= pair;
    end
  end

  // Word coordinates
  logic [2:0] u;
  logic [3:0] y;
  logic [3:0] z;
  logic [5:0] entry_low;
  logic       x_axis;

  assign x_axis = (axis_q == AXIS_X);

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

  // Point entries 32 set + 16 line + position, with set = pair mod 2
  assign entry_low = x_axis ? {pair_q[0], word, 1'b0} : {pair_q[0], 1'b0, word};

  // Bank request
  logic       request_x;
  logic [5:0] request_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= active & ~second;
    end
  end

  always_ff @(posedge clk) begin
    request_bank    <= 3'(u + y[2:0] + z[2:0]);
    request_address <= {y, z};
    request_entry   <= entry_low;
    request_x       <= x_axis;
  end

  // ==========================================================================
  // Return
  // ==========================================================================

  logic [RETURN_DELAY-1:0]      return_valid;
  logic [RETURN_DELAY-1:0]      return_east;
  logic [RETURN_DELAY-1:0]      return_x;
  logic [RETURN_DELAY-1:0][5:0] return_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_DELAY-2:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_east  <= {return_east[RETURN_DELAY-2:0], request_bank[0]};
    return_x     <= {return_x[RETURN_DELAY-2:0], request_x};
    return_entry <= {return_entry[RETURN_DELAY-2:0], request_entry};
  end

  // The side register holds the word for two cycles, low point first
  logic       upper_valid;
  logic       upper_east;
  logic [5:0] upper_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= return_valid[RETURN_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    upper_east  <= return_east[RETURN_DELAY-1];
    upper_entry <= return_entry[RETURN_DELAY-1] + (return_x[RETURN_DELAY-1] ? 6'd1 : 6'd16);
  end

  logic [63:0] word_data;
  logic [31:0] point;

  assign word_data = (upper_valid ? upper_east : return_east[RETURN_DELAY-1]) ? east_data : west_data;
  assign point     = upper_valid ? word_data[63:32] : word_data[31:0];

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Left shifts are exact by the shift rule. Right shifts of 1 or 2 round to
  // nearest even, with the increments formed beside the left shifter.
  function automatic logic [15:0] scale(logic [15:0] value, logic signed [4:0] amount);
    logic [15:0] halved;
    logic [15:0] quartered;
    halved    = {value[15], value[15:1]} + {15'd0, value[0] & value[1]};
    quartered = {{2{value[15]}}, value[15:2]} + {15'd0, value[1] & (value[0] | value[2])};
    case (amount)
      -5'sd1:  return halved;
      -5'sd2:  return quartered;
      default: return value << amount[3:0];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= return_valid[RETURN_DELAY-1] | upper_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= upper_valid ? upper_entry : return_entry[RETURN_DELAY-1];
    write_data  <= {scale(point[31:16], shift), scale(point[15:0], shift)};
  end

endmodule
