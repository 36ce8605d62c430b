// One sign-magnitude LLR processor: min-sum f or saturating g.
module ucid_path_lane (
  input  logic       g_mode,
  input  logic [7:0] first,   // alpha[j]
  input  logic [7:0] second,  // alpha[j + h]
  input  logic       beta,    // left partial sum bit for g
  output logic [7:0] result
);

  logic       sign_a;
  logic       sign_b;
  logic [6:0] mag_a;
  logic [6:0] mag_b;
  logic       a_larger;
  logic [7:0] mag_sum;
  logic [6:0] mag_diff;
  logic       sign_f;
  logic [6:0] mag_f;
  logic       sign_g;
  logic [6:0] mag_g;

  assign sign_a = first[7];
  assign sign_b = second[7];
  assign mag_a  = first[6:0];
  assign mag_b  = second[6:0];

  assign a_larger = mag_a > mag_b;
  assign mag_sum  = {1'b0, mag_a} + {1'b0, mag_b};
  assign mag_diff = a_larger ? (mag_a - mag_b) : (mag_b - mag_a);

  // MIN-SUM F
  assign mag_f  = a_larger ? mag_b : mag_a;
  assign sign_f = (sign_a ^ sign_b) && (mag_f != '0);

  // G, with the sign of a flipped when beta is 1
  always_comb begin
    if ((sign_a ^ beta) == sign_b) begin
      mag_g  = mag_sum[7] ? 7'd127 : mag_sum[6:0];
      sign_g = sign_b;
    end else begin
      mag_g  = mag_diff;
      sign_g = a_larger ? (sign_a ^ beta) : sign_b;
    end
  end

  assign result = g_mode ? {sign_g && (mag_g != '0), mag_g} : {sign_f, mag_f};

endmodule
