// ============================================================================
// pme_lane_partial.sv  Booth partial products of a two-term sum
// ============================================================================

module pme_lane_partial (
  input  logic [1:0][8:0]   one,
  input  logic [1:0][8:0]   two,
  input  logic [1:0][8:0]   negate,
  input  logic [1:0][18:0]  coefficients,
  output logic [18:0][34:0] rows
);

  localparam int WIDTH  = 35;
  localparam int DIGITS = 9;

  // Sign extension constant
  // Every row carries its sign bit inverted, which adds 2^19 to the row, so
  // this constant takes the added weights off again for both terms.
  function automatic logic [WIDTH-1:0] sign_bias();
    logic [WIDTH-1:0] bias;
    bias = '0;
    for (int term = 0; term < 2; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        bias = bias - (WIDTH'(1) << (19 + 2 * digit));
      end
    end
    return bias;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_BIAS = sign_bias();

  for (genvar term = 0; term < 2; term++) begin : product

    logic [19:0] single;
    logic [19:0] double;

    assign single = {coefficients[term][18], coefficients[term]};
    assign double = {coefficients[term], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : booth

      logic [19:0]      magnitude;
      logic [19:0]      partial;
      logic [WIDTH-1:0] aligned;

      // Selected multiple, ones' complement when negative
      assign magnitude = ({20{one[term][digit]}} & single) | ({20{two[term][digit]}} & double);
      assign partial   = magnitude ^ {20{negate[term][digit]}};
      assign aligned   = WIDTH'({~partial[19], partial[18:0]}) << (2 * digit);

      // The +1 of the previous digit's negation fills the free low bits
      if (digit == 0) begin : first
        assign rows[term*DIGITS + digit] = aligned;
      end else begin : next
        assign rows[term*DIGITS + digit] = aligned | (WIDTH'(negate[term][digit-1]) << (2 * digit - 2));
      end

    end

  end

  // Constant row with both last negation bits
  // SIGN_BIAS is zero below bit 20, so the two bits of weight 2^16 are added
  // there as a half adder.
  assign rows[2*DIGITS] = SIGN_BIAS
                        | (WIDTH'(negate[0][DIGITS-1] ^ negate[1][DIGITS-1]) << 16)
                        | (WIDTH'(negate[0][DIGITS-1] & negate[1][DIGITS-1]) << 17);

endmodule
