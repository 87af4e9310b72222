// ============================================================================
// pme_sequencer.sv  Pass, pair period and butterfly issue sequencer
// ============================================================================

module pme_sequencer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [15:0]            load_peak,
  input  logic [LANES-1:0][15:0] lane_peak,
  output logic                   peak_clear,

  output logic                   issue_valid,
  output logic [1:0]             issue_kind,
  output logic [2:0]             issue_twiddle,
  output logic                   issue_last,
  output logic [LANES-1:0][5:0]  issue_entry_a,
  output logic [LANES-1:0][5:0]  issue_entry_b,
  output logic [3:0]             lookup_frequency,

  output logic                   fetch,
  output logic [6:0]             fetch_pair,
  output logic                   swap,

  output logic                   fill_start,
  output logic [1:0]             fill_axis,
  output logic [6:0]             fill_pair,
  output logic                   drain_start,
  output logic [1:0]             drain_axis,
  output logic [6:0]             drain_pair,
  output logic signed [4:0]      shift,

  output logic                   done,
  output logic signed [5:0]      exponent,
  output logic [15:0]            cycles
);

  // Issue addresses carry the lane in one bit.
  if (LANES != 2) begin : gen_lanes_check
    $error("pme_sequencer: LANES = %0d is not supported, only LANES = 2", LANES);
  end

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_GAP    = 2'd1;
  localparam logic [1:0] PHASE_PERIOD = 2'd2;

  localparam logic [1:0] AXIS_X       = 2'd0;
  localparam logic [1:0] AXIS_Y       = 2'd1;
  localparam logic [1:0] AXIS_Z       = 2'd2;

  localparam logic [1:0] KIND_DIF           = 2'd0;
  localparam logic [1:0] KIND_DIT           = 2'd1;
  localparam logic [1:0] KIND_DIF_INFLUENCE = 2'd2;
  localparam logic [1:0] KIND_DIT_INFLUENCE = 2'd3;

  // Pass 6 names the gap after the last pass
  localparam logic [2:0] PASS_Z       = 3'd3;
  localparam logic [2:0] PASS_END     = 3'd6;

  // ==========================================================================
  // Segment counters
  // ==========================================================================

  // A gap starts a pass and a period holds one pair in the lanes. Events are
  // decoded from the count and act one cycle later, so butterfly n of a
  // period issues in the cycle with count n + 1.

  logic [1:0] phase;
  logic [2:0] pass;
  logic [6:0] pair;
  logic [6:0] count;

  logic       in_gap;
  logic       in_period;
  logic       pass_z;
  logic [6:0] last_count;
  logic       segment_end;

  assign in_gap    = (phase == PHASE_GAP);
  assign in_period = (phase == PHASE_PERIOD);
  assign pass_z    = (pass == PASS_Z);

  always_comb begin
    if (in_gap) begin
      last_count = (pass == PASS_END) ? 7'd35 : 7'd37;
    end else begin
      last_count = pass_z ? 7'd67 : 7'd35;
    end
  end

  assign segment_end = (count == last_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      pass  <= 3'd1;
      pair  <= 7'd0;
      count <= 7'd0;
    end else begin
      case (phase)
        PHASE_GAP: begin
          count <= segment_end ? 7'd0 : count + 7'd1;
          if (segment_end) begin
            phase <= (pass == PASS_END) ? PHASE_IDLE : PHASE_PERIOD;
            pair  <= 7'd0;
          end
        end
        PHASE_PERIOD: begin
          count <= segment_end ? 7'd0 : count + 7'd1;
          if (segment_end) begin
            pair <= pair + 7'd1;
            if (pair == 7'd127) begin
              phase <= PHASE_GAP;
              pass  <= pass + 3'd1;
            end
          end
        end
        default: begin
          count <= 7'd0;
          pair  <= 7'd0;
          pass  <= 3'd1;
          if (start) begin
            phase <= PHASE_GAP;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Fill and drain
  // ==========================================================================

  // The period of pair p starts the fill of pair p + 2 five cycles before
  // its end and the drain of pair p in its last cycle. Both then cover the
  // same entries in the next period, with the fill's bank reads on the
  // opposite cycle parity to the drain's bank writes. A gap fills pair 0 at
  // count 0, whose first point meets the new shift at count 6, and pair 1
  // at count 32.

  function automatic logic [1:0] axis_of(logic [2:0] number);
    case (number)
      3'd2, 3'd4: return AXIS_Y;
      3'd3:       return AXIS_Z;
      default:    return AXIS_X;
    endcase
  endfunction

  logic gap_fill;
  logic period_fill;

  assign gap_fill    = in_gap & (pass != PASS_END) & ((count == 7'd0) | (count == 7'd32));
  assign period_fill = in_period & (count == last_count - 7'd5) & (pair < 7'd126);

  assign fill_start  = gap_fill | period_fill;
  assign fill_axis   = axis_of(pass);
  assign fill_pair   = in_gap ? {6'd0, count[5]} : pair + 7'd2;

  assign drain_start = in_period & segment_end;
  assign drain_axis  = axis_of(pass);
  assign drain_pair  = pair;

  // ==========================================================================
  // Influence read-ahead
  // ==========================================================================

  assign fetch      = pass_z & ((in_gap & (count == 7'd8)) | (in_period & (count == 7'd1) & (pair != 7'd127)));
  assign fetch_pair = in_gap ? 7'd0 : pair + 7'd1;
  assign swap       = pass_z & in_period & (count == 7'd0);

  // ==========================================================================
  // Block exponent
  // ==========================================================================

  // The last write-back of a pass lands at the end of gap count 0 and is in
  // the lane peak from count 3. The peak is taken at count 4. The lanes'
  // peaks are ORed, because only the bit length of the peak is used.

  logic              shift_pass;
  logic [15:0]       peak_bits;
  logic [4:0]        peak_length;
  logic signed [6:0] shift_wanted;
  logic signed [6:0] shift_allowed;
  logic signed [5:0] total;

  assign shift_pass = in_gap & (pass != PASS_END);
  assign peak_clear = in_gap & (count == 7'd5);

  function automatic logic [4:0] bit_length(logic [15:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        length = 5'(b + 1);
      end
    end
    return length;
  endfunction

  always_comb begin
    peak_bits = load_peak;
    if (pass != 3'd1) begin
      peak_bits = '0;
      for (int l = 0; l < LANES; l++) begin
        peak_bits = peak_bits | lane_peak[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_pass & (count == 7'd4)) begin
      peak_length <= bit_length(peak_bits);
    end
  end

  assign shift_wanted  = 7'sd14 - signed'({2'd0, peak_length});
  assign shift_allowed = 7'sd31 - 7'(total);

  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= 5'sd0;
      total <= 6'sd0;
    end else if (in_gap & (pass == 3'd1) & (count == 7'd0)) begin
      total <= 6'sd0;
    end else if (shift_pass & (count == 7'd5)) begin
      if (shift_wanted < shift_allowed) begin
        shift <= 5'(shift_wanted);
        total <= total + 6'(shift_wanted);
      end else begin
        shift <= 5'(shift_allowed);
        total <= total + 6'(shift_allowed);
      end
    end
  end

  assign exponent = total;
  assign done     = in_gap & (pass == PASS_END) & segment_end;

  // ==========================================================================
  // Cycle count
  // ==========================================================================

  // First fill request at count 2 of the first gap, last drain write at
  // count 34 of the last gap

  logic counting;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      cycles   <= 16'd0;
    end else begin
      if (in_gap & (pass == 3'd1) & (count == 7'd1)) begin
        counting <= 1'b1;
      end else if (in_gap & (pass == PASS_END) & (count == 7'd34)) begin
        counting <= 1'b0;
      end

      if (start & (phase == PHASE_IDLE)) begin
        cycles <= 16'd0;
      end else if (counting & (cycles != 16'hFFFF)) begin
        cycles <= cycles + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Butterfly issue
  // ==========================================================================

  // Z pass stages 0 to 3 forward, 4 to 7 inverse
  logic       issue_next;
  logic [2:0] stage;
  logic [2:0] slot;
  logic       inverse;
  logic [1:0] stage_in_axis;
  logic [1:0] kind;
  logic       last;
  logic [6:0] order;
  logic [3:0] position_a;
  logic [3:0] position_b;
  logic [3:0] span;

  assign issue_next    = in_period & (count < (pass_z ? 7'd64 : 7'd32));
  assign stage         = count[5:3];
  assign slot          = count[2:0];
  assign inverse       = (pass > PASS_Z) | (pass_z & stage[2]);
  assign stage_in_axis = stage[1:0];

  always_comb begin
    if (inverse) begin
      kind = (pass_z & (stage_in_axis == 2'd0)) ? KIND_DIT_INFLUENCE : KIND_DIT;
    end else begin
      kind = (pass_z & (stage_in_axis == 2'd3)) ? KIND_DIF_INFLUENCE : KIND_DIF;
    end
  end

  assign last = (stage_in_axis == 2'd3) & ~(pass_z & ~inverse);
  assign span = inverse ? 4'd1 << stage_in_axis : 4'd8 >> stage_in_axis;

  // Position of input a and twiddle exponent
  always_comb begin
    case ({inverse, stage_in_axis, slot})
      // DIF 1, span 8
      6'b0_00_000: order = {4'd0,  3'd0};
      6'b0_00_001: order = {4'd1,  3'd1};
      6'b0_00_010: order = {4'd2,  3'd2};
      6'b0_00_011: order = {4'd4,  3'd4};
      6'b0_00_100: order = {4'd3,  3'd3};
      6'b0_00_101: order = {4'd5,  3'd5};
      6'b0_00_110: order = {4'd6,  3'd6};
      6'b0_00_111: order = {4'd7,  3'd7};
      // DIF 2, span 4
      6'b0_01_000: order = {4'd0,  3'd0};
      6'b0_01_001: order = {4'd8,  3'd0};
      6'b0_01_010: order = {4'd1,  3'd2};
      6'b0_01_011: order = {4'd2,  3'd4};
      6'b0_01_100: order = {4'd3,  3'd6};
      6'b0_01_101: order = {4'd9,  3'd2};
      6'b0_01_110: order = {4'd10, 3'd4};
      6'b0_01_111: order = {4'd11, 3'd6};
      // DIF 3, span 2
      6'b0_10_000: order = {4'd0,  3'd0};
      6'b0_10_001: order = {4'd1,  3'd4};
      6'b0_10_010: order = {4'd4,  3'd0};
      6'b0_10_011: order = {4'd5,  3'd4};
      6'b0_10_100: order = {4'd8,  3'd0};
      6'b0_10_101: order = {4'd9,  3'd4};
      6'b0_10_110: order = {4'd12, 3'd0};
      6'b0_10_111: order = {4'd13, 3'd4};
      // DIF 4, span 1
      6'b0_11_000: order = {4'd0,  3'd0};
      6'b0_11_001: order = {4'd2,  3'd0};
      6'b0_11_010: order = {4'd4,  3'd0};
      6'b0_11_011: order = {4'd6,  3'd0};
      6'b0_11_100: order = {4'd8,  3'd0};
      6'b0_11_101: order = {4'd10, 3'd0};
      6'b0_11_110: order = {4'd12, 3'd0};
      6'b0_11_111: order = {4'd14, 3'd0};
      // DIT 1, span 1
      6'b1_00_000: order = {4'd0,  3'd0};
      6'b1_00_001: order = {4'd2,  3'd0};
      6'b1_00_010: order = {4'd4,  3'd0};
      6'b1_00_011: order = {4'd6,  3'd0};
      6'b1_00_100: order = {4'd8,  3'd0};
      6'b1_00_101: order = {4'd10, 3'd0};
      6'b1_00_110: order = {4'd12, 3'd0};
      6'b1_00_111: order = {4'd14, 3'd0};
      // DIT 2, span 2
      6'b1_01_000: order = {4'd0,  3'd0};
      6'b1_01_001: order = {4'd1,  3'd4};
      6'b1_01_010: order = {4'd4,  3'd0};
      6'b1_01_011: order = {4'd5,  3'd4};
      6'b1_01_100: order = {4'd8,  3'd0};
      6'b1_01_101: order = {4'd9,  3'd4};
      6'b1_01_110: order = {4'd12, 3'd0};
      6'b1_01_111: order = {4'd13, 3'd4};
      // DIT 3, span 4
      6'b1_10_000: order = {4'd0,  3'd0};
      6'b1_10_001: order = {4'd1,  3'd2};
      6'b1_10_010: order = {4'd2,  3'd4};
      6'b1_10_011: order = {4'd8,  3'd0};
      6'b1_10_100: order = {4'd3,  3'd6};
      6'b1_10_101: order = {4'd9,  3'd2};
      6'b1_10_110: order = {4'd10, 3'd4};
      6'b1_10_111: order = {4'd11, 3'd6};
      // DIT 4, span 8
      6'b1_11_000: order = {4'd0,  3'd0};
      6'b1_11_001: order = {4'd4,  3'd4};
      6'b1_11_010: order = {4'd1,  3'd1};
      6'b1_11_011: order = {4'd2,  3'd2};
      6'b1_11_100: order = {4'd3,  3'd3};
      6'b1_11_101: order = {4'd5,  3'd5};
      6'b1_11_110: order = {4'd6,  3'd6};
      6'b1_11_111: order = {4'd7,  3'd7};
      default:     order = {4'd0,  3'd0};
    endcase
  end

  assign position_a = order[6:3];
  assign position_b = position_a | span;

  // Folded frequency of g1 in DIF 4 and g2 in DIT 1
  always_comb begin
    if (kind == KIND_DIF_INFLUENCE) begin
      case (slot)
        3'd0:    lookup_frequency = 4'd0;
        3'd1:    lookup_frequency = 4'd4;
        3'd2:    lookup_frequency = 4'd2;
        3'd3:    lookup_frequency = 4'd6;
        3'd4:    lookup_frequency = 4'd1;
        3'd5:    lookup_frequency = 4'd5;
        3'd6:    lookup_frequency = 4'd3;
        default: lookup_frequency = 4'd7;
      endcase
    end else begin
      case (slot)
        3'd0:    lookup_frequency = 4'd8;
        3'd1:    lookup_frequency = 4'd4;
        3'd2:    lookup_frequency = 4'd6;
        3'd3:    lookup_frequency = 4'd2;
        3'd4:    lookup_frequency = 4'd7;
        3'd5:    lookup_frequency = 4'd3;
        3'd6:    lookup_frequency = 4'd5;
        default: lookup_frequency = 4'd1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_next;
    end
  end

  always_ff @(posedge clk) begin
    issue_kind    <= kind;
    issue_twiddle <= order[2:0];
    issue_last    <= last;
  end

  // Read addresses kept apart per lane for the register file fan-out
  for (genvar l = 0; l < LANES; l++) begin : gen_address
    always_ff @(posedge clk) begin
      issue_entry_a[l] <= {pair[0], 1'(l), position_a};
      issue_entry_b[l] <= {pair[0], 1'(l), position_b};
    end
  end

endmodule
