// ============================================================================
// pme_lane.sv  Radix-2 butterfly lane
// ============================================================================

module pme_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_valid,
  input  logic [1:0]  issue_kind,
  input  logic [2:0]  issue_twiddle,
  input  logic [17:0] issue_influence,
  input  logic        issue_last,
  input  logic [5:0]  issue_entry_a,
  input  logic [5:0]  issue_entry_b,
  input  logic [31:0] read_a,
  input  logic [31:0] read_b,
  output logic        write_valid,
  output logic [5:0]  write_entry_a,
  output logic [5:0]  write_entry_b,
  output logic [31:0] write_data_a,
  output logic [31:0] write_data_b,
  input  logic        peak_clear,
  output logic [15:0] peak
);

  localparam int PRODUCT_WIDTH = 35;

  // Butterfly kinds, bit 0 DIT and bit 1 influence
  localparam logic [1:0] KIND_DIF           = 2'd0;
  localparam logic [1:0] KIND_DIF_INFLUENCE = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic       last;
    logic [5:0] entry_a;
    logic [5:0] entry_b;
  } control_t;

  // Kogge-Stone adder
  // Every carry-propagate add of the lane goes through this function, so
  // synthesis starts from a log-depth carry network and not a ripple chain.
  function automatic logic [PRODUCT_WIDTH-1:0] prefix_sum(
    logic [PRODUCT_WIDTH-1:0] x,
    logic [PRODUCT_WIDTH-1:0] y,
    logic                     carry_in
  );
    logic [PRODUCT_WIDTH-1:0] generate_bits;
    logic [PRODUCT_WIDTH-1:0] propagate_bits;
    logic [PRODUCT_WIDTH-1:0] next_generate;
    logic [PRODUCT_WIDTH-1:0] next_propagate;

    generate_bits    = x & y;
    propagate_bits   = x ^ y;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);

    for (int distance = 1; distance < PRODUCT_WIDTH; distance = 2 * distance) begin
      next_generate  = generate_bits;
      next_propagate = propagate_bits;
      for (int index = distance; index < PRODUCT_WIDTH; index++) begin
        next_generate[index]  = generate_bits[index] | (propagate_bits[index] & generate_bits[index - distance]);
        next_propagate[index] = propagate_bits[index] & propagate_bits[index - distance];
      end
      generate_bits  = next_generate;
      propagate_bits = next_propagate;
    end

    return x ^ y ^ {generate_bits[PRODUCT_WIDTH-2:0], carry_in};
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] extend(logic [15:0] part);
    return PRODUCT_WIDTH'(signed'(part));
  endfunction

  // ==========================================================================
  // Stage R
  // ==========================================================================

  logic        r_valid;
  control_t    r_control;
  logic [2:0]  r_twiddle;
  logic [17:0] r_influence;
  logic [31:0] input_a;
  logic [31:0] input_b;

  always_ff @(posedge clk) begin
    r_valid           <= issue_valid && !rst;
    r_control.kind    <= issue_kind;
    r_control.last    <= issue_last;
    r_control.entry_a <= issue_entry_a;
    r_control.entry_b <= issue_entry_b;
    r_twiddle         <= issue_twiddle;
    r_influence       <= issue_influence;
    input_a           <= read_a;
    input_b           <= read_b;
  end

  // ==========================================================================
  // Stage A
  // ==========================================================================

  // rne(value, 1) is the upper bits, rounded up when both low bits are set
  function automatic logic [15:0] round_half(logic [PRODUCT_WIDTH-1:0] value);
    return 16'(prefix_sum(PRODUCT_WIDTH'(value[16:1]), '0, value[0] & value[1]));
  endfunction

  logic                     r_dit;
  logic                     r_influence_kind;
  logic [PRODUCT_WIDTH-1:0] sum_re;
  logic [PRODUCT_WIDTH-1:0] sum_im;
  logic [PRODUCT_WIDTH-1:0] difference_re;
  logic [PRODUCT_WIDTH-1:0] difference_im;
  logic [PRODUCT_WIDTH-1:0] increment_re;
  logic [PRODUCT_WIDTH-1:0] increment_im;
  logic [16:0]              point_re;
  logic [16:0]              point_im;
  logic signed [16:0]       twiddle_re;
  logic signed [16:0]       twiddle_im;
  logic signed [16:0]       twiddle_opposite_im;

  assign r_dit            = r_control.kind[0];
  assign r_influence_kind = r_control.kind[1];

  // Operands come straight from input_a and input_b, so the input registers
  // keep these names through synthesis for the floorplan.
  assign sum_re        = prefix_sum(extend(input_a[15:0]),  extend(input_b[15:0]),   1'b0);
  assign sum_im        = prefix_sum(extend(input_a[31:16]), extend(input_b[31:16]),  1'b0);
  assign difference_re = prefix_sum(extend(input_a[15:0]),  ~extend(input_b[15:0]),  1'b1);
  assign difference_im = prefix_sum(extend(input_a[31:16]), ~extend(input_b[31:16]), 1'b1);

  // a + 1 carries the half LSB of the DIT rounding
  assign increment_re = prefix_sum(extend(input_a[15:0]),  '0, 1'b1);
  assign increment_im = prefix_sum(extend(input_a[31:16]), '0, 1'b1);

  // Multiplier point input
  always_comb begin
    case (r_control.kind)
      KIND_DIF: begin
        point_re = difference_re[16:0];
        point_im = difference_im[16:0];
      end
      KIND_DIF_INFLUENCE: begin
        point_re = sum_re[16:0];
        point_im = sum_im[16:0];
      end
      default: begin
        point_re = 17'(signed'(input_b[15:0]));
        point_im = 17'(signed'(input_b[31:16]));
      end
    endcase
  end

  // Booth digits are formed here to keep M1 to selection and compression
  logic [8:0] one_re;
  logic [8:0] two_re;
  logic [8:0] negate_re;
  logic [8:0] one_im;
  logic [8:0] two_im;
  logic [8:0] negate_im;

  pme_lane_booth booth_re (
    .point  (point_re),
    .one    (one_re),
    .two    (two_re),
    .negate (negate_re)
  );

  pme_lane_booth booth_im (
    .point  (point_im),
    .one    (one_im),
    .two    (two_im),
    .negate (negate_im)
  );

  // Twiddle and its negated imaginary part
  pme_twiddle twiddle (
    .exponent   (r_twiddle),
    .conjugate  (r_dit),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  pme_twiddle twiddle_opposite (
    .exponent   (r_twiddle),
    .conjugate  (!r_dit),
    .twiddle_re (),
    .twiddle_im (twiddle_opposite_im)
  );

  logic        a_valid;
  control_t    a_control;
  logic [8:0]  a_one_re;
  logic [8:0]  a_two_re;
  logic [8:0]  a_negate_re;
  logic [8:0]  a_one_im;
  logic [8:0]  a_two_im;
  logic [8:0]  a_negate_im;
  logic [18:0] a_coefficient_re;
  logic [18:0] a_coefficient_im;
  logic [18:0] a_coefficient_im_negated;
  logic [16:0] a_bypass_re;
  logic [16:0] a_bypass_im;

  always_ff @(posedge clk) begin
    a_valid     <= r_valid && !rst;
    a_control   <= r_control;
    a_one_re    <= one_re;
    a_two_re    <= two_re;
    a_negate_re <= negate_re;
    a_one_im    <= one_im;
    a_two_im    <= two_im;
    a_negate_im <= negate_im;

    // Coefficient
    if (r_influence_kind) begin
      a_coefficient_re         <= {1'b0, r_influence};
      a_coefficient_im         <= '0;
      a_coefficient_im_negated <= '0;
    end else begin
      a_coefficient_re         <= 19'(twiddle_re);
      a_coefficient_im         <= 19'(twiddle_im);
      a_coefficient_im_negated <= 19'(twiddle_opposite_im);
    end

    // Halved output, or a + 1 for DIT
    case (r_control.kind)
      KIND_DIF: begin
        a_bypass_re <= {1'b0, round_half(sum_re)};
        a_bypass_im <= {1'b0, round_half(sum_im)};
      end
      KIND_DIF_INFLUENCE: begin
        a_bypass_re <= {1'b0, round_half(difference_re)};
        a_bypass_im <= {1'b0, round_half(difference_im)};
      end
      default: begin
        a_bypass_re <= increment_re[16:0];
        a_bypass_im <= increment_im[16:0];
      end
    endcase
  end

  // ==========================================================================
  // Stage M1
  // ==========================================================================

  logic [18:0][PRODUCT_WIDTH-1:0] rows_re;
  logic [18:0][PRODUCT_WIDTH-1:0] rows_im;
  logic [PRODUCT_WIDTH-1:0]       tree_sum_re;
  logic [PRODUCT_WIDTH-1:0]       tree_carry_re;
  logic [PRODUCT_WIDTH-1:0]       tree_sum_im;
  logic [PRODUCT_WIDTH-1:0]       tree_carry_im;

  // re = pr cr + pi (-ci)
  pme_lane_partial partial_re (
    .one          ({a_one_im,    a_one_re}),
    .two          ({a_two_im,    a_two_re}),
    .negate       ({a_negate_im, a_negate_re}),
    .coefficients ({a_coefficient_im_negated, a_coefficient_re}),
    .rows         (rows_re)
  );

  // im = pr ci + pi cr
  pme_lane_partial partial_im (
    .one          ({a_one_im,    a_one_re}),
    .two          ({a_two_im,    a_two_re}),
    .negate       ({a_negate_im, a_negate_re}),
    .coefficients ({a_coefficient_re, a_coefficient_im}),
    .rows         (rows_im)
  );

  pme_lane_tree #(
    .ROWS  (19),
    .WIDTH (PRODUCT_WIDTH)
  ) tree_re (
    .rows  (rows_re),
    .sum   (tree_sum_re),
    .carry (tree_carry_re)
  );

  pme_lane_tree #(
    .ROWS  (19),
    .WIDTH (PRODUCT_WIDTH)
  ) tree_im (
    .rows  (rows_im),
    .sum   (tree_sum_im),
    .carry (tree_carry_im)
  );

  logic                     m1_valid;
  control_t                 m1_control;
  logic [PRODUCT_WIDTH-1:0] m1_sum_re;
  logic [PRODUCT_WIDTH-1:0] m1_carry_re;
  logic [PRODUCT_WIDTH-1:0] m1_sum_im;
  logic [PRODUCT_WIDTH-1:0] m1_carry_im;
  logic [16:0]              m1_bypass_re;
  logic [16:0]              m1_bypass_im;

  always_ff @(posedge clk) begin
    m1_valid     <= a_valid && !rst;
    m1_control   <= a_control;
    m1_sum_re    <= tree_sum_re;
    m1_carry_re  <= tree_carry_re;
    m1_sum_im    <= tree_sum_im;
    m1_carry_im  <= tree_carry_im;
    m1_bypass_re <= a_bypass_re;
    m1_bypass_im <= a_bypass_im;
  end

  // ==========================================================================
  // Stage M2
  // ==========================================================================

  logic [PRODUCT_WIDTH-1:0] product_re;
  logic [PRODUCT_WIDTH-1:0] product_im;

  assign product_re = prefix_sum(m1_sum_re, m1_carry_re, 1'b0);
  assign product_im = prefix_sum(m1_sum_im, m1_carry_im, 1'b0);

  logic                     m2_valid;
  control_t                 m2_control;
  logic [PRODUCT_WIDTH-1:0] m2_product_re;
  logic [PRODUCT_WIDTH-1:0] m2_product_im;
  logic [16:0]              m2_addend_re;
  logic [16:0]              m2_addend_im;
  logic [15:0]              m2_direct_re;
  logic [15:0]              m2_direct_im;

  // Products are aligned to round at 2^19 in every kind
  // Twiddle products shift up by 3, which drops only bits above the result.
  always_ff @(posedge clk) begin
    m2_valid   <= m1_valid && !rst;
    m2_control <= m1_control;

    if (m1_control.kind[1]) begin
      m2_product_re <= product_re;
      m2_product_im <= product_im;
    end else begin
      m2_product_re <= product_re << 3;
      m2_product_im <= product_im << 3;
    end

    // (a + 1) for DIT, the half LSB alone for DIF
    if (m1_control.kind[0]) begin
      m2_addend_re <= m1_bypass_re;
      m2_addend_im <= m1_bypass_im;
    end else begin
      m2_addend_re <= 17'd1;
      m2_addend_im <= 17'd1;
    end

    m2_direct_re <= m1_bypass_re[15:0];
    m2_direct_im <= m1_bypass_im[15:0];
  end

  // ==========================================================================
  // Stage W
  // ==========================================================================

  // Round to nearest even at 2^19
  // The addend already holds the half LSB, so a tie only has to clear the
  // result LSB. A tie is found from the product alone, because the addend is
  // zero below the half LSB and -x has the same low zero bits as x.
  function automatic logic [15:0] round_result(
    logic [PRODUCT_WIDTH-1:0] value,
    logic [PRODUCT_WIDTH-1:0] product,
    logic                     addend_lsb
  );
    logic tie;
    tie = ~|product[17:0] & (product[18] ^ ~addend_lsb);
    return {value[34:20], value[19] & ~tie};
  endfunction

  logic [PRODUCT_WIDTH-1:0] addend_re;
  logic [PRODUCT_WIDTH-1:0] addend_im;
  logic [PRODUCT_WIDTH-1:0] plus_re;
  logic [PRODUCT_WIDTH-1:0] plus_im;
  logic [PRODUCT_WIDTH-1:0] minus_re;
  logic [PRODUCT_WIDTH-1:0] minus_im;
  logic [31:0]              rounded_plus;
  logic [31:0]              rounded_minus;
  logic [31:0]              direct;

  assign addend_re = {m2_addend_re, 18'd0};
  assign addend_im = {m2_addend_im, 18'd0};

  assign plus_re  = prefix_sum(addend_re, m2_product_re,  1'b0);
  assign plus_im  = prefix_sum(addend_im, m2_product_im,  1'b0);
  assign minus_re = prefix_sum(addend_re, ~m2_product_re, 1'b1);
  assign minus_im = prefix_sum(addend_im, ~m2_product_im, 1'b1);

  assign rounded_plus  = {round_result(plus_im,  m2_product_im, m2_addend_im[0]),
                          round_result(plus_re,  m2_product_re, m2_addend_re[0])};
  assign rounded_minus = {round_result(minus_im, m2_product_im, m2_addend_im[0]),
                          round_result(minus_re, m2_product_re, m2_addend_re[0])};
  assign direct        = {m2_direct_im, m2_direct_re};

  // Write back
  assign write_valid   = m2_valid;
  assign write_entry_a = m2_control.entry_a;
  assign write_entry_b = m2_control.entry_b;

  always_comb begin
    case (m2_control.kind)
      KIND_DIF: begin
        write_data_a = direct;
        write_data_b = rounded_plus;
      end
      KIND_DIF_INFLUENCE: begin
        write_data_a = rounded_plus;
        write_data_b = direct;
      end
      default: begin
        write_data_a = rounded_plus;
        write_data_b = rounded_minus;
      end
    endcase
  end

  // ==========================================================================
  // Peak
  // ==========================================================================

  // A clear also drops the results still on their way to the peak, so the
  // peak covers exactly the results written after the clear cycle.

  function automatic logic [15:0] magnitude(logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [15:0] maximum(logic [15:0] first, logic [15:0] second);
    return (first > second) ? first : second;
  endfunction

  logic        result_valid;
  logic [31:0] result_a;
  logic [31:0] result_b;
  logic        pair_valid;
  logic [15:0] pair_a;
  logic [15:0] pair_b;

  always_ff @(posedge clk) begin
    result_valid <= m2_valid && m2_control.last && !rst && !peak_clear;
    result_a     <= write_data_a;
    result_b     <= write_data_b;
  end

  always_ff @(posedge clk) begin
    pair_valid <= result_valid && !rst && !peak_clear;
    pair_a     <= maximum(magnitude(result_a[15:0]), magnitude(result_a[31:16]));
    pair_b     <= maximum(magnitude(result_b[15:0]), magnitude(result_b[31:16]));
  end

  always_ff @(posedge clk) begin
    if (rst || peak_clear) begin
      peak <= '0;
    end else if (pair_valid) begin
      peak <= maximum(peak, maximum(pair_a, pair_b));
    end
  end

  // ==========================================================================
  // Issue order check
  // ==========================================================================

  function automatic logic in_flight(logic [5:0] entry);
    return (r_valid  && (entry == r_control.entry_a  || entry == r_control.entry_b))
        || (a_valid  && (entry == a_control.entry_a  || entry == a_control.entry_b))
        || (m1_valid && (entry == m1_control.entry_a || entry == m1_control.entry_b))
        || (m2_valid && (entry == m2_control.entry_a || entry == m2_control.entry_b));
  endfunction

  always_ff @(posedge clk) begin
    if (issue_valid && !rst) begin
      assert (!in_flight(issue_entry_a) && !in_flight(issue_entry_b));
    end
  end

endmodule
