// Polar controller: node schedule, leaf loop, final combine, correlation and bit packing.
module ucid_pctl #(
  parameter int LIST_SIZE = 8
) (
  input  logic         clk,
  input  logic         rst,

  // job
  input  logic         start,
  input  logic         two_cb,
  input  logic [3:0]   n_log,
  input  logic [9:0]   k_r,
  input  logic [13:0]  e_r,
  input  logic [1:0]   sel_mode,
  input  logic [1:0]   n_pc,
  input  logic         n_pc_wm,
  input  logic         filler,
  output logic         busy,
  output logic         done,
  output logic         active,
  output logic [1:0]   crc_ok,
  output logic [19:0]  corr0,
  output logic [19:0]  corr1,
  output logic [19:0]  mag0,
  output logic [19:0]  mag1,
  output logic [15:0]  cycles0,
  output logic [15:0]  cycles1,

  // decoded bits
  input  logic         bits_rd,
  input  logic         bits_cb,
  input  logic [3:0]   bits_word,
  output logic         bits_valid,
  output logic [63:0]  bits_rdata,

  // soft-bit buffer and channel slice
  output logic         buf_rd,
  output logic [5:0]   buf_addr,
  output logic         chan_to_b,

  // path units
  output logic         mem_read,
  output logic         mem_write,
  output logic [LIST_SIZE-1:0] mem_unit,
  output logic [5:0]   mem_addr,
  output logic [1:0]   mem_dest,
  output logic         mem_bits_sel,
  output logic [63:0]  mem_bits,
  output logic [1:0]   slice_mode,
  output logic [1:0]   slice_index,
  output logic [2:0]   act,
  output logic         act_g,
  output logic [1:0]   act_index,
  output logic         act_beta_psf,
  output logic [2:0]   act_beta_word,
  output logic [1:0]   act_width,

  // path-state file
  output logic         block_start,
  output logic [2:0]   read_source,
  output logic [3:0]   read_stage,
  output logic         read_index,
  output logic         write_valid,
  output logic [2:0]   write_stage,
  output logic         write_index,
  output logic         self_valid,
  output logic [3:0]   self_stage,
  output logic         update_valid,
  output logic [1:0]   update_kind,
  output logic [3:0]   update_level,
  output logic [2:0]   view_select,
  input  logic [63:0]  view_window,   // upper half of the viewed unit's window

  // prune
  output logic         leaf_capture,
  output logic         leaf_valid,
  output logic [1:0]   leaf_kind,
  output logic         winner_start,
  input  logic         winner_ready,
  input  logic [2:0]   winner,
  input  logic         winner_crc_ok,

  // correlator
  output logic         x_capture,
  output logic         x_half,
  output logic         sum_valid,
  output logic [4:0]   sum_row,
  output logic [7:0]   sum_skip,
  output logic         acc_clear,
  output logic         acc_add,
  output logic         u_load,
  output logic         pack_valid,
  output logic [4:0]   pack_byte,
  output logic [7:0]   pack_mask,
  output logic         pack_flush,
  input  logic         word_valid,
  input  logic [3:0]   word_index,
  input  logic [63:0]  word_bits,
  input  logic [19:0]  corr,
  input  logic [19:0]  mag
);

  localparam int L = LIST_SIZE;

  localparam logic [1:0] SLICE_PAIR   = 2'd0;
  localparam logic [1:0] SLICE_SINGLE = 2'd1;
  localparam logic [1:0] SLICE_RAW    = 2'd2;

  localparam logic [2:0] SOURCE_WINDOW  = 3'd0;
  localparam logic [2:0] SOURCE_CHANNEL = 3'd1;
  localparam logic [2:0] SOURCE_STAGE1  = 3'd5;

  localparam logic [2:0] ACT_GATHER  = 3'd1;
  localparam logic [2:0] ACT_BETA5   = 3'd2;
  localparam logic [2:0] ACT_COMBINE = 3'd3;
  localparam logic [2:0] ACT_XOR     = 3'd4;

  localparam logic [1:0] DEST_A    = 2'd0;
  localparam logic [1:0] DEST_B    = 2'd1;
  localparam logic [1:0] DEST_NONE = 2'd2;

  localparam logic [1:0] KIND_FROZEN = 2'd0;
  localparam logic [1:0] KIND_INFO   = 2'd2;

  localparam logic [5:0] ADDR_BETA  = 6'd32;
  localparam logic [5:0] ADDR_X     = 6'd40;
  localparam logic [5:0] ADDR_BITS  = 6'd48;

  typedef enum logic [3:0] {
    S_IDLE,
    S_INIT,
    S_OP,
    S_LEAF,
    S_WAIT,
    S_COMBINE,
    S_CORR_START,
    S_CORR_WORD,
    S_CORR_ROWS,
    S_PACK,
    S_FLUSH,
    S_BLOCK_END
  } state_t;

  typedef enum logic [1:0] {
    N_OP,
    N_LEAF,
    N_CORR,
    N_PACK_NEXT
  } next_t;

  // ISSUE BUNDLES
  // The sequencer issues one bundle a cycle. SRAM and buffer commands reach
  // the macros a cycle later, slices three cycles later, processing four and
  // gather stores five. A leaf updates the rows four cycles after its issue
  // when frozen or PC, and seven when it is an information leaf that passes
  // the prune.
  typedef struct packed {
    logic [1:0] mode;
    logic [1:0] index;
    logic [2:0] source;
    logic [3:0] stage;
    logic       beta_index;
  } slice_t;

  typedef struct packed {
    logic [2:0] act;
    logic       g;
    logic [1:0] index;
    logic       beta_psf;
    logic [2:0] beta_word;
    logic [1:0] width;
    logic       write;
    logic [2:0] write_stage;
    logic       write_index;
    logic       leaf;
    logic       x_capture;
    logic       x_half;
    logic       acc_add;
  } process_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] addr;
  } store_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [3:0] level;
  } leaf_t;

  slice_t   slice_issue;
  process_t process_issue;
  store_t   store_issue;
  leaf_t    leaf_issue;
  slice_t   [2:0] slice_line;
  process_t [3:0] process_line;
  store_t   [3:0] store_line;
  leaf_t    [6:0] leaf_line;
  logic     [2:0] pack_line;
  logic     [2:0][4:0] pack_byte_line;
  logic [2:0]     sum_line;
  logic [2:0][6:0] sum_row_line;   // codeword word and row

  // JOB REGISTERS
  state_t      state;
  next_t       after_wait;
  logic        block;
  logic [9:0]  leaf;
  logic [3:0]  op_stage;
  logic        op_g;
  logic [3:0]  word;
  logic [1:0]  phase;
  logic [4:0]  step;
  logic [3:0]  level;
  logic [3:0]  wait_count;
  logic [6:0]  row_next;
  logic [15:0] row_kinds;
  logic        row_valid;
  logic [1:0]  ready_age;
  logic        seen_info;
  logic [1:0]  pass;
  logic [1:0]  pass_word;
  logic        counting;
  logic [15:0] cycle_count;
  logic [2:0]  view_unit;
  logic [2:0]  bits_age;
  logic [2:0]  bits_line;
  logic [1:0][4:0] bits_words;     // decoded-bit words written per code block
  logic        bits_inside;
  logic        map_start;
  logic        map_ready;
  logic [6:0]  lookup_row;
  logic [15:0] lookup_kind;
  logic [7:0]  lookup_early;

  // DERIVED SIZES
  logic [10:0] size;
  logic [3:0]  top;
  logic [1:0]  x_words_last;   // last codeword word of the block
  logic [5:0]  rows;           // eight-index rows in one codeword word
  logic [4:0]  word_count;

  assign size         = 11'd1 << n_log;
  assign top          = n_log;
  assign x_words_last = (n_log >= 4'd8) ? 2'((4'd1 << (n_log - 4'd8)) - 4'd1) : 2'd0;
  assign rows         = (n_log >= 4'd8) ? 6'd32 : 6'(6'd1 << (n_log - 4'd3));
  assign word_count   = 5'(5'd1 << (op_stage - 4'd6));

  function automatic logic [5:0] alpha_base(input logic [3:0] stage);
    return 6'd32 - 6'(6'd1 << (stage - 4'd4));
  endfunction

  function automatic logic [3:0] trailing_ones(input logic [9:0] value);
    logic [3:0] count;
    logic       run;
    count = '0;
    run   = 1'b1;
    for (int b = 0; b < 10; b++) begin
      if (run && value[b]) begin
        count = count + 4'd1;
      end else begin
        run = 1'b0;
      end
    end
    return count;
  endfunction

  // Decoded-bit word w of a code block is kept by unit (w mod L) in slot
  // (w / L) of the block's four spare words.
  function automatic logic [L-1:0] bits_unit(input logic [3:0] index);
    return L'(1) << (index % 4'(L));
  endfunction

  function automatic logic [5:0] bits_addr(input logic cb, input logic [3:0] index);
    return ADDR_BITS + {3'd0, cb, 2'd0} + 6'(index / 4'(L));
  endfunction

  // MAP
  ucid_polar_map u_map (
    .clk         (clk),
    .rst         (rst),
    .start       (map_start),
    .n_log       (n_log),
    .k_r         (k_r),
    .e_r         (e_r),
    .sel_mode    (sel_mode),
    .n_pc        (n_pc),
    .n_pc_wm     (n_pc_wm),
    .ready       (map_ready),
    .lookup_row  (lookup_row),
    .lookup_kind  (lookup_kind),
    .lookup_early (lookup_early)
  );

  // SEQUENCER
  logic        is_root;
  logic [1:0]  kind_now;
  logic [3:0]  leaf_level;
  logic [3:0]  combine_last;   // last stage combined in the gather
  logic        final_phase;

  assign is_root      = op_stage == top;
  assign leaf_level   = trailing_ones(leaf);
  assign final_phase  = level == top;
  assign combine_last = ((level < 4'd8) ? level : 4'd8) - 4'd1;

  always_comb begin
    kind_now = row_kinds[2*leaf[2:0] +: 2];
    if (filler && !block && !seen_info && kind_now == KIND_INFO) begin
      kind_now = KIND_FROZEN;
    end
  end

  logic        issue_read;
  logic        issue_write;
  logic [L-1:0] issue_unit;
  logic [5:0]  issue_addr;
  logic [1:0]  issue_dest;
  logic        issue_bits;
  logic        issue_buf;
  logic [5:0]  issue_buf_addr;
  logic        issue_self;
  logic [3:0]  issue_self_stage;
  logic        issue_sum;
  logic [6:0]  issue_sum_row;
  logic        issue_pack;
  logic [4:0]  issue_pack_byte;
  logic        wide_read;
  logic [5:0]  wide_addr;
  logic [3:0]  wide_stage;

  always_comb begin
    slice_issue      = '0;
    process_issue    = '0;
    store_issue      = '0;
    leaf_issue       = '0;
    issue_read       = 1'b0;
    issue_write      = 1'b0;
    issue_unit       = '1;
    issue_addr       = '0;
    issue_dest       = DEST_A;
    issue_bits       = 1'b0;
    issue_buf        = 1'b0;
    issue_buf_addr   = '0;
    issue_self       = 1'b0;
    issue_self_stage = '0;
    issue_sum        = 1'b0;
    issue_sum_row    = '0;
    issue_pack       = 1'b0;
    issue_pack_byte  = '0;
    wide_read        = 1'b0;
    wide_addr        = '0;
    wide_stage       = '0;

    case (state)
      S_IDLE: begin
        // The idle slice is a pair's first slice on the own rows, which
        // passes the word straight from the macro to the window.
        if (bits_rd) begin
          issue_read = 1'b1;
          issue_unit = bits_unit(bits_word);
          issue_addr = bits_addr(bits_cb, bits_word);
          issue_dest = DEST_NONE;
        end
      end

      S_OP: begin
        if (op_stage <= 4'd4) begin
          // lower stage, one cycle in the PSF
          slice_issue.source        = 3'(op_stage);
          slice_issue.stage         = op_stage;
          process_issue.g           = op_g;
          process_issue.beta_psf    = 1'b1;
          process_issue.write       = 1'b1;
          process_issue.write_stage = 3'(op_stage - 4'd1);
        end else if (op_stage == 4'd5) begin
          if (phase == 2'd0) begin
            if (is_root) begin
              issue_buf      = 1'b1;
              issue_buf_addr = {block, 5'd0};
            end else begin
              issue_read = 1'b1;
              issue_addr = alpha_base(4'd5);
            end
          end
          slice_issue.mode          = SLICE_SINGLE;
          slice_issue.index         = phase;
          slice_issue.source        = is_root ? SOURCE_CHANNEL : SOURCE_WINDOW;
          slice_issue.stage         = 4'd5;
          slice_issue.beta_index    = phase[0];
          process_issue.g           = op_g;
          process_issue.beta_psf    = 1'b1;
          process_issue.write       = 1'b1;
          process_issue.write_stage = 3'd4;
          process_issue.write_index = phase[0];
        end else begin
          // upper stage, one output word every four cycles: word A, word B,
          // the partial-sum word for a g, and the gather write
          if (phase == 2'd0 || phase == 2'd1) begin
            if (is_root) begin
              issue_buf      = 1'b1;
              issue_buf_addr = {block, 5'(word)} + ((phase == 2'd1) ? 6'(word_count) : 6'd0);
            end else begin
              issue_read = 1'b1;
              issue_addr = alpha_base(op_stage) + 6'(word)
                           + ((phase == 2'd1) ? 6'(word_count) : 6'd0);
            end
            issue_dest = (phase == 2'd1) ? DEST_B : DEST_A;
          end
          if (phase == 2'd2 && op_g) begin
            issue_read = 1'b1;
            issue_dest = DEST_NONE;
            if (op_stage == 4'd10) begin
              issue_addr = ADDR_BETA + 6'd4 + {5'd0, word[3]};
            end else begin
              issue_addr = ADDR_BETA + 6'(op_stage) - 6'd6;
            end
          end
          if (phase == 2'd0 && word == 4'd0) begin
            issue_self       = 1'b1;
            issue_self_stage = op_stage - 4'd1;
          end
          slice_issue.mode        = SLICE_PAIR;
          slice_issue.index       = phase;
          slice_issue.source      = is_root ? SOURCE_CHANNEL : SOURCE_WINDOW;
          slice_issue.stage       = op_stage;
          process_issue.act       = ACT_GATHER;
          process_issue.g         = op_g;
          process_issue.index     = phase;
          process_issue.beta_word = word[2:0];
          if (phase == 2'd3) begin
            store_issue.valid = 1'b1;
            store_issue.addr  = alpha_base(op_stage - 4'd1) + 6'(word);
          end
        end
      end

      S_LEAF: begin
        if (row_valid) begin
          slice_issue.source       = SOURCE_STAGE1;
          slice_issue.stage        = 4'd1;
          process_issue.g          = leaf[0];
          process_issue.beta_psf   = 1'b1;
          process_issue.leaf       = 1'b1;
          leaf_issue.valid         = 1'b1;
          leaf_issue.kind          = kind_now;
          leaf_issue.level         = leaf_level;
        end
      end

      S_COMBINE: begin
        // gather up to stage 8, then the wide steps word by word
        if (step == 5'd0) begin
          process_issue.act = ACT_BETA5;
        end else if (5'(step) + 5'd4 <= 5'(combine_last)) begin
          issue_read          = 1'b1;
          issue_addr          = ADDR_BETA + 6'(step) - 6'd1;
          slice_issue.mode    = SLICE_RAW;
          slice_issue.source  = SOURCE_WINDOW;
          slice_issue.stage   = 4'(step) + 4'd4;
          process_issue.act   = ACT_COMBINE;
          process_issue.width = 2'(step - 5'd1);
        end
        if (level <= 4'd8 && 5'(step) + 5'd4 == 5'(combine_last)) begin
          store_issue.valid = 1'b1;
          store_issue.addr  = final_phase ? ADDR_X : (ADDR_BETA + 6'(level) - 6'd5);
          issue_self        = !final_phase;
          issue_self_stage  = level;
        end
        if (level >= 4'd9) begin
          // The gather holds stage 8. Wide steps store it and XOR in the
          // partial-sum words of stages 8 and 9, each read through its pointer.
          wide_read  = 1'b0;
          wide_addr  = ADDR_BETA + 6'd3;
          wide_stage = 4'd8;
          case (step)
            5'd4: begin
              store_issue.valid = 1'b1;
              if (!final_phase) begin
                store_issue.addr = ADDR_BETA + 6'd5;
              end else begin
                store_issue.addr = (top == 4'd9) ? ADDR_X + 6'd1 : ADDR_X + 6'd3;
              end
              issue_self        = !final_phase;
              issue_self_stage  = 4'd9;
            end
            5'd5, 5'd6: begin
              wide_read = 1'b1;
              if (final_phase && top == 4'd10) begin
                wide_addr  = ADDR_BETA + 6'd5;
                wide_stage = 4'd9;
              end
              if (step == 5'd6) begin
                store_issue.valid = 1'b1;
                if (!final_phase) begin
                  store_issue.addr = ADDR_BETA + 6'd4;
                end else begin
                  store_issue.addr = (top == 4'd9) ? ADDR_X : ADDR_X + 6'd1;
                end
              end
            end
            5'd7, 5'd8: begin
              wide_read  = final_phase && top == 4'd10;
              wide_addr  = ADDR_BETA + 6'd5;
              wide_stage = 4'd9;
            end
            5'd9, 5'd10: begin
              wide_read = final_phase && top == 4'd10;
              if (step == 5'd10) begin
                store_issue.valid = wide_read;
                store_issue.addr  = ADDR_X + 6'd2;
              end
            end
            5'd11, 5'd12: begin
              wide_read  = final_phase && top == 4'd10;
              wide_addr  = ADDR_BETA + 6'd4;
              wide_stage = 4'd9;
              if (step == 5'd12) begin
                store_issue.valid = wide_read;
                store_issue.addr  = ADDR_X;
              end
            end
            default: begin
            end
          endcase
          if (wide_read) begin
            issue_read          = step[0];
            issue_addr          = wide_addr;
            slice_issue.mode    = SLICE_RAW;
            slice_issue.index   = {1'b0, !step[0]};
            slice_issue.source  = SOURCE_WINDOW;
            slice_issue.stage   = wide_stage;
            process_issue.act   = ACT_XOR;
            process_issue.index = {1'b0, !step[0]};
          end
        end
      end

      S_CORR_WORD: begin
        if ((pass_word & pass) == pass) begin
          if (step == 5'd0) begin
            issue_read              = 1'b1;
            issue_addr              = ADDR_X + 6'(pass_word);
            slice_issue.mode        = SLICE_RAW;
            slice_issue.source      = SOURCE_WINDOW;
            process_issue.x_capture = 1'b1;
          end
          if (step == 5'd1) begin
            slice_issue.mode        = SLICE_RAW;
            slice_issue.index       = 2'd1;
            slice_issue.source      = SOURCE_WINDOW;
            process_issue.x_capture = 1'b1;
            process_issue.x_half    = 1'b1;
          end
          if (step == 5'd2) begin
            process_issue.acc_add = 1'b1;
          end
        end
      end

      S_CORR_ROWS: begin
        // eight positions a cycle, the map row giving the shortened ones;
        // the buffer word is read again for every row, a cycle before its sum
        issue_sum     = 1'b1;
        issue_sum_row = {pass_word, step};
      end

      S_PACK: begin
        issue_pack      = 1'b1;
        issue_pack_byte = step;
      end

      default: begin
      end
    endcase

    // decoded-bit words
    if (word_valid) begin
      issue_read   = 1'b0;
      issue_write  = 1'b1;
      issue_unit   = bits_unit(word_index);
      issue_addr   = bits_addr(block, word_index);
      issue_bits   = 1'b1;
    end
  end

  // DELAY LINES
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_line     <= '0;
      process_line   <= '0;
      store_line     <= '0;
      leaf_line      <= '0;
      pack_line      <= '0;
      sum_line       <= '0;
    end else begin
      slice_line     <= {slice_line[1:0], slice_issue};
      process_line   <= {process_line[2:0], process_issue};
      store_line     <= {store_line[2:0], store_issue};
      leaf_line      <= {leaf_line[5:0], leaf_issue};
      pack_line      <= {pack_line[1:0], issue_pack};
      sum_line       <= {sum_line[1:0], issue_sum};
    end
    pack_byte_line <= {pack_byte_line[1:0], issue_pack_byte};
    sum_row_line   <= {sum_row_line[1:0], issue_sum_row};
  end

  // BUFFER AND SELF-WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_rd     <= 1'b0;
      self_valid <= 1'b0;
    end else begin
      buf_rd     <= issue_buf || sum_line[0];
      self_valid <= issue_self;
    end
    buf_addr   <= sum_line[0] ? {block, sum_row_line[0][6:2]} : issue_buf_addr;
    chan_to_b  <= issue_dest == DEST_B;
    self_stage <= issue_self_stage;
  end

  // OUTPUT TRACKS
  store_t   store_now;
  slice_t   slice_now;
  process_t process_now;

  assign store_now   = store_line[3];
  assign slice_now   = slice_line[2];
  assign process_now = process_line[3];

  always_comb begin
    mem_read     = issue_read;
    mem_write    = issue_write;
    mem_unit     = issue_unit;
    mem_addr     = issue_addr;
    mem_dest     = issue_dest;
    mem_bits_sel = issue_bits;
    mem_bits     = word_bits;
    if (store_now.valid) begin
      mem_read     = 1'b0;
      mem_write    = 1'b1;
      mem_unit     = '1;
      mem_addr     = store_now.addr;
      mem_bits_sel = 1'b0;
    end
  end

  assign slice_mode  = slice_now.mode;
  assign slice_index = slice_now.index;
  assign read_source = slice_now.source;
  assign read_stage  = slice_now.stage;
  assign read_index  = slice_now.beta_index;

  assign act           = process_now.act;
  assign act_g         = process_now.g;
  assign act_index     = process_now.index;
  assign act_beta_psf  = process_now.beta_psf;
  assign act_beta_word = process_now.beta_word;
  assign act_width     = process_now.width;
  assign write_valid   = process_now.write;
  assign write_stage   = process_now.write_stage;
  assign write_index   = process_now.write_index;
  assign leaf_capture  = process_now.leaf;
  assign x_capture     = process_now.x_capture;
  assign x_half        = process_now.x_half;
  assign acc_add       = process_now.acc_add;

  assign view_select  = view_unit;

  // Frozen and PC leaves update the rows three cycles before an information
  // leaf would, because they need no prune.
  always_comb begin
    update_valid = 1'b0;
    update_kind  = leaf_line[3].kind;
    update_level = leaf_line[3].level;
    if (leaf_line[3].valid && leaf_line[3].kind != KIND_INFO) begin
      update_valid = 1'b1;
    end
    if (leaf_line[6].valid && leaf_line[6].kind == KIND_INFO) begin
      update_valid = 1'b1;
      update_kind  = KIND_INFO;
      update_level = leaf_line[6].level;
    end
  end

  assign leaf_valid = leaf_line[4].valid;
  assign leaf_kind  = leaf_line[4].kind;

  assign sum_valid  = sum_line[2];
  assign sum_row    = sum_row_line[2][4:0];
  assign pack_valid = pack_line[2];
  assign pack_byte  = pack_byte_line[2];

  // The map answers two cycles after the row, one cycle before the sum or
  // the packing that needs it.
  always_ff @(posedge clk) begin
    sum_skip <= (sel_mode == 2'd2) ? lookup_early : 8'd0;
    for (int lane = 0; lane < 8; lane++) begin
      pack_mask[lane] <= lookup_kind[2*lane +: 2] == KIND_INFO;
    end
  end

  always_comb begin
    lookup_row = row_next;
    if (state == S_PACK) begin
      lookup_row = {pass, step};
    end
    if (state == S_CORR_ROWS) begin
      lookup_row = {pass_word, step};
    end
  end

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= S_IDLE;
      busy         <= 1'b0;
      done         <= 1'b0;
      map_start    <= 1'b0;
      block_start  <= 1'b0;
      acc_clear    <= 1'b0;
      u_load       <= 1'b0;
      pack_flush   <= 1'b0;
      winner_start <= 1'b0;
      counting     <= 1'b0;
      row_valid    <= 1'b0;
      ready_age    <= '0;
      view_unit    <= '0;
    end else begin
      done         <= 1'b0;
      map_start    <= 1'b0;
      block_start  <= 1'b0;
      acc_clear    <= 1'b0;
      u_load       <= 1'b0;
      pack_flush   <= 1'b0;
      winner_start <= 1'b0;

      if (counting && cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (!map_ready) begin
        ready_age <= '0;
      end else if (ready_age != 2'd3) begin
        ready_age <= ready_age + 2'd1;
      end

      case (state)
        S_IDLE: begin
          if (bits_rd) begin
            view_unit <= 3'(bits_word % 4'(L));
          end
          if (start) begin
            busy      <= 1'b1;
            block     <= 1'b0;
            map_start <= 1'b1;
            ready_age <= '0;
            state     <= S_INIT;
          end
        end

        S_INIT: begin
          block_start <= 1'b1;
          leaf        <= '0;
          seen_info   <= 1'b0;
          row_valid   <= 1'b0;
          row_next    <= '0;
          op_stage    <= top;
          op_g        <= 1'b0;
          word        <= '0;
          phase       <= '0;
          cycle_count <= '0;
          counting    <= 1'b1;
          state       <= S_OP;
        end

        S_OP: begin
          if (op_stage <= 4'd4) begin
            if (op_stage == 4'd2) begin
              state <= S_LEAF;
            end else begin
              op_stage <= op_stage - 4'd1;
              op_g     <= 1'b0;
            end
          end else if (op_stage == 4'd5) begin
            phase <= phase + 2'd1;
            if (phase == 2'd1) begin
              phase    <= '0;
              op_stage <= 4'd4;
              op_g     <= 1'b0;
            end
          end else begin
            phase <= phase + 2'd1;
            if (phase == 2'd3) begin
              word <= word + 4'd1;
              if (5'(word) == word_count - 5'd1) begin
                word       <= '0;
                op_stage   <= op_stage - 4'd1;
                op_g       <= 1'b0;
                wait_count <= 4'd3;
                after_wait <= N_OP;
                state      <= S_WAIT;
              end
            end
          end
        end

        S_LEAF: begin
          if (!row_valid) begin
            if (ready_age == 2'd3) begin
              row_kinds <= lookup_kind;
              row_valid <= 1'b1;
              row_next  <= row_next + 7'd1;
            end
          end else begin
            if (row_kinds[2*leaf[2:0] +: 2] == KIND_INFO) begin
              seen_info <= 1'b1;
            end
            if (leaf[2:0] == 3'd7) begin
              row_kinds <= lookup_kind;
              row_next  <= row_next + 7'd1;
            end
            wait_count <= (kind_now == KIND_INFO) ? 4'd3 : 4'd1;
            after_wait <= N_LEAF;
            state      <= S_WAIT;
          end
        end

        S_WAIT: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == '0) begin
            case (after_wait)
              N_OP: begin
                state <= S_OP;
              end
              N_LEAF: begin
                if (11'(leaf) == size - 11'd1) begin
                  level <= top;
                  step  <= '0;
                  state <= S_COMBINE;
                end else begin
                  leaf <= leaf + 10'd1;
                  if (leaf_level == '0) begin
                    state <= S_LEAF;
                  end else if (leaf_level >= 4'd5) begin
                    level <= leaf_level;
                    step  <= '0;
                    state <= S_COMBINE;
                  end else begin
                    op_stage <= leaf_level + 4'd1;
                    op_g     <= 1'b1;
                    state    <= S_OP;
                  end
                end
              end
              N_CORR: begin
                if (pass == 2'd0) begin
                  if (block) begin
                    corr1   <= corr;
                    mag1    <= mag;
                    cycles1 <= cycle_count;
                  end else begin
                    corr0   <= corr;
                    mag0    <= mag;
                    cycles0 <= cycle_count;
                  end
                  crc_ok[block] <= winner_crc_ok;
                  counting      <= 1'b0;
                end
                u_load <= 1'b1;
                step   <= '0;
                state  <= S_PACK;
              end
              default: begin
                if (pass == x_words_last) begin
                  pack_flush <= 1'b1;
                  wait_count <= 4'd3;
                  state      <= S_FLUSH;
                end else begin
                  pass       <= pass + 2'd1;
                  step       <= '0;
                  wait_count <= '0;
                  state      <= S_CORR_START;
                end
              end
            endcase
          end
        end

        S_COMBINE: begin
          step <= step + 5'd1;
          if (level <= 4'd8 && 5'(step) + 5'd4 >= 5'(combine_last)) begin
            wait_count <= 4'd4;
            state      <= S_WAIT;
            if (final_phase) begin
              pass       <= '0;
              step       <= '0;
              state      <= S_CORR_START;
              wait_count <= 4'd5;
            end else begin
              after_wait <= N_OP;
              op_stage   <= level + 4'd1;
              op_g       <= 1'b1;
              word       <= '0;
              phase      <= '0;
            end
          end else if (level >= 4'd9) begin
            if (!final_phase && step == 5'd8) begin
              op_stage <= level + 4'd1;
              op_g     <= 1'b1;
              word     <= '0;
              phase    <= '0;
              state    <= S_OP;
            end else if (final_phase && ((top == 4'd9 && step == 5'd6) || step == 5'd12)) begin
              pass       <= '0;
              step       <= '0;
              wait_count <= 4'd5;
              state      <= S_CORR_START;
            end
          end
        end

        S_CORR_START: begin
          // let the last codeword store land, then find the winner
          if (wait_count != '0) begin
            wait_count <= wait_count - 4'd1;
          end else if (pass == 2'd0 && step == 5'd0) begin
            winner_start <= 1'b1;
            step         <= 5'd1;
          end else if (winner_ready && !winner_start) begin
            view_unit <= winner;
            acc_clear <= 1'b1;
            pass_word <= pass;
            step      <= '0;
            state     <= S_CORR_WORD;
          end
        end

        S_CORR_WORD: begin
          step <= step + 5'd1;
          if ((pass_word & pass) != pass || step == 5'd3) begin
            step <= '0;
            if ((pass_word & pass) == pass && pass == 2'd0) begin
              state <= S_CORR_ROWS;
            end else if (pass_word == x_words_last) begin
              wait_count <= 4'd5;
              after_wait <= N_CORR;
              state      <= S_WAIT;
            end else begin
              pass_word <= pass_word + 2'd1;
            end
          end
        end

        S_CORR_ROWS: begin
          step <= step + 5'd1;
          if (6'(step) == rows - 6'd1) begin
            step <= '0;
            if (pass_word == x_words_last) begin
              wait_count <= 4'd5;
              after_wait <= N_CORR;
              state      <= S_WAIT;
            end else begin
              pass_word <= pass_word + 2'd1;
              state     <= S_CORR_WORD;
            end
          end
        end

        S_PACK: begin
          step <= step + 5'd1;
          if (6'(step) == rows - 6'd1) begin
            wait_count <= 4'd4;
            after_wait <= N_PACK_NEXT;
            state      <= S_WAIT;
          end
        end

        S_FLUSH: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == '0) begin
            state <= S_BLOCK_END;
          end
        end

        S_BLOCK_END: begin
          if (two_cb && !block) begin
            block <= 1'b1;
            state <= S_INIT;
          end else begin
            if (!two_cb) begin
              crc_ok[1] <= 1'b1;
              corr1     <= '0;
              mag1      <= '0;
              cycles1   <= '0;
            end
            busy  <= 1'b0;
            done  <= 1'b1;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // DECODED-BIT READS
  // A word beyond the last one written reads as zero.
  always_ff @(posedge clk) begin
    if (state == S_INIT && !block) begin
      bits_words <= '0;
    end else if (word_valid) begin
      bits_words[block] <= {1'b0, word_index} + 5'd1;
    end
    if (state == S_IDLE && bits_rd) begin
      bits_inside <= {1'b0, bits_word} < bits_words[bits_cb];
    end
  end

  // The word reaches the macro a cycle after the request and the window two
  // cycles after that.
  always_ff @(posedge clk) begin
    if (rst) begin
      bits_line  <= '0;
      bits_valid <= 1'b0;
      bits_age   <= '0;
    end else begin
      bits_line  <= {bits_line[1:0], state == S_IDLE && bits_rd};
      bits_valid <= bits_line[2];
      if (bits_rd) begin
        bits_age <= 3'd5;
      end else if (bits_age != '0) begin
        bits_age <= bits_age - 3'd1;
      end
    end
    if (bits_line[2]) begin
      bits_rdata <= bits_inside ? view_window : '0;
    end
  end

  assign active = busy || start || bits_rd || bits_age != '0;

endmodule
