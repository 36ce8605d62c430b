// Metric update and prune of 2L candidates to L survivors in rank order.
module ucid_prune #(
  parameter int LIST_SIZE = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        block_start,
  input  logic                        leaf_capture,   // leaf values valid this cycle
  input  logic [LIST_SIZE-1:0][7:0]   leaf_value,
  input  logic                        leaf_valid,     // metric update this cycle
  input  logic [1:0]                  leaf_kind,
  input  logic [LIST_SIZE-1:0]        pc_bit,
  output logic [LIST_SIZE-1:0][2:0]   map_parent,
  output logic [LIST_SIZE-1:0]        map_bit,
  input  logic [LIST_SIZE-1:0][10:0]  row_crc,
  input  logic                        crc11,
  input  logic                        winner_start,
  output logic                        winner_ready,
  output logic [2:0]                  winner,
  output logic                        winner_crc_ok
);

  localparam int L = LIST_SIZE;
  localparam int C = 2 * LIST_SIZE;
  localparam int PW = $clog2(LIST_SIZE);   // slot bits in use

  localparam logic [1:0] KIND_PC   = 2'd1;
  localparam logic [1:0] KIND_INFO = 2'd2;

  logic [L-1:0][7:0]  leaf_q;
  logic [L-1:0][11:0] metric;
  logic [L-1:0]       active;
  logic [11:0]        metric_min;
  logic [C-1:0][11:0] candidate;
  logic [C-1:0]       candidate_valid;
  logic               rank_pending;

  always_ff @(posedge clk) begin
    if (leaf_capture) begin
      leaf_q <= leaf_value;
    end
  end

  // METRIC UPDATE
  function automatic logic [11:0] add_penalty(input logic [11:0] base, input logic [6:0] penalty);
    logic [12:0] sum;
    sum = {1'b0, base} + {6'd0, penalty};
    return sum[12] ? 12'd4095 : sum[11:0];
  endfunction

  logic [L-1:0][11:0] normalized;
  logic [L-1:0][11:0] metric_frozen;
  logic [L-1:0][11:0] metric_zero;
  logic [L-1:0][11:0] metric_one;

  always_comb begin
    for (int l = 0; l < L; l++) begin
      logic       hard;
      logic       forced;
      logic [6:0] magnitude;
      normalized[l] = metric[l] - metric_min;
      hard          = leaf_q[l][7];
      magnitude     = leaf_q[l][6:0];
      forced        = (leaf_kind == KIND_PC) && pc_bit[l];
      metric_frozen[l] = add_penalty(normalized[l], (forced != hard) ? magnitude : 7'd0);
      metric_zero[l]   = add_penalty(normalized[l], hard ? magnitude : 7'd0);
      metric_one[l]    = add_penalty(normalized[l], hard ? 7'd0 : magnitude);
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_valid && leaf_kind == KIND_INFO) begin
      for (int l = 0; l < L; l++) begin
        candidate[2*l]   <= metric_zero[l];
        candidate[2*l+1] <= metric_one[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      candidate_valid <= '0;
      rank_pending    <= 1'b0;
    end else begin
      rank_pending <= leaf_valid && leaf_kind == KIND_INFO;
      if (leaf_valid && leaf_kind == KIND_INFO) begin
        for (int l = 0; l < L; l++) begin
          candidate_valid[2*l]   <= active[l];
          candidate_valid[2*l+1] <= active[l];
        end
      end
    end
  end

  // RANKING
  // Candidate c beats d when its metric is lower, or equal with a lower
  // index, since the index orders slot first and bit second.
  logic [C-1:0][C-1:0] beats;
  logic [C-1:0][4:0]   rank;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      for (int d = 0; d < C; d++) begin
        if (c == d) begin
          beats[c][d] = 1'b0;
        end else if (!candidate_valid[c]) begin
          beats[c][d] = 1'b0;
        end else if (!candidate_valid[d]) begin
          beats[c][d] = 1'b1;
        end else if (c < d) begin
          beats[c][d] = candidate[c] <= candidate[d];
        end else begin
          beats[c][d] = candidate[c] < candidate[d];
        end
      end
    end
    for (int c = 0; c < C; c++) begin
      rank[c] = '0;
      for (int d = 0; d < C; d++) begin
        rank[c] = rank[c] + {4'd0, beats[d][c]};
      end
    end
  end

  logic [L-1:0][2:0]  parent_next;
  logic [L-1:0]       bit_next;
  logic [L-1:0][11:0] metric_next;
  logic [L-1:0]       active_next;

  always_comb begin
    for (int k = 0; k < L; k++) begin
      parent_next[k] = '0;
      bit_next[k]    = 1'b0;
      metric_next[k] = '0;
      active_next[k] = 1'b0;
      for (int c = 0; c < C; c++) begin
        if (candidate_valid[c] && rank[c] == k[4:0]) begin
          parent_next[k] = parent_next[k] | c[3:1];
          bit_next[k]    = bit_next[k] | c[0];
          metric_next[k] = metric_next[k] | candidate[c];
          active_next[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_pending) begin
      map_parent <= parent_next;
      map_bit    <= bit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      for (int l = 0; l < L; l++) begin
        metric[l] <= '0;
      end
      active <= {{(L-1){1'b0}}, 1'b1};
    end else if (rank_pending) begin
      metric <= metric_next;
      active <= active_next;
    end else if (leaf_valid && leaf_kind != KIND_INFO) begin
      metric <= metric_frozen;
    end
  end

  // SMALLEST ACTIVE METRIC
  // Two steps, pairs then the rest, so a frozen leaf comes every third cycle.
  localparam int PAIRS = (L + 1) / 2;

  logic [PAIRS-1:0][11:0] pair_min;
  logic [3:0][11:0]       quad;      // pair minima, unused places at the maximum

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [11:0] left;
      logic [11:0] right;
      left  = active[2*pair] ? metric[2*pair] : 12'd4095;
      right = 12'd4095;
      if (2*pair + 1 < L) begin
        right = active[2*pair+1] ? metric[2*pair+1] : 12'd4095;
      end
      pair_min[pair] <= (right < left) ? right : left;
    end
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      quad[pair] = (pair < PAIRS) ? pair_min[pair] : 12'd4095;
    end
  end

  always_ff @(posedge clk) begin
    logic [11:0] low;
    logic [11:0] high;
    low  = (quad[1] < quad[0]) ? quad[1] : quad[0];
    high = (quad[3] < quad[2]) ? quad[3] : quad[2];
    metric_min <= (high < low) ? high : low;
  end

  // WINNER
  // One slot a cycle: CRC pass first, then the lower metric, then the lower slot.
  logic [2:0]  scan_slot;
  logic        scanning;
  logic        best_found;
  logic        best_ok;
  logic [11:0] best_metric;
  logic        slot_ok;

  assign slot_ok = crc11 ? (row_crc[scan_slot] == '0) : (row_crc[scan_slot][5:0] == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning     <= 1'b0;
      winner_ready <= 1'b0;
    end else if (winner_start) begin
      scanning     <= 1'b1;
      winner_ready <= 1'b0;
      scan_slot    <= '0;
      best_found   <= 1'b0;
    end else if (scanning) begin
      scan_slot <= scan_slot + 3'd1;
      if (active[scan_slot[PW-1:0]] && (!best_found || (slot_ok && !best_ok)
                                || (slot_ok == best_ok && metric[scan_slot] < best_metric))) begin
        best_found    <= 1'b1;
        best_ok       <= slot_ok;
        best_metric   <= metric[scan_slot];
        winner        <= scan_slot;
        winner_crc_ok <= slot_ok;
      end
      if (scan_slot == 3'(L - 1)) begin
        scanning     <= 1'b0;
        winner_ready <= 1'b1;
      end
    end
  end

endmodule
