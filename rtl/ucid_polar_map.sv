// Frozen, information and parity-check map of a code block from the reliability sequence.
module ucid_polar_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [3:0]  n_log,
  input  logic [9:0]  k_r,
  input  logic [13:0] e_r,
  input  logic [1:0]  sel_mode,
  input  logic [1:0]  n_pc,
  input  logic        n_pc_wm,
  output logic        ready,
  // row lookup, eight indices a row, answer two cycles later
  input  logic [6:0]  lookup_row,
  output logic [15:0] lookup_kind,   // two bits an index: 0 frozen, 1 PC, 2 information
  output logic [7:0]  lookup_early   // punctured or shortened by rate matching
);

  localparam logic [1:0] MODE_PUNCTURE = 2'd1;
  localparam logic [1:0] MODE_SHORTEN  = 2'd2;

  // PARAMETERS
  logic [10:0] size;
  logic [13:0] punctured;          // N - E_r when puncturing
  logic [13:0] low_limit;          // indices below it are frozen when puncturing
  logic [1:0]  pc_low;             // n_PC - n_PC^wm
  logic [15:0] three_quarter;
  logic [15:0] nine_sixteenth;

  assign size           = 11'd1 << n_log;
  assign three_quarter  = 16'(3 * size) - 16'(2 * e_r);
  assign nine_sixteenth = 16'(9 * size) - 16'(4 * e_r);

  always_ff @(posedge clk) begin
    punctured <= 14'(size) - e_r;
    if (16'(4 * e_r) >= 16'(3 * size)) begin
      low_limit <= 14'((three_quarter + 16'd3) >> 2);
    end else begin
      low_limit <= 14'((nine_sixteenth + 16'd15) >> 4);
    end
    pc_low <= n_pc - 2'(n_pc_wm);
  end

  function automatic logic frozen_early(input logic [9:0] index, input logic [9:0] position,
                                        input logic [1:0] mode, input logic [13:0] rate_length,
                                        input logic [13:0] cut, input logic [13:0] limit);
    if (mode == MODE_PUNCTURE) begin
      return (14'(position) < cut) || (14'(index) < limit);
    end else if (mode == MODE_SHORTEN) begin
      return 14'(position) >= rate_length;
    end
    return 1'b0;
  endfunction

  function automatic logic [3:0] row_weight(input logic [9:0] index);
    logic [3:0] count;
    count = '0;
    for (int b = 0; b < 10; b++) begin
      count = count + {3'd0, index[b]};
    end
    return count;
  endfunction

  // WALK
  // Three steps a row: ROM, eligibility, then the counts. The counts keep
  // what is left to find, so that each lane compares a 4-bit prefix only.
  logic              walking;
  logic [6:0]        walk_row;
  logic              walk_valid_q;
  logic [6:0]        walk_row_q;
  logic [79:0]       walk_data;
  logic [79:0]       walk_data_q;
  logic              count_valid_q;
  logic [6:0]        count_row_q;
  logic [79:0]       count_data_q;
  logic [7:0]        eligible_q;
  logic signed [11:0] remaining;    // K_r + n_PC less the indices found
  logic signed [11:0] info_left;    // K_r less the indices found
  logic [9:0]        threshold;
  logic [2:0][9:0]   pc_index;
  logic [2:0]        pc_valid;
  logic [9:0]        weight_index;
  logic [3:0]        weight_best;
  logic              weight_valid;
  logic              found;

  ucid_polar_walk_rom u_walk_rom (
    .row  (walk_row),
    .data (walk_data)
  );

  logic [7:0][9:0] walk_position;
  logic [7:0]      eligible;

  for (genvar lane = 0; lane < 8; lane++) begin : g_walk
    ucid_polar_jinv u_jinv (
      .n_log    (n_log),
      .index    (walk_data_q[10*lane +: 10]),
      .position (walk_position[lane])
    );
    assign eligible[lane] = ((walk_data_q[10*lane +: 10] >> n_log) == '0)
                            && !frozen_early(walk_data_q[10*lane +: 10], walk_position[lane],
                                             sel_mode, e_r, punctured, low_limit);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking       <= 1'b0;
      walk_valid_q  <= 1'b0;
      count_valid_q <= 1'b0;
      ready         <= 1'b0;
    end else if (start) begin
      walking       <= 1'b1;
      walk_valid_q  <= 1'b0;
      count_valid_q <= 1'b0;
      ready         <= 1'b0;
      walk_row      <= '0;
    end else begin
      walk_valid_q  <= walking;
      count_valid_q <= walk_valid_q;
      if (walking) begin
        walk_row <= walk_row + 7'd1;
        if (walk_row == 7'd127) begin
          walking <= 1'b0;
        end
      end
      if (found || (count_valid_q && count_row_q == 7'd127)) begin
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_data_q  <= walk_data;
    walk_row_q   <= walk_row;
    count_data_q <= walk_data_q;
    count_row_q  <= walk_row_q;
    eligible_q   <= eligible;
  end

  logic [7:0][3:0] prefix;

  always_comb begin
    logic [3:0] running;
    running = '0;
    for (int lane = 0; lane < 8; lane++) begin
      running      = running + {3'd0, eligible_q[lane]};
      prefix[lane] = running;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining    <= 12'(k_r) + 12'(n_pc);
      info_left    <= 12'(k_r);
      threshold    <= '0;
      pc_valid     <= '0;
      weight_valid <= 1'b0;
      weight_best  <= '0;
      found        <= 1'b0;
    end else if (count_valid_q && !found) begin
      remaining <= remaining - 12'(prefix[7]);
      info_left <= info_left - 12'(prefix[7]);
      for (int lane = 0; lane < 8; lane++) begin
        logic signed [11:0] from_end;
        from_end = remaining - 12'(prefix[lane]);
        if (eligible_q[lane] && from_end == '0) begin
          threshold <= 10'd1023 - {count_row_q, 3'd0} - 10'(lane);
          found     <= 1'b1;
        end
        if (eligible_q[lane] && from_end >= 0 && from_end < signed'({10'd0, pc_low})) begin
          pc_index[from_end[1:0]] <= count_data_q[10*lane +: 10];
          pc_valid[from_end[1:0]] <= 1'b1;
        end
      end
      if (n_pc_wm) begin
        logic [3:0] best;
        logic [9:0] best_index;
        logic       have;
        best       = weight_best;
        best_index = weight_index;
        have       = weight_valid;
        for (int lane = 0; lane < 8; lane++) begin
          logic [3:0] weight;
          weight = row_weight(count_data_q[10*lane +: 10]);
          if (eligible_q[lane] && info_left >= signed'({8'd0, prefix[lane]}) && (!have || weight < best)) begin
            best       = weight;
            best_index = count_data_q[10*lane +: 10];
            have       = 1'b1;
          end
        end
        weight_best  <= best;
        weight_index <= best_index;
        weight_valid <= have;
      end
    end
  end

  // LOOKUP
  logic [6:0]  lookup_row_q;
  logic [79:0] rank_data;
  logic [79:0] rank_data_q;

  ucid_polar_rank_rom u_rank_rom (
    .row  (lookup_row),
    .data (rank_data)
  );

  always_ff @(posedge clk) begin
    lookup_row_q <= lookup_row;
    rank_data_q  <= rank_data;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lookup
    logic [9:0] index;
    logic [9:0] position;
    logic       early;
    logic       in_set;
    logic       is_pc;

    assign index = {lookup_row_q, 3'(lane)};

    ucid_polar_jinv u_jinv (
      .n_log    (n_log),
      .index    (index),
      .position (position)
    );

    assign early  = frozen_early(index, position, sel_mode, e_r, punctured, low_limit);
    assign in_set = ((index >> n_log) == '0) && !early && rank_data_q[10*lane +: 10] >= threshold;
    assign is_pc  = (pc_valid[0] && pc_index[0] == index) || (pc_valid[1] && pc_index[1] == index)
                    || (pc_valid[2] && pc_index[2] == index)
                    || (n_pc_wm && weight_valid && weight_index == index);

    always_ff @(posedge clk) begin
      lookup_early[lane] <= early;
      if (!in_set) begin
        lookup_kind[2*lane +: 2] <= 2'd0;
      end else if (is_pc) begin
        lookup_kind[2*lane +: 2] <= 2'd1;
      end else begin
        lookup_kind[2*lane +: 2] <= 2'd2;
      end
    end
  end

endmodule
