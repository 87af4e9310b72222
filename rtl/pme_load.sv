// ============================================================================
// pme_load.sv  Grid-in port, skid buffer and bank writes
// ============================================================================

module pme_load (
  input  logic        clk,
  input  logic        rst,
  input  logic        ports_closed,
  input  logic        open,
  input  logic        restart,

  input  logic        grid_in_valid,
  output logic        grid_in_ready,
  input  logic [63:0] grid_in_data,

  output logic        beat_seen,
  output logic        complete,
  output logic [15:0] peak,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [7:0]  request_address,
  output logic [1:0]  request_west_bank,
  output logic [1:0]  request_east_bank,
  output logic [63:0] request_west_data,
  output logic [63:0] request_east_data
);

  localparam logic [10:0] BEAT_LIMIT = 11'd1023;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        beat_valid;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= grid_in_valid & grid_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= grid_in_data;
  end

  assign beat_seen = beat_valid;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [1:0][63:0] skid_data;
  logic [1:0]       skid_count;
  logic             skid_read;
  logic             skid_write;
  logic [1:0]       skid_count_next;

  logic             head_valid;
  logic [63:0]      head_data;
  logic             take;
  logic             take_skid;
  logic             push;

  assign head_valid = (skid_count != 2'd0) | beat_valid;
  assign head_data  = (skid_count != 2'd0) ? skid_data[skid_read] : beat_data;
  assign take       = head_valid & (~request_valid | request_ready);
  assign take_skid  = take & (skid_count != 2'd0);
  assign push       = beat_valid & ~(take & (skid_count == 2'd0));

  assign skid_count_next = skid_count + 2'(push) - 2'(take_skid);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read  <= skid_read ^ take_skid;
      skid_write <= skid_write ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_write] <= beat_data;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready is registered, so the beat that may arrive at this edge is counted
  // as accepted, both against the buffer space and against the 1,024 beats
  // of a grid.

  logic [10:0] accepted;
  logic [10:0] accepted_next;

  assign accepted_next = accepted + 11'(beat_valid);

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      accepted <= 11'd0;
    end else begin
      accepted <= accepted_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ports_closed) begin
      grid_in_ready <= 1'b0;
    end else begin
      grid_in_ready <= open
                     & (3'(skid_count_next) + 3'(grid_in_ready) <= 3'd1)
                     & (accepted_next + 11'(grid_in_ready) <= BEAT_LIMIT);
    end
  end

  // ==========================================================================
  // Bank request
  // ==========================================================================

  // Beat i writes words u = 2 (i mod 4) and u + 1 of row y = (i div 4) mod 16,
  // z = i div 64, into banks b = (u + y + z) mod 8 and b + 1
  logic [9:0]  index;
  logic [2:0]  first_bank;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic        request_last;

  assign first_bank  = {index[1:0], 1'b0} + index[4:2] + index[8:6];
  assign first_word  = {16'd0, head_data[31:16], 16'd0, head_data[15:0]};
  assign second_word = {16'd0, head_data[63:48], 16'd0, head_data[47:32]};

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      index <= 10'd0;
    end else if (take) begin
      index <= index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (take) begin
      request_valid <= 1'b1;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_address <= {index[5:2], index[9:6]};
      request_last    <= (index == 10'd1023);
      if (first_bank[0]) begin
        request_east_bank <= first_bank[2:1];
        request_west_bank <= first_bank[2:1] + 2'd1;
        request_east_data <= first_word;
        request_west_data <= second_word;
      end else begin
        request_west_bank <= first_bank[2:1];
        request_east_bank <= first_bank[2:1];
        request_west_data <= first_word;
        request_east_data <= second_word;
      end
    end
  end

  assign complete = request_valid & request_ready & request_last;

  // ==========================================================================
  // Peak
  // ==========================================================================

  // Only the bit length of the peak is used, so the magnitudes are ORed
  function automatic logic [15:0] magnitude(logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  logic [15:0] beat_bits;

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      beat_bits <= 16'd0;
      peak      <= 16'd0;
    end else begin
      beat_bits <= beat_valid ? magnitude(beat_data[15:0])  | magnitude(beat_data[31:16])
                              | magnitude(beat_data[47:32]) | magnitude(beat_data[63:48])
                              : 16'd0;
      peak      <= peak | beat_bits;
    end
  end

endmodule
