// Stand-in top whose descriptor ready comes from a flop that reset never reaches.
module ucid_top (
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

  logic desc_ready;
  logic llr_ready;
  logic apb_ready;

  always_ff @(posedge core_clk) begin
    if (s_desc_tvalid) begin
      desc_ready <= !desc_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_ready <= 1'b0;
    end else begin
      apb_ready <= apb_psel && apb_penable;
    end
  end

  assign s_desc_tready = desc_ready && core_rst_n;
  assign s_llr_tready = llr_ready;
  assign m_res_tdata = '0;
  assign m_res_tvalid = 1'b0;
  assign m_res_tlast = 1'b0;
  assign apb_prdata = '0;
  assign apb_pready = apb_ready;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
