// Rate-matcher position of a mother-code index (inverse sub-block interleaver).
module ucid_polar_jinv (
  input  logic [3:0] n_log,
  input  logic [9:0] index,
  output logic [9:0] position
);

  logic [4:0] block;
  logic [4:0] block_position;
  logic [9:0] offset_mask;

  assign block       = 5'(index >> (n_log - 4'd5));
  assign offset_mask = 10'((11'd1 << (n_log - 4'd5)) - 11'd1);

  ucid_polar_pinv_rom u_rom (
    .block    (block),
    .position (block_position)
  );

  assign position = 10'({5'd0, block_position} << (n_log - 4'd5)) | (index & offset_mask);

endmodule
