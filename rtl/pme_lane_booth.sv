// ============================================================================
// pme_lane_booth.sv  Radix-4 Booth recoder of a 17-bit point
// ============================================================================

module pme_lane_booth (
  input  logic [16:0] point,
  output logic [8:0]  one,
  output logic [8:0]  two,
  output logic [8:0]  negate
);

  logic [18:0] extended;

  assign extended = {point[16], point, 1'b0};

  for (genvar digit = 0; digit < 9; digit++) begin : recode

    logic [2:0] window;

    assign window = extended[2*digit +: 3];

    // A window of 111 is minus zero and gives the all-ones row plus one
    assign one[digit]    = window[1] ^ window[0];
    assign two[digit]    = (window == 3'b100) || (window == 3'b011);
    assign negate[digit] = window[2];

  end

endmodule
