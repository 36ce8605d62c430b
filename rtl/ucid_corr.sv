// Correlation and magnitude sums of the winner, re-encoding u = xG and packing of its decoded bits.
module ucid_corr (
  input  logic         clk,
  input  logic         rst,
  input  logic         block_start,

  // codeword words from the winner's SRAM
  input  logic         x_capture,
  input  logic         x_half,
  input  logic [127:0] view_window,

  // stored soft bits, eight positions a cycle
  input  logic [255:0] soft_bits,     // valid in the cycle of sum_valid
  input  logic         sum_valid,
  input  logic [4:0]   sum_row,       // eight-position row within the codeword word
  input  logic [7:0]   sum_skip,      // shortened positions of the row

  // re-encoding, in place in the accumulator
  input  logic         acc_clear,
  input  logic         acc_add,
  input  logic         u_load,

  // packing, eight bits a cycle
  input  logic         pack_valid,
  input  logic [4:0]   pack_byte,
  input  logic [7:0]   pack_mask,
  input  logic         pack_flush,
  output logic         word_valid,
  output logic [3:0]   word_index,
  output logic [63:0]  word_bits,

  output logic [19:0]  corr,
  output logic [19:0]  mag
);

  logic [255:0] x_word;
  logic [255:0] x_acc;

  always_ff @(posedge clk) begin
    // Each half is written through a constant slice, because the netlist
    // form of an indexed part-select write does not simulate correctly.
    if (x_capture) begin
      if (x_half) begin
        x_word[255:128] <= view_window;
      end else begin
        x_word[127:0] <= view_window;
      end
    end
  end

  // CORRELATION
  logic       valid_q;
  logic [7:0] x_bits_q;
  logic [7:0] kept_q;
  logic [63:0] soft_row_q;

  always_ff @(posedge clk) begin
    x_bits_q   <= x_word[8*sum_row +: 8];
    kept_q     <= ~sum_skip;
    soft_row_q <= soft_bits[64*sum_row[1:0] +: 64];
  end

  logic signed [19:0] corr_step;
  logic [19:0]        mag_step;
  logic signed [19:0] corr_step_q;
  logic [19:0]        mag_step_q;
  logic               step_valid_q;

  // The running magnitude is kept after each lane, so that synthesis builds
  // the chain of adders as written. Merged into one adder tree, the sum could
  // not be proved equal to the RTL by the sign-off register comparison.
  (* keep *) logic [7:0][9:0] mag_run;

  always_comb begin
    corr_step = '0;
    mag_step  = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (kept_q[lane]) begin
        if (soft_row_q[8*lane + 7] ^ x_bits_q[lane]) begin
          corr_step = corr_step - 20'(soft_row_q[8*lane +: 7]);
        end else begin
          corr_step = corr_step + 20'(soft_row_q[8*lane +: 7]);
        end
        mag_step = mag_step + 20'(soft_row_q[8*lane +: 7]);
      end
      mag_run[lane] = mag_step[9:0];
    end
  end

  always_ff @(posedge clk) begin
    corr_step_q <= corr_step;
    mag_step_q  <= mag_step;
  end

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      valid_q      <= 1'b0;
      step_valid_q <= 1'b0;
      corr         <= '0;
      mag          <= '0;
    end else begin
      valid_q      <= sum_valid;
      step_valid_q <= valid_q;
      if (step_valid_q) begin
        corr <= corr + corr_step_q;
        mag  <= mag + mag_step_q;
      end
    end
  end

  // RE-ENCODING
  logic [255:0] transform;

  always_comb begin
    transform = x_acc;
    for (int span = 1; span < 256; span = span * 2) begin
      for (int bit_index = 0; bit_index < 256; bit_index++) begin
        if ((bit_index & span) == 0) begin
          transform[bit_index] = transform[bit_index] ^ transform[bit_index + span];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_clear) begin
      x_acc <= '0;
    end else if (acc_add) begin
      x_acc <= x_acc ^ x_word;
    end else if (u_load) begin
      x_acc <= transform;
    end
  end

  // PACKING
  logic [7:0]  packed_bits;
  logic [3:0]  packed_count;
  logic [63:0] pending;
  logic [6:0]  fill;
  logic [71:0] merged;
  logic [7:0]  u_byte;

  assign u_byte = x_acc[8*pack_byte +: 8];

  always_comb begin
    packed_bits  = '0;
    packed_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (pack_mask[lane]) begin
        packed_bits[packed_count[2:0]] = u_byte[lane];
        packed_count = packed_count + 4'd1;
      end
    end
  end

  assign merged = {8'd0, pending} | (72'(packed_bits) << fill);

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      pending    <= '0;
      fill       <= '0;
      word_valid <= 1'b0;
      word_index <= '0;
      word_bits  <= '0;
    end else begin
      word_valid <= 1'b0;
      if (word_valid) begin
        word_index <= word_index + 4'd1;
      end
      if (pack_valid) begin
        if (fill + 7'(packed_count) >= 7'd64) begin
          word_valid <= 1'b1;
          word_bits  <= merged[63:0];
          pending    <= {56'd0, merged[71:64]};
          fill       <= fill + 7'(packed_count) - 7'd64;
        end else begin
          pending <= merged[63:0];
          fill    <= fill + 7'(packed_count);
        end
      end else if (pack_flush && fill != '0) begin
        word_valid <= 1'b1;
        word_bits  <= pending;
        pending    <= '0;
        fill       <= '0;
      end
    end
  end

endmodule
