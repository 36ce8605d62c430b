// Descriptor FIFO, job parameters and soft-bit packet framing.
module ucid_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // descriptor stream
  input  logic [63:0]  s_desc_tdata,
  input  logic         s_desc_tvalid,
  output logic         desc_ready,          // before the reset gate at the top

  // soft-bit stream
  input  logic [127:0] s_llr_tdata,
  input  logic [7:0]   s_llr_tuser,
  input  logic         s_llr_tvalid,
  input  logic         s_llr_tlast,
  output logic         llr_ready,           // before the reset gate at the top

  // register image
  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic         cfg_dtx_en,
  input  logic [127:0] cfg_thresh,

  // fill side of the buffer pair
  input  logic         fill_free,
  output logic         fill_start,
  output logic         fill_done,
  output logic [2:0]   fill_status,
  output logic [7:0]   job_tag,
  output logic [2:0]   job_format,
  output logic [10:0]  job_a_len,
  output logic [15:0]  job_noise,
  output logic [15:0]  job_thresh,
  output logic         job_dtx_en,
  output logic         job_polar,
  output logic         job_two_cb,
  output logic [3:0]   job_n_log,
  output logic [9:0]   job_k_r,
  output logic [13:0]  job_e_r,
  output logic [1:0]   job_sel_mode,
  output logic [1:0]   job_n_pc,
  output logic         job_n_pc_wm,
  output logic         job_crc11,
  output logic         job_filler,

  // combiner
  output logic         comb_start,
  input  logic         comb_busy,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         beat_ready,

  output logic         busy,
  output logic         count_dropped
);

  localparam logic [2:0] STATUS_OK     = 3'd0;
  localparam logic [2:0] STATUS_DESC   = 3'd3;
  localparam logic [2:0] STATUS_PACKET = 3'd4;

  // DESCRIPTOR CAPTURE

  logic        desc_xfer;
  logic        desc_held;
  logic [51:0] desc_word;                   // noise, E, A, format, tag

  assign desc_xfer = s_desc_tvalid && desc_ready && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_held <= 1'b0;
    end else begin
      desc_held <= desc_xfer;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_xfer) begin
      desc_word <= {s_desc_tdata[63:48], s_desc_tdata[45:32], s_desc_tdata[26:16],
                    s_desc_tdata[10:8], s_desc_tdata[7:0]};
    end
  end

  // DESCRIPTOR FIFO

  logic [68:0] fifo_mem [4];                // dtx_en, threshold, descriptor
  logic [1:0]  fifo_wr_ptr;
  logic [1:0]  fifo_rd_ptr;
  logic [2:0]  fifo_count;
  logic        fifo_pop;
  logic [68:0] head;
  logic [15:0] thresh_sel;
  logic        fifo_clk;

  always_comb begin
    thresh_sel = 16'd0;
    for (int f = 0; f < 8; f++) begin
      if (desc_word[10:8] == 3'(f)) begin
        thresh_sel = cfg_thresh[16*f +: 16];
      end
    end
  end

  ucid_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (desc_held || rst),
    .test_enable (test_mode),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (desc_held) begin
      fifo_mem[fifo_wr_ptr] <= {cfg_dtx_en, thresh_sel, desc_word};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_ptr <= 2'd0;
      fifo_rd_ptr <= 2'd0;
      fifo_count  <= 3'd0;
    end else begin
      if (desc_held) begin
        fifo_wr_ptr <= fifo_wr_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_rd_ptr <= fifo_rd_ptr + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, desc_held} - {2'd0, fifo_pop};
    end
  end

  // The capture register counts as a FIFO place, so that a descriptor taken
  // in the cycle that the ready flop falls still has room.
  logic [2:0] desc_room_base;

  assign desc_room_base = fifo_count + {2'd0, desc_held} - {2'd0, fifo_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready <= 1'b0;
    end else if (desc_xfer) begin
      desc_ready <= cfg_valid && cfg_enable && (desc_room_base <= 3'd2);
    end else begin
      desc_ready <= cfg_valid && cfg_enable && (desc_room_base <= 3'd3);
    end
  end

  // HEAD PARAMETERS

  logic [7:0]  head_tag;
  logic [2:0]  head_format;
  logic [10:0] head_a;
  logic [13:0] head_e;
  logic [15:0] head_noise;
  logic [15:0] head_thresh;
  logic        head_dtx_en;

  assign head_tag    = head[7:0];
  assign head_format = head[10:8];
  assign head_a      = head[21:11];
  assign head_e      = head[35:22];
  assign head_noise  = head[51:36];
  assign head_thresh = head[67:52];
  assign head_dtx_en = head[68];

  // The stages only run while a new head settles.
  logic [2:0] head_age;
  logic       head_ready;
  logic       param_clk;

  ucid_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (((fifo_count != 3'd0) && !head_ready) || rst),
    .test_enable (test_mode),
    .gated_clk   (param_clk)
  );

  // head entry
  always_ff @(posedge param_clk) begin
    head <= fifo_mem[fifo_rd_ptr];
  end

  // segmentation, CRC and code block sizes
  logic        p1_polar;
  logic        p1_crc11;
  logic        p1_two_cb;
  logic        p1_filler;
  logic [10:0] p1_k_r;
  logic [13:0] p1_e_r;
  logic        p1_range_bad;

  always_ff @(posedge param_clk) begin
    logic        two_cb;
    logic [10:0] half;
    two_cb = (head_a >= 11'd12)
             && ((head_a >= 11'd1013) || ((head_a >= 11'd360) && (head_e >= 14'd1088)));
    half   = 11'((head_a + 11'd1) >> 1);

    p1_polar     <= head_a >= 11'd12;
    p1_crc11     <= head_a >= 11'd20;
    p1_two_cb    <= two_cb;
    p1_filler    <= two_cb && head_a[0];
    p1_k_r       <= two_cb ? half + 11'd11 : head_a + ((head_a >= 11'd20) ? 11'd11 : 11'd6);
    p1_e_r       <= two_cb ? {1'b0, head_e[13:1]} : head_e;
    p1_range_bad <= (head_a < 11'd3) || (head_a > 11'd1706) || (head_e == 14'd0)
                    || ((head_a < 11'd12) && (head_e < {3'd0, head_a}));
  end

  // PC bits and logarithms
  logic        p2_polar;
  logic        p2_crc11;
  logic        p2_two_cb;
  logic        p2_filler;
  logic [10:0] p2_k_r;
  logic [13:0] p2_e_r;
  logic        p2_range_bad;
  logic [1:0]  p2_n_pc;
  logic        p2_n_pc_wm;
  logic [3:0]  p2_log_e;                    // ceil(log2 E_r)
  logic [3:0]  p2_log_k;                    // ceil(log2 K_r)
  logic        p2_low_rate;                 // K_r/E_r < 9/16
  logic        p2_punct_rate;               // K_r/E_r <= 7/16

  function automatic logic [3:0] ceil_log2(input logic [13:0] value);
    logic [13:0] below;
    below = value - 14'd1;
    ceil_log2 = 4'd0;
    for (int b = 0; b < 14; b++) begin
      if (below[b]) begin
        ceil_log2 = 4'(b + 1);
      end
    end
  endfunction

  always_ff @(posedge param_clk) begin
    logic has_pc;
    has_pc = (p1_k_r >= 11'd18) && (p1_k_r <= 11'd25);

    p2_polar      <= p1_polar;
    p2_crc11      <= p1_crc11;
    p2_two_cb     <= p1_two_cb;
    p2_filler     <= p1_filler;
    p2_k_r        <= p1_k_r;
    p2_e_r        <= p1_e_r;
    p2_range_bad  <= p1_range_bad;
    p2_n_pc       <= has_pc ? 2'd3 : 2'd0;
    p2_n_pc_wm    <= has_pc && ({1'b0, p1_e_r} > {4'd0, p1_k_r} + 15'd189);
    p2_log_e      <= ceil_log2(p1_e_r);
    p2_log_k      <= ceil_log2({3'd0, p1_k_r});
    p2_low_rate   <= {3'd0, p1_k_r, 4'd0} < 18'(p1_e_r) * 18'd9;
    p2_punct_rate <= {3'd0, p1_k_r, 4'd0} <= 18'(p1_e_r) * 18'd7;
  end

  // n1, n2 and the polar range check
  logic        p3_polar;
  logic        p3_crc11;
  logic        p3_two_cb;
  logic        p3_filler;
  logic [9:0]  p3_k_r;
  logic [13:0] p3_e_r;
  logic        p3_bad;
  logic [1:0]  p3_n_pc;
  logic        p3_n_pc_wm;
  logic        p3_punct_rate;
  logic [3:0]  p3_n1;
  logic [3:0]  p3_n2;

  always_ff @(posedge param_clk) begin
    logic small_e;
    logic polar_bad;
    small_e   = {p2_e_r, 4'd0} <= (18'd9 << p2_log_e);
    polar_bad = p2_polar && (({1'b0, p2_e_r} < {4'd0, p2_k_r} + {13'd0, p2_n_pc})
                             || (p2_e_r > 14'd8192));

    p3_polar      <= p2_polar;
    p3_crc11      <= p2_crc11;
    p3_two_cb     <= p2_two_cb;
    p3_filler     <= p2_filler;
    p3_k_r        <= p2_k_r[9:0];
    p3_e_r        <= p2_e_r;
    p3_bad        <= p2_range_bad || polar_bad;
    p3_n_pc       <= p2_n_pc;
    p3_n_pc_wm    <= p2_n_pc_wm;
    p3_punct_rate <= p2_punct_rate;
    p3_n1         <= (small_e && p2_low_rate) ? p2_log_e - 4'd1 : p2_log_e;
    p3_n2         <= p2_log_k + 4'd3;
  end

  // code length and bit selection
  logic        p4_polar;
  logic        p4_crc11;
  logic        p4_two_cb;
  logic        p4_filler;
  logic [9:0]  p4_k_r;
  logic [13:0] p4_e_r;
  logic        p4_bad;
  logic [1:0]  p4_n_pc;
  logic        p4_n_pc_wm;
  logic [3:0]  p4_n_log;
  logic [1:0]  p4_sel_mode;

  always_ff @(posedge param_clk) begin
    logic [3:0]  n_min;
    logic [3:0]  n_log;
    logic [14:0] code_len;
    n_min = (p3_n1 < p3_n2) ? p3_n1 : p3_n2;
    n_min = (n_min < 4'd10) ? n_min : 4'd10;
    n_log = (n_min > 4'd5) ? n_min : 4'd5;
    code_len = 15'd1 << n_log;

    p4_polar    <= p3_polar;
    p4_crc11    <= p3_crc11;
    p4_two_cb   <= p3_two_cb;
    p4_filler   <= p3_filler;
    p4_k_r      <= p3_k_r;
    p4_e_r      <= p3_e_r;
    p4_bad      <= p3_bad;
    p4_n_pc     <= p3_n_pc;
    p4_n_pc_wm  <= p3_n_pc_wm;
    p4_n_log    <= p3_polar ? n_log : 4'd5;
    if (!p3_polar || ({1'b0, p3_e_r} >= code_len)) begin
      p4_sel_mode <= 2'd0;
    end else if (p3_punct_rate) begin
      p4_sel_mode <= 2'd1;
    end else begin
      p4_sel_mode <= 2'd2;
    end
  end

  // The stages hold plain functions of the head entry, so they are settled
  // five clocks after it last changed.
  always_ff @(posedge clk) begin
    if (rst || fifo_pop || (fifo_count == 3'd0)) begin
      head_age <= 3'd0;
    end else if (head_age != 3'd5) begin
      head_age <= head_age + 3'd1;
    end
  end

  assign head_ready = head_age == 3'd5;

  // SOFT-BIT CAPTURE

  logic         llr_xfer;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic [7:0]   hold_tag;
  logic         hold_last;
  logic         hold_take;
  logic         hold_next;
  logic         llr_clk;

  assign llr_xfer = s_llr_tvalid && llr_ready && !rst;

  ucid_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (llr_ready || rst),
    .test_enable (test_mode),
    .gated_clk   (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    if (llr_xfer) begin
      hold_data <= s_llr_tdata;
      hold_tag  <= s_llr_tuser;
      hold_last <= s_llr_tlast;
    end
  end

  assign hold_next = (hold_valid && !hold_take) || llr_xfer;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next;
    end
  end

  // PACKET FRAMING

  typedef enum logic [2:0] {
    RX_IDLE,
    RX_RECV,
    RX_DISCARD,
    RX_SKIP,
    RX_DROP,
    RX_WAIT
  } rx_state_t;

  rx_state_t   rx_state;
  rx_state_t   rx_state_next;
  logic [10:0] beat_count;
  logic [10:0] beats_expected;
  logic        job_desc_bad;
  logic        job_packet_bad;
  logic        start_job;
  logic        drop_packet;
  logic        last_expected;

  assign last_expected = (beat_count + 11'd1) == beats_expected;

  always_comb begin
    rx_state_next = rx_state;
    hold_take     = 1'b0;
    start_job     = 1'b0;
    drop_packet   = 1'b0;
    beat_valid    = 1'b0;
    fill_done     = 1'b0;

    case (rx_state)
      RX_IDLE: begin
        if (hold_valid && head_ready && fill_free && !comb_busy) begin
          if (hold_tag != head_tag) begin
            hold_take   = 1'b1;
            drop_packet = 1'b1;
            rx_state_next = hold_last ? RX_IDLE : RX_DROP;
          end else if (p4_bad) begin
            hold_take = 1'b1;
            start_job = 1'b1;
            rx_state_next = hold_last ? RX_WAIT : RX_SKIP;
          end else begin
            start_job = 1'b1;
            rx_state_next = RX_RECV;
          end
        end
      end

      RX_RECV: begin
        beat_valid = hold_valid;
        if (hold_valid && beat_ready) begin
          hold_take = 1'b1;
          if (hold_last) begin
            rx_state_next = RX_WAIT;
          end else if (last_expected) begin
            rx_state_next = RX_DISCARD;
          end
        end
      end

      RX_DISCARD,
      RX_SKIP: begin
        if (hold_valid) begin
          hold_take = 1'b1;
          if (hold_last) begin
            rx_state_next = RX_WAIT;
          end
        end
      end

      RX_DROP: begin
        if (hold_valid) begin
          hold_take = 1'b1;
          if (hold_last) begin
            rx_state_next = RX_IDLE;
          end
        end
      end

      RX_WAIT: begin
        if (!comb_busy) begin
          fill_done = 1'b1;
          rx_state_next = RX_IDLE;
        end
      end

      default: begin
        rx_state_next = RX_IDLE;
      end
    endcase
  end

  assign fifo_pop   = start_job;
  assign fill_start = start_job;
  assign comb_start = start_job && !p4_bad;
  assign beat_data  = hold_data;
  assign beat_last  = hold_last || last_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_state       <= RX_IDLE;
      beat_count     <= 11'd0;
      beats_expected <= 11'd0;
      job_desc_bad   <= 1'b0;
      job_packet_bad <= 1'b0;
      count_dropped  <= 1'b0;
    end else begin
      rx_state      <= rx_state_next;
      count_dropped <= drop_packet;
      if (start_job) begin
        beat_count     <= 11'd0;
        beats_expected <= 11'(({1'b0, head_e} + 15'd15) >> 4);
        job_desc_bad   <= p4_bad;
        job_packet_bad <= 1'b0;
      end else if ((rx_state == RX_RECV) && hold_take) begin
        beat_count <= beat_count + 11'd1;
        if (hold_last != last_expected) begin
          job_packet_bad <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (job_desc_bad) begin
      fill_status = STATUS_DESC;
    end else if (job_packet_bad) begin
      fill_status = STATUS_PACKET;
    end else begin
      fill_status = STATUS_OK;
    end
  end

  // Ready rises only with an empty hold register, so a beat is taken at most
  // every other cycle. The combiner needs two cycles a beat anyway.
  logic llr_want;

  always_comb begin
    case (rx_state_next)
      RX_RECV,
      RX_DISCARD,
      RX_SKIP,
      RX_DROP: llr_want = 1'b1;
      RX_IDLE: llr_want = (rx_state == RX_IDLE) && !start_job && (fifo_count != 3'd0)
                          && fill_free && !comb_busy;
      default: llr_want = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= llr_want && !hold_next;
    end
  end

  // JOB RECORD

  assign job_tag      = head_tag;
  assign job_format   = head_format;
  assign job_a_len    = head_a;
  assign job_noise    = head_noise;
  assign job_thresh   = head_thresh;
  assign job_dtx_en   = head_dtx_en;
  assign job_polar    = p4_polar && !p4_bad;
  assign job_two_cb   = p4_two_cb && !p4_bad;
  assign job_n_log    = p4_n_log;
  assign job_k_r      = p4_k_r;
  assign job_e_r      = p4_e_r;
  assign job_sel_mode = p4_sel_mode;
  assign job_n_pc     = p4_n_pc;
  assign job_n_pc_wm  = p4_n_pc_wm;
  assign job_crc11    = p4_crc11;
  assign job_filler   = p4_filler;

  assign busy = (fifo_count != 3'd0) || desc_held || (rx_state == RX_RECV)
                || (rx_state == RX_DISCARD) || (rx_state == RX_SKIP) || (rx_state == RX_WAIT);

endmodule
