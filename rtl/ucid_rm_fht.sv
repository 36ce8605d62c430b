// Half of a 32-point fast Hadamard transform a cycle, in three pipeline stages.
module ucid_rm_fht (
  input  logic              clk,
  input  logic [255:0]      ordered,   // sign and magnitude, FHT input order
  input  logic [31:0]       flip,      // sign flips of the mask
  input  logic              magnitude, // all signs positive
  input  logic              half,      // 0: outputs 0 to 15, 1: outputs 16 to 31
  output logic [15:0][12:0] spectrum   // two's complement, registered
);

  // SIGN AND MAGNITUDE TO TWO'S COMPLEMENT
  // The upper half of the inputs enters the first butterfly negated for
  // outputs 16 to 31, which is a flip of its sign bit.
  logic [31:0][7:0] value;
  logic [31:0]      negative;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      negative[k] = (ordered[8*k+7] & !magnitude) ^ flip[k] ^ (half & (k >= 16));
      value[k] = negative[k] ? 8'd0 - {1'b0, ordered[8*k+6 -: 7]} : {1'b0, ordered[8*k+6 -: 7]};
    end
  end

  // LAYER 16
  logic [15:0][8:0] layer16;
  logic [15:0][8:0] layer16_q;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      layer16[k] = {value[k][7], value[k]} + {value[k+16][7], value[k+16]};
    end
  end

  always_ff @(posedge clk) begin
    layer16_q <= layer16;
  end

  // LAYERS 1 AND 2
  logic [15:0][9:0] layer1;
  logic [15:0][10:0] layer2;
  logic [15:0][10:0] layer2_q;

  always_comb begin
    for (int k = 0; k < 16; k += 2) begin
      layer1[k] = {layer16_q[k][8], layer16_q[k]} + {layer16_q[k+1][8], layer16_q[k+1]};
      layer1[k+1] = {layer16_q[k][8], layer16_q[k]} - {layer16_q[k+1][8], layer16_q[k+1]};
    end
    for (int base = 0; base < 16; base += 4) begin
      for (int k = base; k < base + 2; k++) begin
        layer2[k] = {layer1[k][9], layer1[k]} + {layer1[k+2][9], layer1[k+2]};
        layer2[k+2] = {layer1[k][9], layer1[k]} - {layer1[k+2][9], layer1[k+2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    layer2_q <= layer2;
  end

  // LAYERS 4 AND 8
  logic [15:0][11:0] layer4;
  logic [15:0][12:0] layer8;

  always_comb begin
    for (int base = 0; base < 16; base += 8) begin
      for (int k = base; k < base + 4; k++) begin
        layer4[k] = {layer2_q[k][10], layer2_q[k]} + {layer2_q[k+4][10], layer2_q[k+4]};
        layer4[k+4] = {layer2_q[k][10], layer2_q[k]} - {layer2_q[k+4][10], layer2_q[k+4]};
      end
    end
    for (int k = 0; k < 8; k++) begin
      layer8[k] = {layer4[k][11], layer4[k]} + {layer4[k+8][11], layer4[k+8]};
      layer8[k+8] = {layer4[k][11], layer4[k]} - {layer4[k+8][11], layer4[k+8]};
    end
  end

  always_ff @(posedge clk) begin
    spectrum <= layer8;
  end

endmodule
