// Ping-pong soft-bit buffers with the job record of each.
module ucid_buf (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // fill side
  output logic         fill_free,
  input  logic         fill_start,
  input  logic         fill_done,
  input  logic [2:0]   fill_status,
  input  logic [7:0]   fill_tag,
  input  logic [2:0]   fill_format,
  input  logic [10:0]  fill_a_len,
  input  logic [15:0]  fill_noise,
  input  logic [15:0]  fill_thresh,
  input  logic         fill_dtx_en,
  input  logic         fill_polar,
  input  logic         fill_two_cb,
  input  logic [3:0]   fill_n_log,
  input  logic [9:0]   fill_k_r,
  input  logic [13:0]  fill_e_r,
  input  logic [1:0]   fill_sel_mode,
  input  logic [1:0]   fill_n_pc,
  input  logic         fill_n_pc_wm,
  input  logic         fill_crc11,
  input  logic         fill_filler,

  input  logic         comb_ce,
  input  logic         comb_we,
  input  logic [5:0]   comb_addr,
  input  logic [255:0] comb_wdata,
  output logic [255:0] comb_rdata,

  // decode side
  output logic         dec_full,
  output logic [2:0]   dec_status,
  output logic [7:0]   dec_tag,
  output logic [2:0]   dec_format,
  output logic [10:0]  dec_a_len,
  output logic [15:0]  dec_noise,
  output logic [15:0]  dec_thresh,
  output logic         dec_dtx_en,
  output logic         dec_polar,
  output logic         dec_two_cb,
  output logic [3:0]   dec_n_log,
  output logic [9:0]   dec_k_r,
  output logic [13:0]  dec_e_r,
  output logic [1:0]   dec_sel_mode,
  output logic [1:0]   dec_n_pc,
  output logic         dec_n_pc_wm,
  output logic         dec_crc11,
  output logic         dec_filler,
  input  logic         dec_release,

  input  logic         rm_rd,
  input  logic [5:0]   rm_addr,
  input  logic         polar_rd,
  input  logic [5:0]   polar_addr,
  output logic [255:0] dec_rdata,

  output logic         busy
);

  // BUFFER STATE

  logic [1:0] used;
  logic [1:0] full;
  logic       fill_ptr;
  logic       dec_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      used     <= 2'b00;
      full     <= 2'b00;
      fill_ptr <= 1'b0;
      dec_ptr  <= 1'b0;
    end else begin
      if (fill_start) begin
        used[fill_ptr] <= 1'b1;
      end
      if (fill_done) begin
        full[fill_ptr] <= 1'b1;
        fill_ptr       <= !fill_ptr;
      end
      if (dec_release) begin
        used[dec_ptr] <= 1'b0;
        full[dec_ptr] <= 1'b0;
        dec_ptr       <= !dec_ptr;
      end
    end
  end

  assign fill_free = !used[fill_ptr];
  assign dec_full  = full[dec_ptr];
  assign busy      = used != 2'b00;

  // JOB RECORDS

  logic [91:0] record [2];
  logic [2:0]  status [2];
  logic        record_clk;

  ucid_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (fill_start || fill_done || rst),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (fill_start) begin
      record[fill_ptr] <= {fill_tag, fill_format, fill_a_len, fill_noise, fill_thresh,
                           fill_dtx_en, fill_polar, fill_two_cb, fill_n_log, fill_k_r,
                           fill_e_r, fill_sel_mode, fill_n_pc, fill_n_pc_wm, fill_crc11,
                           fill_filler};
    end
    if (fill_done) begin
      status[fill_ptr] <= fill_status;
    end
  end

  assign {dec_tag, dec_format, dec_a_len, dec_noise, dec_thresh, dec_dtx_en, dec_polar,
          dec_two_cb, dec_n_log, dec_k_r, dec_e_r, dec_sel_mode, dec_n_pc, dec_n_pc_wm,
          dec_crc11, dec_filler} = record[dec_ptr];
  assign dec_status = status[dec_ptr];

  // SRAM PORTS

  // A buffer belongs to the combiner from fill start to fill done, and to
  // the decoders from then until release.
  logic [1:0]   filling;
  logic         dec_rd;
  logic [5:0]   dec_addr;
  logic [255:0] rdata [2];

  assign filling  = used & ~full;
  assign dec_rd   = rm_rd || polar_rd;
  assign dec_addr = polar_rd ? polar_addr : rm_addr;

  logic [1:0]   ce;
  logic [1:0]   we;
  logic [5:0]   addr [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (filling[b]) begin
        ce[b]   = comb_ce;
        we[b]   = comb_we;
        addr[b] = comb_addr;
      end else begin
        ce[b]   = dec_rd && full[b] && (dec_ptr == 1'(b));
        we[b]   = 1'b0;
        addr[b] = dec_addr;
      end
    end
  end

  ucid_sram u_buf0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (comb_wdata),
    .rdata (rdata[0])
  );

  ucid_sram u_buf1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (comb_wdata),
    .rdata (rdata[1])
  );

  assign comb_rdata = rdata[fill_ptr];
  assign dec_rdata  = rdata[dec_ptr];

endmodule
