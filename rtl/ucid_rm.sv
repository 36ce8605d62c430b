// Reed-Muller (32, A) decoder built on a pipelined fast Hadamard transform.
module ucid_rm (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         start,
  input  logic [3:0]   a_len,
  output logic         buf_rd,
  output logic [5:0]   buf_addr,
  input  logic [255:0] buf_rdata,
  output logic         busy,
  output logic         done,
  output logic [10:0]  bits,
  output logic [12:0]  corr,
  output logic [11:0]  mag,
  output logic [15:0]  cycles
);

  // Pipeline depth from a pass entering the transform to its maximum.
  localparam int DEPTH = 6;

  // CLOCK GATE
  logic gated_clk;

  ucid_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | start | busy),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // JOB SIZE
  // Below A = 6 only outputs 0 to 2^(A-1) - 1 are codewords, all of them in
  // the lower half of the spectrum, so the upper half is never computed.
  logic [4:0]  last_mask;   // number of masks minus one
  logic        both_halves;
  logic [15:0] allowed;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      both_halves <= a_len >= 4'd6;
      case (a_len)
        4'd0, 4'd1: allowed <= 16'h0001;
        4'd2: allowed <= 16'h0003;
        4'd3: allowed <= 16'h000f;
        4'd4: allowed <= 16'h00ff;
        default: allowed <= 16'hffff;
      endcase
      case (a_len)
        4'd7: last_mask <= 5'd1;
        4'd8: last_mask <= 5'd3;
        4'd9: last_mask <= 5'd7;
        4'd10: last_mask <= 5'd15;
        4'd11, 4'd12, 4'd13, 4'd14, 4'd15: last_mask <= 5'd31;
        default: last_mask <= 5'd0;
      endcase
    end
  end

  // BUFFER READ
  logic capture;

  assign buf_addr = 6'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      buf_rd <= 1'b0;
      capture <= 1'b0;
    end else begin
      buf_rd <= start;
      capture <= buf_rd;
    end
  end

  logic [255:0] word;

  always_ff @(posedge gated_clk) begin
    if (capture) word <= buf_rdata;
  end

  // PASS ISSUE
  // The first pass runs the magnitudes through the transform, whose output 0
  // is then MAG. Each mask t = 0, 1, ... follows in one or two passes, lower
  // half of the spectrum first.
  logic       issuing;
  logic       magnitude_pass;
  logic [4:0] mask;
  logic       half;
  logic       last_pass;
  logic       issuing_next;
  logic       magnitude_next;
  logic [4:0] mask_next;
  logic       half_next;

  assign last_pass = !magnitude_pass & (mask == last_mask) & (half | !both_halves);

  always_comb begin
    issuing_next = issuing;
    magnitude_next = magnitude_pass;
    mask_next = mask;
    half_next = half;
    if (capture) begin
      issuing_next = 1'b1;
      magnitude_next = 1'b1;
      mask_next = '0;
      half_next = 1'b0;
    end else if (issuing) begin
      magnitude_next = 1'b0;
      if (last_pass) begin
        issuing_next = 1'b0;
      end else if (!magnitude_pass) begin
        half_next = both_halves & !half;
        if (half | !both_halves) mask_next = mask + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issuing <= 1'b0;
      magnitude_pass <= 1'b0;
      mask <= '0;
      half <= 1'b0;
    end else begin
      issuing <= issuing_next;
      magnitude_pass <= magnitude_next;
      mask <= mask_next;
      half <= half_next;
    end
  end

  // The mask's sign flips are registered with the mask, to keep the parity
  // trees out of the first transform stage.
  logic [255:0] ordered;
  logic [31:0]  flip_next;
  logic [31:0]  flip;

  ucid_rm_basis u_basis (
    .word    (word),
    .mask    (mask_next),
    .ordered (ordered),
    .flip    (flip_next)
  );

  always_ff @(posedge gated_clk) begin
    flip <= flip_next;
  end

  // TRANSFORM AND MAXIMUM
  logic [15:0][12:0] spectrum;
  logic [11:0]       best_magnitude;
  logic              best_negative;
  logic [3:0]        best_index;

  ucid_rm_fht u_fht (
    .clk       (gated_clk),
    .ordered   (ordered),
    .flip      (flip),
    .magnitude (magnitude_pass),
    .half      (half),
    .spectrum  (spectrum)
  );

  ucid_rm_max u_max (
    .clk            (gated_clk),
    .spectrum       (spectrum),
    .allowed        (allowed),
    .best_magnitude (best_magnitude),
    .best_negative  (best_negative),
    .best_index     (best_index)
  );

  // PASS TAGS
  logic [DEPTH-1:0]      tag_valid;
  logic [DEPTH-1:0]      tag_magnitude;
  logic [DEPTH-1:0]      tag_last;
  logic [DEPTH-1:0]      tag_half;
  logic [DEPTH-1:0][4:0] tag_mask;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-2:0], issuing};
    end
    tag_magnitude <= {tag_magnitude[DEPTH-2:0], magnitude_pass};
    tag_last <= {tag_last[DEPTH-2:0], last_pass};
    tag_half <= {tag_half[DEPTH-2:0], half};
    tag_mask <= {tag_mask[DEPTH-2:0], mask};
  end

  // DECISION
  // Output 0 of the magnitude pass leaves the transform three stages into the
  // pipeline, where MAG is taken. Later passes replace the decision only when
  // strictly larger, which keeps the first maximum in (t, w) order.
  logic mask_pass;
  logic first_pass;

  assign mask_pass = tag_valid[DEPTH-1] & !tag_magnitude[DEPTH-1];
  assign first_pass = (tag_mask[DEPTH-1] == 5'd0) & !tag_half[DEPTH-1];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mag <= '0;
    end else if (tag_valid[2] & tag_magnitude[2]) begin
      mag <= spectrum[0][11:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      corr <= '0;
      bits <= '0;
    end else if (mask_pass & (first_pass | ({1'b0, best_magnitude} > corr))) begin
      corr <= {1'b0, best_magnitude};
      bits <= {tag_mask[DEPTH-1], tag_half[DEPTH-1], best_index, best_negative};
    end
  end

  // HANDSHAKE AND CYCLE COUNT
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      cycles <= '0;
    end else if (start) begin
      busy <= 1'b1;
      cycles <= 16'd1;
    end else if (done) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (busy) begin
      done <= mask_pass & tag_last[DEPTH-1];
      cycles <= cycles + 16'd1;
    end
  end

endmodule
