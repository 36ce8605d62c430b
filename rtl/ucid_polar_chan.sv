// Channel interface: word-pair hold registers on the decode-side soft-bit buffer.
module ucid_polar_chan (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         read,
  input  logic         to_b,
  input  logic [255:0] read_data,
  input  logic [1:0]   slice_mode,
  input  logic [1:0]   slice_index,
  output logic [127:0] slice
);

  logic [255:0] hold_a;
  logic [255:64] hold_b;        // the first quarter is taken from the buffer directly
  logic         read_pending;
  logic         read_to_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_to_b    <= 1'b0;
    end else begin
      read_pending <= read;
      read_to_b    <= to_b;
    end
  end

  logic hold_a_clk;
  logic hold_b_clk;

  ucid_clock_gate u_hold_a_gate (
    .clk         (clk),
    .enable      (read_pending && !read_to_b),
    .test_enable (test_mode),
    .gated_clk   (hold_a_clk)
  );

  ucid_clock_gate u_hold_b_gate (
    .clk         (clk),
    .enable      (read_pending && read_to_b),
    .test_enable (test_mode),
    .gated_clk   (hold_b_clk)
  );

  always_ff @(posedge hold_a_clk) begin
    hold_a <= read_data;
  end

  always_ff @(posedge hold_b_clk) begin
    hold_b <= read_data[255:64];
  end

  // Same slice order as the path units. A pair's first slice takes the
  // second word from the buffer in the cycle after its read.
  always_comb begin
    if (slice_mode == 2'd0) begin
      slice[63:0] = hold_a[64*slice_index +: 64];
      case (slice_index)
        2'd0:    slice[127:64] = read_data[63:0];
        2'd1:    slice[127:64] = hold_b[127:64];
        2'd2:    slice[127:64] = hold_b[191:128];
        default: slice[127:64] = hold_b[255:192];
      endcase
    end else begin
      slice[63:0]   = hold_a[64*slice_index[0] +: 64];
      slice[127:64] = hold_a[128 + 64*slice_index[0] +: 64];
    end
  end

endmodule
