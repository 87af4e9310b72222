// ============================================================================
// pme_twiddle.sv  Q1.15 twiddle factors of W16
// ============================================================================

module pme_twiddle (
  input  logic [2:0]         exponent,
  input  logic               conjugate,
  output logic signed [16:0] twiddle_re,
  output logic signed [16:0] twiddle_im
);

  // Real part
  always_comb begin
    case (exponent)
      3'd0:    twiddle_re =  17'sd32768;
      3'd1:    twiddle_re =  17'sd30274;
      3'd2:    twiddle_re =  17'sd23170;
      3'd3:    twiddle_re =  17'sd12540;
      3'd4:    twiddle_re =  17'sd0;
      3'd5:    twiddle_re = -17'sd12540;
      3'd6:    twiddle_re = -17'sd23170;
      default: twiddle_re = -17'sd30274;
    endcase
  end

  // Imaginary part, negated for the conjugate
  always_comb begin
    case ({conjugate, exponent})
      4'b0_000: twiddle_im =  17'sd0;
      4'b0_001: twiddle_im = -17'sd12540;
      4'b0_010: twiddle_im = -17'sd23170;
      4'b0_011: twiddle_im = -17'sd30274;
      4'b0_100: twiddle_im = -17'sd32768;
      4'b0_101: twiddle_im = -17'sd30274;
      4'b0_110: twiddle_im = -17'sd23170;
      4'b0_111: twiddle_im = -17'sd12540;
      4'b1_000: twiddle_im =  17'sd0;
      4'b1_001: twiddle_im =  17'sd12540;
      4'b1_010: twiddle_im =  17'sd23170;
      4'b1_011: twiddle_im =  17'sd30274;
      4'b1_100: twiddle_im =  17'sd32768;
      4'b1_101: twiddle_im =  17'sd30274;
      4'b1_110: twiddle_im =  17'sd23170;
      default:  twiddle_im =  17'sd12540;
    endcase
  end

endmodule
