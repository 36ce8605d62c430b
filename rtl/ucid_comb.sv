// Soft-bit combiner into mother-code order by read-modify-write.
module ucid_comb (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // job, held from start until busy falls
  input  logic         start,
  input  logic         polar,
  input  logic         two_cb,
  input  logic [3:0]   n_log,
  input  logic [13:0]  e_r,
  input  logic [1:0]   sel_mode,
  output logic         busy,

  // soft-bit beats
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,

  // fill-side SRAM port
  output logic         sram_ce,
  output logic         sram_we,
  output logic [5:0]   sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata
);

  localparam logic [1:0] MODE_REPEAT  = 2'd0;
  localparam logic [1:0] MODE_PUNCTURE = 2'd1;
  localparam logic [1:0] MODE_SHORTEN = 2'd2;

  logic comb_clk;

  ucid_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy || rst),
    .test_enable (test_mode),
    .gated_clk   (comb_clk)
  );

  // VALUE FUNCTIONS

  function automatic logic [7:0] to_sign_mag(input logic [7:0] value);
    logic [6:0] negated;
    negated = 7'd0 - value[6:0];
    to_sign_mag = value[7] ? {1'b1, negated} : value;
  endfunction

  function automatic logic [7:0] from_sign_mag(input logic [7:0] value);
    from_sign_mag = value[7] ? 8'd0 - {1'b0, value[6:0]} : {1'b0, value[6:0]};
  endfunction

  function automatic logic [7:0] add_sat(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {a[7], a} + {b[7], b};
    if (!sum[8] && (sum[7:0] > 8'd127)) begin
      add_sat = 8'h7f;
    end else if (sum[8] && (sum[7:0] < 8'h81)) begin
      add_sat = 8'h81;
    end else begin
      add_sat = sum[7:0];
    end
  endfunction

  function automatic logic [4:0] pattern(input logic [4:0] block);
    case (block)
      5'd3:    pattern = 5'd4;
      5'd4:    pattern = 5'd3;
      5'd9:    pattern = 5'd16;
      5'd10:   pattern = 5'd9;
      5'd11:   pattern = 5'd17;
      5'd12:   pattern = 5'd10;
      5'd13:   pattern = 5'd18;
      5'd14:   pattern = 5'd11;
      5'd15:   pattern = 5'd19;
      5'd16:   pattern = 5'd12;
      5'd17:   pattern = 5'd20;
      5'd18:   pattern = 5'd13;
      5'd19:   pattern = 5'd21;
      5'd20:   pattern = 5'd14;
      5'd21:   pattern = 5'd22;
      5'd22:   pattern = 5'd15;
      5'd23:   pattern = 5'd23;
      5'd27:   pattern = 5'd28;
      5'd28:   pattern = 5'd27;
      default: pattern = block;
    endcase
  endfunction

  // Sub-block interleaver J(n) for N = 2^n_log
  function automatic logic [9:0] interleave(input logic [9:0] n, input logic [3:0] log_len);
    case (log_len)
      4'd5:    interleave = {5'd0, pattern(n[4:0])};
      4'd6:    interleave = {4'd0, pattern(n[5:1]), n[0]};
      4'd7:    interleave = {3'd0, pattern(n[6:2]), n[1:0]};
      4'd8:    interleave = {2'd0, pattern(n[7:3]), n[2:0]};
      4'd9:    interleave = {1'd0, pattern(n[8:4]), n[3:0]};
      default: interleave = {pattern(n[9:5]), n[4:0]};
    endcase
  endfunction

  // JOB PARAMETERS

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_SWEEP,
    PH_SHORT,
    PH_STREAM,
    PH_FLUSH
  } phase_t;

  phase_t      phase;
  logic        job_polar;
  logic        job_two_cb;
  logic [3:0]  job_n_log;
  logic [13:0] job_e_r;
  logic [1:0]  job_mode;
  logic [10:0] code_len;
  logic [3:0]  seg_size;                    // min(8, N/32) positions
  logic [4:0]  sweep_last;
  logic [9:0]  stream_n_start;
  logic [3:0]  stream_seg_room;             // segment room at the first stream position
  logic [3:0]  short_seg_room;              // and at the first shortened position

  function automatic logic [3:0] seg_room_at(input logic [2:0] low, input logic [2:0] mask);
    seg_room_at = {1'b0, mask} + 4'd1 - {1'b0, low & mask};
  endfunction

  always_ff @(posedge comb_clk) begin
    logic [2:0] seg_bits;
    logic [9:0] start_n;
    seg_bits = (!polar || (n_log >= 4'd8)) ? 3'd7 : 3'((4'd1 << (n_log - 4'd5)) - 4'd1);
    start_n  = (sel_mode == MODE_PUNCTURE) ? 10'((11'd1 << n_log) - {1'b0, e_r[9:0]}) : 10'd0;
    if (start) begin
      job_polar       <= polar;
      job_two_cb      <= two_cb;
      job_n_log       <= n_log;
      job_e_r         <= e_r;
      job_mode        <= sel_mode;
      code_len        <= 11'd1 << n_log;
      sweep_last      <= 5'((6'd1 << (n_log - 4'd5)) - 6'd1);
      stream_n_start  <= start_n;
      stream_seg_room <= seg_room_at(start_n[2:0], seg_bits);
      short_seg_room  <= seg_room_at(e_r[2:0], seg_bits);
      seg_size        <= {1'b0, seg_bits} + 4'd1;
    end
  end

  // CURSOR AND RUNS

  // A run is up to eight consecutive soft bits of one beat that land in
  // consecutive bytes of one aligned eight-byte segment of a buffer word.
  // One run is issued a cycle.

  logic         sweep_cb;
  logic [4:0]   sweep_word;
  logic         cur_cb;
  logic [9:0]   cur_n;
  logic [13:0]  cur_rem;
  logic [3:0]   seg_room;                   // positions left in the current segment
  logic [4:0]   beat_room;                  // soft bits left in the current beat
  logic [3:0]   beat_shift;                 // position in the current beat, for the data shifter
  logic [127:0] slot_data [2];              // two beat slots, one filling while one is used
  logic [1:0]   slot_full;
  logic [1:0]   slot_last;
  logic         slot_rd;
  logic         slot_wr;
  logic         final_taken;                // the job's last beat is in
  logic         beat_have;
  logic         beat_final;
  logic         fills_done;

  logic         virtual_run;
  logic         run_avail;
  logic         run_go;
  logic [4:0]   beat_left;
  logic [3:0]   rem_left;
  logic [3:0]   run_len;
  logic [9:0]   run_pos;
  logic [7:0]   len_mask;
  logic [63:0]  beat_window;
  logic [10:0]  n_after;
  logic [13:0]  rem_after;
  logic         run_ends_beat;
  logic         beat_done_now;
  logic         run_take;
  logic         spare_valid;

  assign beat_have   = slot_full[slot_rd];
  assign beat_final  = slot_last[slot_rd];
  assign virtual_run = phase == PH_SHORT;
  assign run_avail   = virtual_run || ((phase == PH_STREAM) && beat_have && !fills_done);
  assign run_go      = run_avail && !spare_valid;

  assign beat_left = virtual_run ? 5'd8 : beat_room;
  assign rem_left  = (cur_rem >= 14'd8) ? 4'd8 : cur_rem[3:0];

  always_comb begin
    run_len = seg_room;
    if ({1'b0, run_len} > beat_left) begin
      run_len = beat_left[3:0];
    end
    if (run_len > rem_left) begin
      run_len = rem_left;
    end
  end

  assign run_pos       = job_polar ? interleave(cur_n, job_n_log) : cur_n;
  assign len_mask      = 8'hff >> (4'd8 - run_len);
  assign beat_window   = 64'(slot_data[slot_rd] >> {beat_shift, 3'd0});
  assign n_after       = {1'b0, cur_n} + {7'd0, run_len};
  assign rem_after     = cur_rem - {10'd0, run_len};
  assign run_ends_beat = {1'b0, run_len} == beat_room;

  assign beat_done_now = (phase == PH_STREAM) && beat_have
                         && (fills_done || (run_go && run_ends_beat));
  assign beat_ready    = (phase == PH_STREAM) && !final_taken && !slot_full[slot_wr];

  // STORE STAGE

  // One buffer word is held here in two's complement. A run into another
  // word writes the held word back and reads the new one, because the SRAM
  // has no write mask. A spare run register lets the cursor go on without
  // waiting for the word compare.

  typedef enum logic [1:0] {
    MISS_NONE,
    MISS_READ,
    MISS_LOAD
  } miss_t;

  miss_t        miss_state;
  logic         run_valid;
  logic [5:0]   run_word;
  logic [1:0]   run_seg;
  logic [2:0]   run_lane;
  logic [7:0]   run_mask;
  logic [63:0]  run_values;
  logic [5:0]   spare_word;
  logic [1:0]   spare_seg;
  logic [2:0]   spare_lane;
  logic [7:0]   spare_mask;
  logic [63:0]  spare_values;
  logic [5:0]   new_word;
  logic [7:0]   new_mask;
  logic [63:0]  new_values;
  logic [255:0] cache;                      // two's complement, 32 values
  logic [5:0]   cache_word;
  logic         cache_valid;
  logic         cache_dirty;
  logic         hit;
  logic         stage_idle;
  logic [63:0]  old_segment;
  logic [63:0]  lane_values;
  logic [63:0]  new_segment;
  logic [255:0] cache_sign_mag;
  logic [255:0] rdata_twos;

  assign hit        = run_valid && cache_valid && (cache_word == run_word) && (miss_state == MISS_NONE);
  assign run_take   = !run_valid || hit;
  assign stage_idle = !run_valid && !spare_valid && (miss_state == MISS_NONE);

  assign new_word   = {cur_cb, run_pos[9:5]};
  assign new_mask   = len_mask << run_pos[2:0];
  assign new_values = virtual_run ? {8{8'h7f}} : beat_window;

  assign old_segment = cache[64*run_seg +: 64];
  assign lane_values = run_values << {run_lane, 3'd0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (run_mask[j]) begin
        new_segment[8*j +: 8] = add_sat(old_segment[8*j +: 8], lane_values[8*j +: 8]);
      end else begin
        new_segment[8*j +: 8] = old_segment[8*j +: 8];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      cache_sign_mag[8*q +: 8] = to_sign_mag(cache[8*q +: 8]);
      rdata_twos[8*q +: 8]     = from_sign_mag(sram_rdata[8*q +: 8]);
    end
  end

  // SRAM PORT

  logic write_back;

  always_comb begin
    write_back = 1'b0;
    sram_ce    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = run_word;
    if (phase == PH_SWEEP) begin
      sram_ce   = 1'b1;
      sram_we   = 1'b1;
      sram_addr = {sweep_cb, sweep_word};
    end else if ((miss_state == MISS_NONE) && run_valid && !hit) begin
      sram_ce = 1'b1;
      if (cache_valid && cache_dirty) begin
        write_back = 1'b1;
        sram_we    = 1'b1;
        sram_addr  = cache_word;
      end
    end else if (miss_state == MISS_READ) begin
      sram_ce = 1'b1;
    end else if ((phase == PH_FLUSH) && stage_idle && cache_valid && cache_dirty) begin
      write_back = 1'b1;
      sram_ce    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = cache_word;
    end
  end

  assign sram_wdata = (phase == PH_SWEEP) ? 256'd0 : cache_sign_mag;

  // SEQUENCE

  always_ff @(posedge comb_clk) begin
    if (rst) begin
      phase       <= PH_IDLE;
      busy        <= 1'b0;
      sweep_cb    <= 1'b0;
      sweep_word  <= 5'd0;
      cur_cb      <= 1'b0;
      cur_n       <= 10'd0;
      cur_rem     <= 14'd0;
      seg_room    <= 4'd8;
      beat_room   <= 5'd16;
      beat_shift  <= 4'd0;
      slot_full   <= 2'b00;
      slot_last   <= 2'b00;
      slot_rd     <= 1'b0;
      slot_wr     <= 1'b0;
      final_taken <= 1'b0;
      fills_done  <= 1'b0;
      run_valid   <= 1'b0;
      spare_valid <= 1'b0;
      miss_state  <= MISS_NONE;
      cache_valid <= 1'b0;
      cache_dirty <= 1'b0;
    end else begin

      // job start and zero sweep
      if (start) begin
        phase       <= PH_SWEEP;
        busy        <= 1'b1;
        sweep_cb    <= 1'b0;
        sweep_word  <= 5'd0;
        beat_room   <= 5'd16;
        beat_shift  <= 4'd0;
        slot_full   <= 2'b00;
        slot_last   <= 2'b00;
        slot_rd     <= 1'b0;
        slot_wr     <= 1'b0;
        final_taken <= 1'b0;
        fills_done  <= 1'b0;
        cache_valid <= 1'b0;
        cache_dirty <= 1'b0;
      end else if (phase == PH_SWEEP) begin
        if (sweep_word != sweep_last) begin
          sweep_word <= sweep_word + 5'd1;
        end else if (job_two_cb && !sweep_cb) begin
          sweep_cb   <= 1'b1;
          sweep_word <= 5'd0;
        end else if (job_polar && (job_mode == MODE_SHORTEN)) begin
          phase    <= PH_SHORT;
          cur_cb   <= 1'b0;
          cur_n    <= job_e_r[9:0];
          cur_rem  <= {3'd0, code_len} - job_e_r;
          seg_room <= short_seg_room;
        end else begin
          phase    <= PH_STREAM;
          cur_cb   <= 1'b0;
          cur_n    <= stream_n_start;
          cur_rem  <= job_e_r;
          seg_room <= stream_seg_room;
        end
      end

      // cursor over code blocks
      if (run_go) begin
        if ((job_mode == MODE_REPEAT) && ((n_after & code_len) != 11'd0)) begin
          cur_n <= 10'd0;
        end else begin
          cur_n <= n_after[9:0];
        end
        cur_rem  <= rem_after;
        seg_room <= (run_len == seg_room) ? seg_size : seg_room - run_len;
        if (!virtual_run) begin
          beat_room  <= beat_room - {1'b0, run_len};
          beat_shift <= beat_shift + run_len;
        end
        if (cur_rem == {10'd0, run_len}) begin
          if (job_two_cb && !cur_cb) begin
            cur_cb   <= 1'b1;
            cur_n    <= virtual_run ? job_e_r[9:0] : stream_n_start;
            cur_rem  <= virtual_run ? {3'd0, code_len} - job_e_r : job_e_r;
            seg_room <= virtual_run ? short_seg_room : stream_seg_room;
          end else if (virtual_run) begin
            phase    <= PH_STREAM;
            cur_cb   <= 1'b0;
            cur_n    <= stream_n_start;
            cur_rem  <= job_e_r;
            seg_room <= stream_seg_room;
          end else begin
            fills_done <= 1'b1;
          end
        end
      end

      // beat slots
      if (beat_ready && beat_valid) begin
        slot_full[slot_wr] <= 1'b1;
        slot_last[slot_wr] <= beat_last;
        slot_wr            <= !slot_wr;
        final_taken        <= beat_last;
      end
      if (beat_done_now) begin
        slot_full[slot_rd] <= 1'b0;
        slot_rd            <= !slot_rd;
        beat_room          <= 5'd16;
        beat_shift         <= 4'd0;
        if (beat_final) begin
          phase <= PH_FLUSH;
        end
      end

      // run registers
      if (run_take) begin
        run_valid   <= spare_valid || run_go;
        spare_valid <= 1'b0;
      end else if (run_go) begin
        spare_valid <= 1'b1;
      end

      case (miss_state)
        MISS_NONE: begin
          if (run_valid && !hit) begin
            miss_state <= write_back ? MISS_READ : MISS_LOAD;
          end
        end
        MISS_READ: begin
          miss_state <= MISS_LOAD;
        end
        default: begin
          miss_state  <= MISS_NONE;
          cache_valid <= 1'b1;
        end
      endcase

      if (hit) begin
        cache_dirty <= 1'b1;
      end else if (write_back) begin
        cache_dirty <= 1'b0;
      end

      // end of job
      if ((phase == PH_FLUSH) && stage_idle && !(cache_valid && cache_dirty)) begin
        phase <= PH_IDLE;
        busy  <= 1'b0;
      end
    end
  end

  // Data registers carry no reset.
  always_ff @(posedge comb_clk) begin
    if (beat_ready && beat_valid) begin
      for (int i = 0; i < 16; i++) begin
        slot_data[slot_wr][8*i +: 8] <= (beat_data[8*i +: 8] == 8'h80) ? 8'h81 : beat_data[8*i +: 8];
      end
    end

    if (run_take && spare_valid) begin
      run_word   <= spare_word;
      run_seg    <= spare_seg;
      run_lane   <= spare_lane;
      run_mask   <= spare_mask;
      run_values <= spare_values;
    end else if (run_take && run_go) begin
      run_word   <= new_word;
      run_seg    <= run_pos[4:3];
      run_lane   <= run_pos[2:0];
      run_mask   <= new_mask;
      run_values <= new_values;
    end

    if (!run_take && run_go) begin
      spare_word   <= new_word;
      spare_seg    <= run_pos[4:3];
      spare_lane   <= run_pos[2:0];
      spare_mask   <= new_mask;
      spare_values <= new_values;
    end

    if (miss_state == MISS_LOAD) begin
      cache      <= rdata_twos;
      cache_word <= run_word;
    end else if (hit) begin
      // Each segment is written through a constant slice, because the netlist
      // form of an indexed part-select write does not simulate correctly.
      case (run_seg)
        2'd0:    cache[63:0] <= new_segment;
        2'd1:    cache[127:64] <= new_segment;
        2'd2:    cache[191:128] <= new_segment;
        default: cache[255:192] <= new_segment;
      endcase
    end
  end

endmodule
