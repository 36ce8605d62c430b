// First largest magnitude of a 16-point spectrum, in three pipeline stages.
module ucid_rm_max (
  input  logic              clk,
  input  logic [15:0][12:0] spectrum,      // two's complement
  input  logic [15:0]       allowed,       // outputs that are codewords of the code
  output logic [11:0]       best_magnitude,
  output logic              best_negative,
  output logic [3:0]        best_index
);

  // MAGNITUDES
  logic [15:0][11:0] magnitude;
  logic [15:0]       negative;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      negative[k] = spectrum[k][12];
      magnitude[k] = spectrum[k][12] ? 12'(13'd0 - spectrum[k]) : spectrum[k][11:0];
    end
  end

  // LEVEL 1, 16 TO 8
  // An output that is not allowed loses to every allowed one, and a tie goes
  // to the lower index, so the first largest output wins.
  logic [7:0][11:0] level1_magnitude;
  logic [7:0]       level1_negative;
  logic [7:0]       level1_allowed;
  logic [7:0]       level1_index;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if ({allowed[2*k], magnitude[2*k]} >= {allowed[2*k+1], magnitude[2*k+1]}) begin
        level1_magnitude[k] <= magnitude[2*k];
        level1_negative[k] <= negative[2*k];
        level1_allowed[k] <= allowed[2*k];
        level1_index[k] <= 1'b0;
      end else begin
        level1_magnitude[k] <= magnitude[2*k+1];
        level1_negative[k] <= negative[2*k+1];
        level1_allowed[k] <= allowed[2*k+1];
        level1_index[k] <= 1'b1;
      end
    end
  end

  // LEVELS 2 AND 3, 8 TO 2
  logic [3:0][11:0] level2_magnitude;
  logic [3:0]       level2_negative;
  logic [3:0]       level2_allowed;
  logic [3:0][1:0]  level2_index;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if ({level1_allowed[2*k], level1_magnitude[2*k]} >= {level1_allowed[2*k+1], level1_magnitude[2*k+1]}) begin
        level2_magnitude[k] = level1_magnitude[2*k];
        level2_negative[k] = level1_negative[2*k];
        level2_allowed[k] = level1_allowed[2*k];
        level2_index[k] = {1'b0, level1_index[2*k]};
      end else begin
        level2_magnitude[k] = level1_magnitude[2*k+1];
        level2_negative[k] = level1_negative[2*k+1];
        level2_allowed[k] = level1_allowed[2*k+1];
        level2_index[k] = {1'b1, level1_index[2*k+1]};
      end
    end
  end

  logic [1:0][11:0] level3_magnitude;
  logic [1:0]       level3_negative;
  logic [1:0]       level3_allowed;
  logic [1:0][2:0]  level3_index;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if ({level2_allowed[2*k], level2_magnitude[2*k]} >= {level2_allowed[2*k+1], level2_magnitude[2*k+1]}) begin
        level3_magnitude[k] <= level2_magnitude[2*k];
        level3_negative[k] <= level2_negative[2*k];
        level3_allowed[k] <= level2_allowed[2*k];
        level3_index[k] <= {1'b0, level2_index[2*k]};
      end else begin
        level3_magnitude[k] <= level2_magnitude[2*k+1];
        level3_negative[k] <= level2_negative[2*k+1];
        level3_allowed[k] <= level2_allowed[2*k+1];
        level3_index[k] <= {1'b1, level2_index[2*k+1]};
      end
    end
  end

  // LEVEL 4, 2 TO 1
  always_ff @(posedge clk) begin
    if ({level3_allowed[0], level3_magnitude[0]} >= {level3_allowed[1], level3_magnitude[1]}) begin
      best_magnitude <= level3_magnitude[0];
      best_negative <= level3_negative[0];
      best_index <= {1'b0, level3_index[0]};
    end else begin
      best_magnitude <= level3_magnitude[1];
      best_negative <= level3_negative[1];
      best_index <= {1'b1, level3_index[1]};
    end
  end

endmodule
