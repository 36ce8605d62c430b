// Polar list decoder engine: controller, path units, path-state file, prune and correlator.
module ucid_polar #(
  parameter int LIST_SIZE = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   psf_scan_in,
  output logic [3:0]   psf_scan_out,
  input  logic         start,
  input  logic         two_cb,
  input  logic [3:0]   n_log,
  input  logic [9:0]   k_r,
  input  logic [13:0]  e_r,
  input  logic [1:0]   sel_mode,
  input  logic [1:0]   n_pc,
  input  logic         n_pc_wm,
  input  logic         crc11,
  input  logic         filler,
  output logic         buf_rd,
  output logic [5:0]   buf_addr,
  input  logic [255:0] buf_rdata,
  output logic         busy,
  output logic         done,
  output logic [1:0]   crc_ok,
  output logic [19:0]  corr0,
  output logic [19:0]  corr1,
  output logic [19:0]  mag0,
  output logic [19:0]  mag1,
  output logic [15:0]  cycles0,
  output logic [15:0]  cycles1,
  input  logic         bits_rd,
  input  logic         bits_cb,
  input  logic [3:0]   bits_word,
  output logic         bits_valid,
  output logic [63:0]  bits_rdata
);

  localparam int L = LIST_SIZE;

  // CLOCK GATES
  logic active;
  logic gate_enable;
  logic control_clk;
  logic psf_clk;
  logic prune_clk;
  logic corr_clk;
  logic [L-1:0] path_clk;

  assign gate_enable = rst || active;

  ucid_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  ucid_clock_gate u_psf_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (psf_clk)
  );

  ucid_clock_gate u_prune_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (prune_clk)
  );

  ucid_clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (corr_clk)
  );

  // CONTROLLER
  logic         chan_to_b;
  logic         mem_read;
  logic         mem_write;
  logic [L-1:0] mem_unit;
  logic [5:0]   mem_addr;
  logic [1:0]   mem_dest;
  logic         mem_bits_sel;
  logic [63:0]  mem_bits;
  logic [1:0]   slice_mode;
  logic [1:0]   slice_index;
  logic [2:0]   act;
  logic         act_g;
  logic [1:0]   act_index;
  logic         act_beta_psf;
  logic [2:0]   act_beta_word;
  logic [1:0]   act_width;
  logic         block_start;
  logic [2:0]   read_source;
  logic [3:0]   read_stage;
  logic         read_index;
  logic         write_valid;
  logic [2:0]   write_stage;
  logic         write_index;
  logic         self_valid;
  logic [3:0]   self_stage;
  logic         update_valid;
  logic [1:0]   update_kind;
  logic [3:0]   update_level;
  logic [2:0]   view_select;
  logic [127:0] view_window;
  logic         leaf_capture;
  logic         leaf_valid;
  logic [1:0]   leaf_kind;
  logic         winner_start;
  logic         winner_ready;
  logic [2:0]   winner;
  logic         winner_crc_ok;
  logic         x_capture;
  logic         x_half;
  logic         sum_valid;
  logic [4:0]   sum_row;
  logic [7:0]   sum_skip;
  logic         acc_clear;
  logic         acc_add;
  logic         u_load;
  logic         pack_valid;
  logic [4:0]   pack_byte;
  logic [7:0]   pack_mask;
  logic         pack_flush;
  logic         word_valid;
  logic [3:0]   word_index;
  logic [63:0]  word_bits;
  logic [19:0]  corr;
  logic [19:0]  mag;

  ucid_pctl #(
    .LIST_SIZE (L)
  ) u_pctl (
    .clk           (control_clk),
    .rst           (rst),
    .start         (start),
    .two_cb        (two_cb),
    .n_log         (n_log),
    .k_r           (k_r),
    .e_r           (e_r),
    .sel_mode      (sel_mode),
    .n_pc          (n_pc),
    .n_pc_wm       (n_pc_wm),
    .filler        (filler),
    .busy          (busy),
    .done          (done),
    .active        (active),
    .crc_ok        (crc_ok),
    .corr0         (corr0),
    .corr1         (corr1),
    .mag0          (mag0),
    .mag1          (mag1),
    .cycles0       (cycles0),
    .cycles1       (cycles1),
    .bits_rd       (bits_rd),
    .bits_cb       (bits_cb),
    .bits_word     (bits_word),
    .bits_valid    (bits_valid),
    .bits_rdata    (bits_rdata),
    .buf_rd        (buf_rd),
    .buf_addr      (buf_addr),
    .chan_to_b     (chan_to_b),
    .mem_read      (mem_read),
    .mem_write     (mem_write),
    .mem_unit      (mem_unit),
    .mem_addr      (mem_addr),
    .mem_dest      (mem_dest),
    .mem_bits_sel  (mem_bits_sel),
    .mem_bits      (mem_bits),
    .slice_mode    (slice_mode),
    .slice_index   (slice_index),
    .act           (act),
    .act_g         (act_g),
    .act_index     (act_index),
    .act_beta_psf  (act_beta_psf),
    .act_beta_word (act_beta_word),
    .act_width     (act_width),
    .block_start   (block_start),
    .read_source   (read_source),
    .read_stage    (read_stage),
    .read_index    (read_index),
    .write_valid   (write_valid),
    .write_stage   (write_stage),
    .write_index   (write_index),
    .self_valid    (self_valid),
    .self_stage    (self_stage),
    .update_valid  (update_valid),
    .update_kind   (update_kind),
    .update_level  (update_level),
    .view_select   (view_select),
    .view_window   (view_window[127:64]),
    .leaf_capture  (leaf_capture),
    .leaf_valid    (leaf_valid),
    .leaf_kind     (leaf_kind),
    .winner_start  (winner_start),
    .winner_ready  (winner_ready),
    .winner        (winner),
    .winner_crc_ok (winner_crc_ok),
    .x_capture     (x_capture),
    .x_half        (x_half),
    .sum_valid     (sum_valid),
    .sum_row       (sum_row),
    .sum_skip      (sum_skip),
    .acc_clear     (acc_clear),
    .acc_add       (acc_add),
    .u_load        (u_load),
    .pack_valid    (pack_valid),
    .pack_byte     (pack_byte),
    .pack_mask     (pack_mask),
    .pack_flush    (pack_flush),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_bits     (word_bits),
    .corr          (corr),
    .mag           (mag)
  );

  // CHANNEL SLICE
  logic [127:0] channel_slice;

  ucid_polar_chan u_chan (
    .clk         (control_clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .read        (buf_rd),
    .to_b        (chan_to_b),
    .read_data   (buf_rdata),
    .slice_mode  (slice_mode),
    .slice_index (slice_index),
    .slice       (channel_slice)
  );

  // PATH UNITS
  logic [L-1:0][127:0] unit_slice;
  logic [L-1:0][63:0]  unit_result;
  logic [L-1:0][127:0] unit_window;
  logic [L-1:0][7:0]   unit_beta;
  logic [L-1:0][31:0]  unit_beta5;
  logic [L-1:0][7:0]   leaf_value;

  for (genvar unit = 0; unit < L; unit++) begin : g_path
    ucid_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gated_clk   (path_clk[unit])
    );

    ucid_path u_path (
      .clk           (path_clk[unit]),
      .rst           (rst),
      .test_mode     (test_mode),
      .mem_read      (mem_read && mem_unit[unit]),
      .mem_write     (mem_write && mem_unit[unit]),
      .mem_addr      (mem_addr),
      .mem_dest      (mem_dest),
      .mem_bits_sel  (mem_bits_sel),
      .mem_bits      (mem_bits),
      .slice_mode    (slice_mode),
      .slice_index   (slice_index),
      .slice         (unit_slice[unit]),
      .act           (act),
      .act_g         (act_g),
      .act_index     (act_index),
      .act_beta_psf  (act_beta_psf),
      .act_beta_word (act_beta_word),
      .act_width     (act_width),
      .window        (unit_window[unit]),
      .psf_beta      (unit_beta[unit]),
      .psf_beta5     (unit_beta5[unit]),
      .result        (unit_result[unit])
    );

    assign leaf_value[unit] = unit_result[unit][7:0];
  end

  // PATH-STATE FILE
  logic [L-1:0][2:0]  map_parent;
  logic [L-1:0]       map_bit;
  logic [L-1:0][10:0] row_crc;
  logic [L-1:0]       row_pc_next;

`ifdef UCID_EIGHT_PATHS
  ucid8_psf u_psf (
`else
  ucid_psf u_psf (
`endif
    .core_clk      (psf_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (psf_scan_in),
    .scan_out      (psf_scan_out),
    .unit_slice    (unit_slice),
    .unit_result   (unit_result),
    .unit_window   (unit_window),
    .unit_beta     (unit_beta),
    .unit_beta5    (unit_beta5),
    .channel_slice (channel_slice),
    .block_start   (block_start),
    .crc11         (crc11),
    .read_source   (read_source),
    .read_stage    (read_stage),
    .read_index    (read_index),
    .write_valid   (write_valid),
    .write_stage   (write_stage),
    .write_index   (write_index),
    .self_valid    (self_valid),
    .self_stage    (self_stage),
    .update_valid  (update_valid),
    .update_kind   (update_kind),
    .update_level  (update_level),
    .map_parent    (map_parent),
    .map_bit       (map_bit),
    .view_select   (view_select),
    .view_window   (view_window),
    .row_crc       (row_crc),
    .row_pc_next   (row_pc_next)
  );

  // PRUNE
  ucid_prune #(
    .LIST_SIZE (L)
  ) u_prune (
    .clk           (prune_clk),
    .rst           (rst),
    .block_start   (block_start),
    .leaf_capture  (leaf_capture),
    .leaf_value    (leaf_value),
    .leaf_valid    (leaf_valid),
    .leaf_kind     (leaf_kind),
    .pc_bit        (row_pc_next),
    .map_parent    (map_parent),
    .map_bit       (map_bit),
    .row_crc       (row_crc),
    .crc11         (crc11),
    .winner_start  (winner_start),
    .winner_ready  (winner_ready),
    .winner        (winner),
    .winner_crc_ok (winner_crc_ok)
  );

  // CORRELATOR
  ucid_corr u_corr (
    .clk         (corr_clk),
    .rst         (rst),
    .block_start (block_start),
    .x_capture   (x_capture),
    .x_half      (x_half),
    .view_window (view_window),
    .soft_bits   (buf_rdata),
    .sum_valid   (sum_valid),
    .sum_row     (sum_row),
    .sum_skip    (sum_skip),
    .acc_clear   (acc_clear),
    .acc_add     (acc_add),
    .u_load      (u_load),
    .pack_valid  (pack_valid),
    .pack_byte   (pack_byte),
    .pack_mask   (pack_mask),
    .pack_flush  (pack_flush),
    .word_valid  (word_valid),
    .word_index  (word_index),
    .word_bits   (word_bits),
    .corr        (corr),
    .mag         (mag)
  );

endmodule
