// APB register block with its clock-domain crossings to the core.
module ucid_apb (
  // APB side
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
  input  logic         test_mode,
  input  logic         scan_en,
  // core side
  input  logic         core_clk,
  input  logic         core_rst,
  output logic         cfg_valid,
  output logic         cfg_enable,
  output logic         cfg_dtx_en,
  output logic [127:0] cfg_thresh,
  input  logic         core_busy,
  input  logic         count_job,
  input  logic         count_dtx,
  input  logic         count_crc_fail,
  input  logic         count_error,
  input  logic         count_dropped
);

  // APB RESET
  logic apb_rst;

  ucid_reset_sync u_apb_rst (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out   (apb_rst)
  );

  // CROSSINGS
  // Each level below crosses through its own two-flop synchronizer. The
  // image and status words are held still while their request is up and are
  // taken only under the synchronized request.
  logic         image_req;
  logic         image_req_sync;
  logic [129:0] image_data;
  logic         image_ack;
  logic         image_ack_sync;
  logic         core_loaded_sync;
  logic         status_req;
  logic         status_req_sync;
  logic [161:0] status_data;
  logic         status_ack;
  logic         status_ack_sync;
  logic         apb_rst_sync;

  ucid_sync u_sync_image_req (
    .clk      (core_clk),
    .async_in (image_req),
    .sync_out (image_req_sync)
  );

  ucid_sync u_sync_status_ack (
    .clk      (core_clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  ucid_sync u_sync_apb_rst (
    .clk      (core_clk),
    .async_in (apb_rst),
    .sync_out (apb_rst_sync)
  );

  ucid_sync u_sync_image_ack (
    .clk      (apb_clk),
    .async_in (image_ack),
    .sync_out (image_ack_sync)
  );

  ucid_sync u_sync_core_loaded (
    .clk      (apb_clk),
    .async_in (cfg_valid),
    .sync_out (core_loaded_sync)
  );

  ucid_sync u_sync_status_req (
    .clk      (apb_clk),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  // APB DOMAIN
  ucid_apb_regs u_regs (
    .clk              (apb_clk),
    .rst              (apb_rst),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .word_index       (apb_paddr[11:2]),
    .pwdata           (apb_pwdata[15:0]),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .image_req        (image_req),
    .image_data       (image_data),
    .image_ack_sync   (image_ack_sync),
    .core_loaded_sync (core_loaded_sync),
    .status_req_sync  (status_req_sync),
    .status_data      (status_data),
    .status_ack       (status_ack)
  );

  // CORE DOMAIN
  ucid_apb_core u_core (
    .clk             (core_clk),
    .rst             (core_rst),
    .apb_rst_sync    (apb_rst_sync),
    .image_req_sync  (image_req_sync),
    .image_data      (image_data),
    .image_ack       (image_ack),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_dtx_en      (cfg_dtx_en),
    .cfg_thresh      (cfg_thresh),
    .status_req      (status_req),
    .status_data     (status_data),
    .status_ack_sync (status_ack_sync),
    .core_busy       (core_busy),
    .count_job       (count_job),
    .count_dtx       (count_dtx),
    .count_crc_fail  (count_crc_fail),
    .count_error     (count_error),
    .count_dropped   (count_dropped)
  );

endmodule
