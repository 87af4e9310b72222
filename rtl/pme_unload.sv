// ============================================================================
// pme_unload.sv  Bank reads, output FIFO and grid-out port
// ============================================================================

module pme_unload (
  input  logic        clk,
  input  logic        rst,
  input  logic        ports_closed,
  input  logic        start,
  input  logic [5:0]  exponent,

  output logic        request_valid,
  output logic [7:0]  request_address,
  output logic [1:0]  request_west_bank,
  output logic [1:0]  request_east_bank,
  input  logic [63:0] west_data,
  input  logic [63:0] east_data,

  output logic        grid_out_valid,
  input  logic        grid_out_ready,
  output logic [63:0] grid_out_data,
  output logic [5:0]  grid_out_exponent,

  output logic        finished
);

  localparam int DEPTH        = 8;
  localparam int RETURN_DELAY = 4;

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  // A read is issued while fewer than DEPTH beats are in flight or waiting,
  // which covers the seven cycles from issue to the release of the entry.

  logic       reading;
  logic [9:0] index;
  logic [3:0] outstanding;
  logic       issue;
  logic       taken;
  logic [2:0] first_bank;

  assign issue      = reading & (outstanding < 4'(DEPTH));
  assign first_bank = {index[1:0], 1'b0} + index[4:2] + index[8:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading     <= 1'b0;
      index       <= 10'd0;
      outstanding <= 4'd0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        index   <= 10'd0;
      end else if (issue) begin
        reading <= (index != 10'd1023);
        index   <= index + 10'd1;
      end
      outstanding <= outstanding + 4'(issue) - 4'(taken);
    end
  end

  logic request_east_first;
  logic request_tag;
  logic request_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    request_address    <= {index[5:2], index[9:6]};
    request_east_first <= first_bank[0];
    request_tag        <= index[0];
    request_last       <= (index == 10'd1023);
    if (first_bank[0]) begin
      request_east_bank <= first_bank[2:1];
      request_west_bank <= first_bank[2:1] + 2'd1;
    end else begin
      request_west_bank <= first_bank[2:1];
      request_east_bank <= first_bank[2:1];
    end
  end

  // ==========================================================================
  // Return
  // ==========================================================================

  logic [RETURN_DELAY-1:0] return_valid;
  logic [RETURN_DELAY-1:0] return_east_first;
  logic [RETURN_DELAY-1:0] return_tag;
  logic [RETURN_DELAY-1:0] return_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_DELAY-2:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_east_first <= {return_east_first[RETURN_DELAY-2:0], request_east_first};
    return_tag        <= {return_tag[RETURN_DELAY-2:0], request_tag};
    return_last       <= {return_last[RETURN_DELAY-2:0], request_last};
  end

  // Real parts of x = 4m to 4m + 3
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] first_word;
  logic [63:0] second_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] beat;

  assign first_word  = return_east_first[RETURN_DELAY-1] ? east_data : west_data;
  assign second_word = return_east_first[RETURN_DELAY-1] ? west_data : east_data;
  assign beat        = {second_word[47:32], second_word[15:0], first_word[47:32], first_word[15:0]};

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [DEPTH-1:0][63:0] fifo_data;
  logic [DEPTH-1:0]       fifo_tag;
  logic [DEPTH-1:0]       fifo_last;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             read_pointer_ahead;
  logic [3:0]             count;
  logic                   push;

  assign push = return_valid[RETURN_DELAY-1];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= beat;
      fifo_tag[write_pointer]  <= return_tag[RETURN_DELAY-1];
      fifo_last[write_pointer] <= return_last[RETURN_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer      <= 3'd0;
      read_pointer       <= 3'd0;
      read_pointer_ahead <= 3'd1;
      count              <= 4'd0;
    end else begin
      write_pointer      <= write_pointer + 3'(push);
      read_pointer       <= read_pointer + 3'(taken);
      read_pointer_ahead <= read_pointer_ahead + 3'(taken);
      count              <= count + 4'(push) - 4'(taken);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // grid_out_ready drives only the hold enable of this register. The FIFO
  // learns one cycle later that the head entry was loaded, because the
  // register then holds the head's tag, and consecutive beats have opposite
  // tags.

  logic        output_tag;
  logic        output_last;
  logic [65:0] head_entry;
  logic [65:0] ahead_entry;
  logic [65:0] next_entry;
  logic        next_valid;

  assign head_entry  = {fifo_tag[read_pointer], fifo_last[read_pointer], fifo_data[read_pointer]};
  assign ahead_entry = {fifo_tag[read_pointer_ahead], fifo_last[read_pointer_ahead], fifo_data[read_pointer_ahead]};

  assign taken       = grid_out_valid & (count != 4'd0) & (output_tag == fifo_tag[read_pointer]);
  assign next_entry  = taken ? ahead_entry : head_entry;
  assign next_valid  = (count > 4'd1) | ((count == 4'd1) & ~taken);

  always_ff @(posedge clk) begin
    if (ports_closed) begin
      grid_out_valid <= 1'b0;
    end else if (grid_out_ready | ~grid_out_valid) begin
      grid_out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_out_ready | ~grid_out_valid) begin
      {output_tag, output_last, grid_out_data} <= next_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      grid_out_exponent <= exponent;
    end
  end

  // ==========================================================================
  // End of grid
  // ==========================================================================

  // The last beat has been taken once the register no longer shows it
  logic last_shown;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_shown <= 1'b0;
    end else begin
      last_shown <= grid_out_valid & output_last;
    end
  end

  assign finished = last_shown & ~(grid_out_valid & output_last) & ~ports_closed;

endmodule
