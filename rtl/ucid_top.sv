// Findhorn-UCID, 5G NR UCI decoder with DTX detection.
// The same source builds both hard macros: release 1.0 with four paths as
// ucid_top, and with UCID_EIGHT_PATHS defined the eight-path derivative as
// ucid8_top, whose partition is ucid8_psf. Each cell has its own name so
// that a SoC library can hold both; their ports are the same.
`ifdef UCID_EIGHT_PATHS
module ucid8_top #(
  parameter int LIST_SIZE = 8
) (
`else
module ucid_top #(
  parameter int LIST_SIZE = 4
) (
`endif
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [63:0]  s_desc_tdata,
  input  logic         s_desc_tvalid,
  output logic         s_desc_tready,

  input  logic [127:0] s_llr_tdata,
  input  logic [7:0]   s_llr_tuser,
  input  logic         s_llr_tvalid,
  input  logic         s_llr_tlast,
  output logic         s_llr_tready,

  output logic [63:0]  m_res_tdata,
  output logic         m_res_tvalid,
  output logic         m_res_tlast,
  input  logic         m_res_tready,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // CORE RESET

  logic core_rst;

  ucid_reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_out  (core_rst)
  );

  // REGISTERS

  logic         cfg_valid;
  logic         cfg_enable;
  logic         cfg_dtx_en;
  logic [127:0] cfg_thresh;
  logic         core_busy;
  logic         count_job;
  logic         count_dtx;
  logic         count_crc_fail;
  logic         count_error;
  logic         count_dropped;

  ucid_apb u_apb (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .cfg_dtx_en     (cfg_dtx_en),
    .cfg_thresh     (cfg_thresh),
    .core_busy      (core_busy),
    .count_job      (count_job),
    .count_dtx      (count_dtx),
    .count_crc_fail (count_crc_fail),
    .count_error    (count_error),
    .count_dropped  (count_dropped)
  );

  // INPUT

  logic         desc_ready;
  logic         llr_ready;
  logic         fill_free;
  logic         fill_start;
  logic         fill_done;
  logic [2:0]   fill_status;
  logic [7:0]   fill_tag;
  logic [2:0]   fill_format;
  logic [10:0]  fill_a_len;
  logic [15:0]  fill_noise;
  logic [15:0]  fill_thresh;
  logic         fill_dtx_en;
  logic         fill_polar;
  logic         fill_two_cb;
  logic [3:0]   fill_n_log;
  logic [9:0]   fill_k_r;
  logic [13:0]  fill_e_r;
  logic [1:0]   fill_sel_mode;
  logic [1:0]   fill_n_pc;
  logic         fill_n_pc_wm;
  logic         fill_crc11;
  logic         fill_filler;
  logic         comb_start;
  logic         comb_busy;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_ready;
  logic         in_busy;

  ucid_in u_in (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .s_desc_tdata   (s_desc_tdata),
    .s_desc_tvalid  (s_desc_tvalid),
    .desc_ready     (desc_ready),
    .s_llr_tdata    (s_llr_tdata),
    .s_llr_tuser    (s_llr_tuser),
    .s_llr_tvalid   (s_llr_tvalid),
    .s_llr_tlast    (s_llr_tlast),
    .llr_ready      (llr_ready),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .cfg_dtx_en     (cfg_dtx_en),
    .cfg_thresh     (cfg_thresh),
    .fill_free      (fill_free),
    .fill_start     (fill_start),
    .fill_done      (fill_done),
    .fill_status    (fill_status),
    .job_tag        (fill_tag),
    .job_format     (fill_format),
    .job_a_len      (fill_a_len),
    .job_noise      (fill_noise),
    .job_thresh     (fill_thresh),
    .job_dtx_en     (fill_dtx_en),
    .job_polar      (fill_polar),
    .job_two_cb     (fill_two_cb),
    .job_n_log      (fill_n_log),
    .job_k_r        (fill_k_r),
    .job_e_r        (fill_e_r),
    .job_sel_mode   (fill_sel_mode),
    .job_n_pc       (fill_n_pc),
    .job_n_pc_wm    (fill_n_pc_wm),
    .job_crc11      (fill_crc11),
    .job_filler     (fill_filler),
    .comb_start     (comb_start),
    .comb_busy      (comb_busy),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_ready     (beat_ready),
    .busy           (in_busy),
    .count_dropped  (count_dropped)
  );

  // Ready and valid fall with the first edge of the synchronized reset.
  assign s_desc_tready = desc_ready && !core_rst;
  assign s_llr_tready  = llr_ready && !core_rst;

  // COMBINER

  logic         comb_ce;
  logic         comb_we;
  logic [5:0]   comb_addr;
  logic [255:0] comb_wdata;
  logic [255:0] comb_rdata;

  ucid_comb u_comb (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_mode  (test_mode),
    .start      (comb_start),
    .polar      (fill_polar),
    .two_cb     (fill_two_cb),
    .n_log      (fill_n_log),
    .e_r        (fill_e_r),
    .sel_mode   (fill_sel_mode),
    .busy       (comb_busy),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_ready (beat_ready),
    .sram_ce    (comb_ce),
    .sram_we    (comb_we),
    .sram_addr  (comb_addr),
    .sram_wdata (comb_wdata),
    .sram_rdata (comb_rdata)
  );

  // BUFFERS

  logic         job_full;
  logic [2:0]   job_status;
  logic [7:0]   job_tag;
  logic [2:0]   job_format;
  logic [10:0]  job_a_len;
  logic [15:0]  job_noise;
  logic [15:0]  job_thresh;
  logic         job_dtx_en;
  logic         job_polar;
  logic         job_two_cb;
  logic [3:0]   job_n_log;
  logic [9:0]   job_k_r;
  logic [13:0]  job_e_r;
  logic [1:0]   job_sel_mode;
  logic [1:0]   job_n_pc;
  logic         job_n_pc_wm;
  logic         job_crc11;
  logic         job_filler;
  logic         job_release;
  logic         rm_buf_rd;
  logic [5:0]   rm_buf_addr;
  logic         polar_buf_rd;
  logic [5:0]   polar_buf_addr;
  logic [255:0] dec_rdata;
  logic         buf_busy;

  ucid_buf u_buf (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .fill_free     (fill_free),
    .fill_start    (fill_start),
    .fill_done     (fill_done),
    .fill_status   (fill_status),
    .fill_tag      (fill_tag),
    .fill_format   (fill_format),
    .fill_a_len    (fill_a_len),
    .fill_noise    (fill_noise),
    .fill_thresh   (fill_thresh),
    .fill_dtx_en   (fill_dtx_en),
    .fill_polar    (fill_polar),
    .fill_two_cb   (fill_two_cb),
    .fill_n_log    (fill_n_log),
    .fill_k_r      (fill_k_r),
    .fill_e_r      (fill_e_r),
    .fill_sel_mode (fill_sel_mode),
    .fill_n_pc     (fill_n_pc),
    .fill_n_pc_wm  (fill_n_pc_wm),
    .fill_crc11    (fill_crc11),
    .fill_filler   (fill_filler),
    .comb_ce       (comb_ce),
    .comb_we       (comb_we),
    .comb_addr     (comb_addr),
    .comb_wdata    (comb_wdata),
    .comb_rdata    (comb_rdata),
    .dec_full      (job_full),
    .dec_status    (job_status),
    .dec_tag       (job_tag),
    .dec_format    (job_format),
    .dec_a_len     (job_a_len),
    .dec_noise     (job_noise),
    .dec_thresh    (job_thresh),
    .dec_dtx_en    (job_dtx_en),
    .dec_polar     (job_polar),
    .dec_two_cb    (job_two_cb),
    .dec_n_log     (job_n_log),
    .dec_k_r       (job_k_r),
    .dec_e_r       (job_e_r),
    .dec_sel_mode  (job_sel_mode),
    .dec_n_pc      (job_n_pc),
    .dec_n_pc_wm   (job_n_pc_wm),
    .dec_crc11     (job_crc11),
    .dec_filler    (job_filler),
    .dec_release   (job_release),
    .rm_rd         (rm_buf_rd),
    .rm_addr       (rm_buf_addr),
    .polar_rd      (polar_buf_rd),
    .polar_addr    (polar_buf_addr),
    .dec_rdata     (dec_rdata),
    .busy          (buf_busy)
  );

  // REED-MULLER DECODER

  logic         rm_start;
  logic         rm_busy;
  logic         rm_done;
  logic [10:0]  rm_bits;
  logic [12:0]  rm_corr;
  logic [11:0]  rm_mag;
  logic [15:0]  rm_cycles;

  ucid_rm u_rm (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .start     (rm_start),
    .a_len     (job_a_len[3:0]),
    .buf_rd    (rm_buf_rd),
    .buf_addr  (rm_buf_addr),
    .buf_rdata (dec_rdata),
    .busy      (rm_busy),
    .done      (rm_done),
    .bits      (rm_bits),
    .corr      (rm_corr),
    .mag       (rm_mag),
    .cycles    (rm_cycles)
  );

  // POLAR ENGINE

  logic         polar_start;
  logic         polar_busy;
  logic         polar_done;
  logic [1:0]   polar_crc_ok;
  logic [19:0]  polar_corr0;
  logic [19:0]  polar_corr1;
  logic [19:0]  polar_mag0;
  logic [19:0]  polar_mag1;
  logic [15:0]  polar_cycles0;
  logic [15:0]  polar_cycles1;
  logic         bits_rd;
  logic         bits_cb;
  logic [3:0]   bits_word;
  logic         bits_valid;
  logic [63:0]  bits_rdata;
  logic [3:0]   psf_scan_out;

  ucid_polar #(
    .LIST_SIZE (LIST_SIZE)
  ) u_polar (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .psf_scan_in  (scan_in[15:12]),
    .psf_scan_out (psf_scan_out),
    .start        (polar_start),
    .two_cb       (job_two_cb),
    .n_log        (job_n_log),
    .k_r          (job_k_r),
    .e_r          (job_e_r),
    .sel_mode     (job_sel_mode),
    .n_pc         (job_n_pc),
    .n_pc_wm      (job_n_pc_wm),
    .crc11        (job_crc11),
    .filler       (job_filler),
    .buf_rd       (polar_buf_rd),
    .buf_addr     (polar_buf_addr),
    .buf_rdata    (dec_rdata),
    .busy         (polar_busy),
    .done         (polar_done),
    .crc_ok       (polar_crc_ok),
    .corr0        (polar_corr0),
    .corr1        (polar_corr1),
    .mag0         (polar_mag0),
    .mag1         (polar_mag1),
    .cycles0      (polar_cycles0),
    .cycles1      (polar_cycles1),
    .bits_rd      (bits_rd),
    .bits_cb      (bits_cb),
    .bits_word    (bits_word),
    .bits_valid   (bits_valid),
    .bits_rdata   (bits_rdata)
  );

  // SEQUENCER

  logic         res_valid;
  logic [2:0]   res_status;
  logic         res_polar;
  logic         res_two_cb;
  logic [15:0]  res_cycles;
  logic [19:0]  res_corr;
  logic [19:0]  res_mag;
  logic [10:0]  res_rm_bits;
  logic         res_done;
  logic         dec_busy;

  ucid_dec u_dec (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .job_full      (job_full),
    .job_status    (job_status),
    .job_polar     (job_polar),
    .job_two_cb    (job_two_cb),
    .job_noise     (job_noise),
    .job_thresh    (job_thresh),
    .job_dtx_en    (job_dtx_en),
    .job_release   (job_release),
    .rm_start      (rm_start),
    .rm_done       (rm_done),
    .rm_bits       (rm_bits),
    .rm_corr       (rm_corr),
    .rm_mag        (rm_mag),
    .rm_cycles     (rm_cycles),
    .polar_start   (polar_start),
    .polar_done    (polar_done),
    .polar_crc_ok  (polar_crc_ok),
    .polar_corr0   (polar_corr0),
    .polar_corr1   (polar_corr1),
    .polar_mag0    (polar_mag0),
    .polar_mag1    (polar_mag1),
    .polar_cycles0 (polar_cycles0),
    .polar_cycles1 (polar_cycles1),
    .res_valid     (res_valid),
    .res_status    (res_status),
    .res_polar     (res_polar),
    .res_two_cb    (res_two_cb),
    .res_cycles    (res_cycles),
    .res_corr      (res_corr),
    .res_mag       (res_mag),
    .res_rm_bits   (res_rm_bits),
    .res_done      (res_done),
    .busy          (dec_busy)
  );

  // OUTPUT

  logic res_out_valid;
  logic out_busy;

  ucid_out u_out (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .res_valid      (res_valid),
    .res_tag        (job_tag),
    .res_format     (job_format),
    .res_a_len      (job_a_len),
    .res_status     (res_status),
    .res_polar      (res_polar),
    .res_two_cb     (res_two_cb),
    .res_filler     (job_filler),
    .res_cycles     (res_cycles),
    .res_corr       (res_corr),
    .res_mag        (res_mag),
    .res_rm_bits    (res_rm_bits),
    .res_done       (res_done),
    .bits_rd        (bits_rd),
    .bits_cb        (bits_cb),
    .bits_word      (bits_word),
    .bits_valid     (bits_valid),
    .bits_rdata     (bits_rdata),
    .m_res_tdata    (m_res_tdata),
    .res_out_valid  (res_out_valid),
    .m_res_tlast    (m_res_tlast),
    .m_res_tready   (m_res_tready),
    .count_job      (count_job),
    .count_dtx      (count_dtx),
    .count_crc_fail (count_crc_fail),
    .count_error    (count_error),
    .busy           (out_busy)
  );

  assign m_res_tvalid = res_out_valid && !core_rst;

  assign core_busy = in_busy || buf_busy || dec_busy || out_busy || rm_busy || polar_busy;

  // SCAN

  // Chains are stitched after synthesis. Only the partition's chains have
  // ports in the RTL.
  assign scan_out = {1'b0, psf_scan_out, 12'd0};

endmodule
