// Core ends of the register handshakes: register copy, counters and status.
module ucid_apb_core (
  input  logic         clk,              // core_clk
  input  logic         rst,              // synchronized core reset, active high
  input  logic         apb_rst_sync,     // APB reset, synchronized to core_clk
  // register image from the APB side, four-phase
  input  logic         image_req_sync,
  input  logic [129:0] image_data,
  output logic         image_ack,
  output logic         cfg_valid,
  output logic         cfg_enable,
  output logic         cfg_dtx_en,
  output logic [127:0] cfg_thresh,
  // counters and status to the APB side, toggle
  output logic         status_req,
  output logic [161:0] status_data,
  input  logic         status_ack_sync,
  input  logic         core_busy,
  input  logic         count_job,
  input  logic         count_dtx,
  input  logic         count_crc_fail,
  input  logic         count_error,
  input  logic         count_dropped
);

  // IMAGE RECEIVE
  // After a core reset a request that is already high may be a stale view of
  // one the APB side has just withdrawn, so it is acknowledged but not
  // taken. Taking starts once the request has been seen low. cfg_valid stays
  // low until then, and the APB side resends the image while it is low.
  logic primed;
  logic take;

  assign take = !apb_rst_sync & image_req_sync & !image_ack & primed;

  always_ff @(posedge clk) begin
    if (rst) begin
      primed <= 1'b0;
      image_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      if (!image_req_sync) primed <= 1'b1;
      if (!apb_rst_sync) image_ack <= image_req_sync;
      if (take) cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b1;
      cfg_dtx_en <= 1'b1;
      cfg_thresh <= {8{16'h4000}};
    end else if (take) begin
      cfg_enable <= image_data[0];
      cfg_dtx_en <= image_data[1];
      cfg_thresh <= image_data[129:2];
    end
  end

  // COUNTERS
  logic [31:0] jobs;
  logic [31:0] dtx_jobs;
  logic [31:0] crc_fails;
  logic [31:0] errors;
  logic [31:0] dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      jobs <= '0;
      dtx_jobs <= '0;
      crc_fails <= '0;
      errors <= '0;
      dropped <= '0;
    end else begin
      if (count_job) jobs <= jobs + 32'd1;
      if (count_dtx) dtx_jobs <= dtx_jobs + 32'd1;
      if (count_crc_fail) crc_fails <= crc_fails + 32'd1;
      if (count_error) errors <= errors + 32'd1;
      if (count_dropped) dropped <= dropped + 32'd1;
    end
  end

  // STATUS SEND
  // The toggle pair is reset by the APB reset at both ends and by nothing
  // else. A core reset alone then makes no edge on the request that the APB
  // side could take for a transfer, and a reset of either side still leaves
  // request and acknowledge equal. Sending goes on through a core reset, so
  // that the cleared counters reach the APB side without waiting for its end.
  logic [1:0] status_now;
  logic [1:0] status_last;
  logic       changed;
  logic       status_dirty;
  logic       send;

  assign status_now = {core_busy, cfg_valid};
  assign changed = count_job | count_dtx | count_crc_fail | count_error | count_dropped
                   | (status_now != status_last) | apb_rst_sync;
  assign send = status_dirty & (status_req == status_ack_sync) & !apb_rst_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_last <= '0;
      status_dirty <= 1'b1;
    end else begin
      status_last <= status_now;
      if (changed) status_dirty <= 1'b1;
      else if (send) status_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (apb_rst_sync) status_req <= 1'b0;
    else if (send) status_req <= !status_req;
  end

  always_ff @(posedge clk) begin
    if (send) status_data <= {status_now, dropped, errors, crc_fails, dtx_jobs, jobs};
  end

endmodule
