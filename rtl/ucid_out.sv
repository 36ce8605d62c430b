// Result packets on the result stream.
module ucid_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // result from the sequencer, held until res_done
  input  logic         res_valid,
  input  logic [7:0]   res_tag,
  input  logic [2:0]   res_format,
  input  logic [10:0]  res_a_len,
  input  logic [2:0]   res_status,
  input  logic         res_polar,
  input  logic         res_two_cb,
  input  logic         res_filler,
  input  logic [15:0]  res_cycles,
  input  logic [19:0]  res_corr,
  input  logic [19:0]  res_mag,
  input  logic [10:0]  res_rm_bits,
  output logic         res_done,

  // decoded polar bits
  output logic         bits_rd,
  output logic         bits_cb,
  output logic [3:0]   bits_word,
  input  logic         bits_valid,
  input  logic [63:0]  bits_rdata,

  // result stream
  output logic [63:0]  m_res_tdata,
  output logic         res_out_valid,       // before the reset gate at the top
  output logic         m_res_tlast,
  input  logic         m_res_tready,

  output logic         count_job,
  output logic         count_dtx,
  output logic         count_crc_fail,
  output logic         count_error,
  output logic         busy
);

  localparam logic [2:0] STATUS_DTX      = 3'd1;
  localparam logic [2:0] STATUS_CRC_FAIL = 3'd2;
  localparam logic [2:0] STATUS_DESC     = 3'd3;
  localparam logic [2:0] STATUS_PACKET   = 3'd4;
  localparam logic [2:0] STATUS_ABORT    = 3'd5;

  typedef enum logic [3:0] {
    OUT_ABORT,
    OUT_IDLE,
    OUT_HEADER,
    OUT_METRIC,
    OUT_RM,
    OUT_REQUEST,
    OUT_WAIT,
    OUT_SHIFT,
    OUT_APPEND,
    OUT_FLUSH,
    OUT_END
  } out_t;

  out_t state;
  logic out_clk;
  logic active;

  ucid_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active || res_valid || rst),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  // PAYLOAD GEOMETRY

  logic [9:0]  block_bits;                  // payload bits per code block, filler included
  logic [3:0]  block_last_word;
  logic [4:0]  beats_last;                  // payload beats minus one

  always_ff @(posedge out_clk) begin
    logic [9:0] bits_per_block;
    bits_per_block = res_two_cb ? 10'((res_a_len + 11'd1) >> 1) : res_a_len[9:0];
    if (res_valid && (state == OUT_IDLE)) begin
      block_bits      <= bits_per_block;
      block_last_word <= 4'((bits_per_block - 10'd1) >> 6);
      beats_last      <= 5'((res_a_len - 11'd1) >> 6);
    end
  end

  // BEAT PRODUCER

  logic         stage_valid;
  logic [63:0]  stage_data;
  logic         stage_last;
  logic         stage_put;
  logic [63:0]  put_data;
  logic         put_last;
  logic         header_only;
  logic         word_cb;
  logic [3:0]   word_index;
  logic [63:0]  word_bits;
  logic [6:0]   word_count;
  logic [127:0] pack;
  logic [6:0]   pack_count;
  logic [4:0]   beats_sent;
  logic         sent_last;
  logic [6:0]   word_len;
  logic         word_skip;
  logic [63:0]  word_mask;
  logic [6:0]   pack_total;               // bits in pack after the merge
  logic         last_word;

  assign header_only = (res_status == STATUS_DESC) || (res_status == STATUS_PACKET);

  // Valid bits of the requested word and the filler skipped in front of
  // it. They are registered while the request goes out, ahead of the data.
  always_ff @(posedge out_clk) begin
    logic [10:0] remaining;
    logic [6:0]  length;
    remaining = {1'b0, block_bits} - {1'b0, word_index, 6'd0};
    length    = (remaining >= 11'd64) ? 7'd64 : remaining[6:0];
    word_len  <= length;
    word_skip <= !word_cb && (word_index == 4'd0) && res_filler;
    word_mask <= (length == 7'd64) ? {64{1'b1}} : ((64'd1 << length[5:0]) - 64'd1);
  end

  assign last_word   = (word_index == block_last_word) && (word_cb == res_two_cb);

  always_comb begin
    stage_put = 1'b0;
    put_data  = 64'd0;
    put_last  = 1'b0;
    case (state)
      OUT_ABORT: begin
        stage_put = !stage_valid;
        put_data  = {49'd0, STATUS_ABORT, 12'd0};
        put_last  = 1'b1;
      end
      OUT_HEADER: begin
        stage_put = !stage_valid;
        put_data  = {16'd0, res_cycles, 4'd0, res_two_cb, res_a_len, res_polar, res_status,
                     1'b0, res_format, res_tag};
        put_last  = header_only;
      end
      OUT_METRIC: begin
        stage_put = !stage_valid;
        put_data  = {12'd0, res_mag, 12'd0, res_corr};
      end
      OUT_RM: begin
        stage_put = !stage_valid;
        put_data  = {53'd0, res_rm_bits};
        put_last  = 1'b1;
      end
      OUT_APPEND: begin
        stage_put = !stage_valid && pack_total[6];
        put_data  = pack[63:0];
        put_last  = beats_sent == beats_last;
      end
      OUT_FLUSH: begin
        stage_put = !stage_valid;
        put_data  = pack[63:0];
        put_last  = 1'b1;
      end
      default: stage_put = 1'b0;
    endcase
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      state      <= OUT_ABORT;
      word_cb    <= 1'b0;
      word_index <= 4'd0;
      pack_count <= 7'd0;
      pack_total <= 7'd0;
      beats_sent <= 5'd0;
      bits_rd    <= 1'b0;
    end else begin
      bits_rd <= 1'b0;

      case (state)
        OUT_ABORT: begin
          if (stage_put) begin
            state <= OUT_END;
          end
        end

        OUT_IDLE: begin
          if (res_valid) begin
            state <= OUT_HEADER;
          end
        end

        OUT_HEADER: begin
          if (stage_put) begin
            state <= header_only ? OUT_END : OUT_METRIC;
          end
        end

        OUT_METRIC: begin
          if (stage_put) begin
            word_cb    <= 1'b0;
            word_index <= 4'd0;
            pack_count <= 7'd0;
            beats_sent <= 5'd0;
            if (res_polar) begin
              state <= OUT_REQUEST;
            end else begin
              state <= OUT_RM;
            end
          end
        end

        OUT_RM: begin
          if (stage_put) begin
            state <= OUT_END;
          end
        end

        OUT_REQUEST: begin
          bits_rd <= 1'b1;
          state   <= OUT_WAIT;
        end

        OUT_WAIT: begin
          if (bits_valid) begin
            state <= OUT_SHIFT;
          end
        end

        OUT_SHIFT: begin
          pack_total <= pack_count + word_count;
          state      <= OUT_APPEND;
        end

        OUT_APPEND: begin
          // a full beat waits here for the stage register
          if (!pack_total[6] || stage_put) begin
            if (stage_put) begin
              pack_count <= pack_total - 7'd64;
              beats_sent <= beats_sent + 5'd1;
            end else begin
              pack_count <= pack_total;
            end
            if (!last_word) begin
              if (word_index == block_last_word) begin
                word_cb    <= 1'b1;
                word_index <= 4'd0;
              end else begin
                word_index <= word_index + 4'd1;
              end
              state <= OUT_REQUEST;
            end else if (stage_put ? (pack_total != 7'd64) : (pack_total != 7'd0)) begin
              state <= OUT_FLUSH;
            end else begin
              state <= OUT_END;
            end
          end
        end

        OUT_FLUSH: begin
          if (stage_put) begin
            state <= OUT_END;
          end
        end

        OUT_END: begin
          if (sent_last) begin
            state <= OUT_IDLE;
          end
        end

        default: begin
          state <= OUT_IDLE;
        end
      endcase
    end
  end

  // Data registers carry no reset.
  always_ff @(posedge out_clk) begin
    if ((state == OUT_WAIT) && bits_valid) begin
      word_bits  <= (bits_rdata & word_mask) >> word_skip;
      word_count <= word_len - {6'd0, word_skip};
    end
    if (state == OUT_METRIC) begin
      pack <= 128'd0;
    end else if (state == OUT_SHIFT) begin
      pack <= pack | ({64'd0, word_bits} << pack_count);
    end else if ((state == OUT_APPEND) && stage_put) begin
      pack <= {64'd0, pack[127:64]};
    end
  end

  assign bits_cb   = word_cb;
  assign bits_word = word_index;

  // OUTPUT REGISTERS

  logic out_xfer;
  logic out_move;
  logic abort_pending;                      // the abort packet is not yet sent

  assign out_xfer = res_out_valid && m_res_tready && !rst;
  assign out_move = stage_valid && (!res_out_valid || out_xfer);

  always_ff @(posedge out_clk) begin
    if (rst) begin
      stage_valid   <= 1'b0;
      res_out_valid <= 1'b0;
      m_res_tlast   <= 1'b0;
      sent_last     <= 1'b0;
      abort_pending <= 1'b1;
    end else begin
      if (stage_put) begin
        stage_valid <= 1'b1;
      end else if (out_move) begin
        stage_valid <= 1'b0;
      end

      if (out_move) begin
        res_out_valid <= 1'b1;
        m_res_tlast   <= stage_last;
      end else if (out_xfer) begin
        res_out_valid <= 1'b0;
      end

      sent_last <= out_xfer && m_res_tlast;
      if ((state == OUT_END) && sent_last) begin
        abort_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    if (stage_put) begin
      stage_data <= put_data;
      stage_last <= put_last;
    end
    if (out_move) begin
      m_res_tdata <= stage_data;
    end
  end

  assign res_done = (state == OUT_END) && sent_last && !abort_pending;

  // COUNTERS

  // These run on the free clock, because the unit's own clock stops in the
  // cycle after the last beat has left.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_job      <= 1'b0;
      count_dtx      <= 1'b0;
      count_crc_fail <= 1'b0;
      count_error    <= 1'b0;
    end else begin
      count_job      <= res_done;
      count_dtx      <= res_done && (res_status == STATUS_DTX);
      count_crc_fail <= res_done && (res_status == STATUS_CRC_FAIL);
      count_error    <= res_done && ((res_status == STATUS_DESC) || (res_status == STATUS_PACKET));
    end
  end

  assign active = (state != OUT_IDLE) || stage_valid || res_out_valid || sent_last;
  assign busy   = (state != OUT_IDLE) && !abort_pending;

endmodule
