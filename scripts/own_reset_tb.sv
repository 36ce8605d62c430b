`timescale 1ns/1ps
module own_reset_tb;

  // CLOCKS
  // The APB clock runs at an offset so that its edges never meet core_clk.
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  always #0.625 core_clk = ~core_clk;
  initial begin
    #1.37;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // DUT WITH IDLE INPUTS
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         s_desc_tready;
  logic         s_llr_tready;
  logic [63:0]  m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

`ifdef UCID_EIGHT_PATHS
  ucid8_top dut (
`else
  ucid_top dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_desc_tdata  (64'd0),
    .s_desc_tvalid (1'b0),
    .s_desc_tready (s_desc_tready),
    .s_llr_tdata   (128'd0),
    .s_llr_tuser   (8'd0),
    .s_llr_tvalid  (1'b0),
    .s_llr_tlast   (1'b0),
    .s_llr_tready  (s_llr_tready),
    .m_res_tdata   (m_res_tdata),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tlast   (m_res_tlast),
    .m_res_tready  (1'b1),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  wire [22:0] control = {s_desc_tready, s_llr_tready, m_res_tvalid, m_res_tlast,
                         apb_pready, apb_pslverr, scan_out};
  string control_names [23] = '{"s_desc_tready", "s_llr_tready", "m_res_tvalid", "m_res_tlast",
                                "apb_pready", "apb_pslverr", "scan_out[16]", "scan_out[15]",
                                "scan_out[14]", "scan_out[13]", "scan_out[12]", "scan_out[11]",
                                "scan_out[10]", "scan_out[9]", "scan_out[8]", "scan_out[7]",
                                "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]",
                                "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  bit checking = 1'b0;
  string phase = "first reset";
  int samples = 0;
  int unknown = 0;

  task automatic sample(string clock);
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if ($isunknown(control[22 - bit_index])) begin
        if (unknown < 10)
          $display("unknown: %s is %b at %0.3f ns (%s edge, %s)", control_names[bit_index],
                   control[22 - bit_index], $realtime, clock, phase);
        unknown++;
      end
    end
    samples++;
  endtask

  // Sampled just before each rising edge of either clock.
  always @(negedge core_clk) if (checking) sample("core_clk");
  always @(negedge apb_clk) if (checking) sample("apb_clk");

  // RESET SEQUENCE
  // Every register starts unknown. Both resets are held 16 cycles of the
  // slower clock, then each domain is reset alone while the other runs.
  // Resets change shortly after an edge, never on it.
  int unknown_at_start = 0;

  initial begin
    #0.5;
    for (int bit_index = 0; bit_index < 23; bit_index++)
      unknown_at_start += $isunknown(control[bit_index]);
    repeat (16) @(posedge apb_clk);
    #0.1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;
    phase = "after both resets";
    repeat (32) @(posedge apb_clk);

    phase = "core reset alone";
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    phase = "after the core reset";
    repeat (32) @(posedge apb_clk);

    phase = "APB reset alone";
    @(posedge apb_clk);
    #0.1;
    apb_rst_n = 1'b0;
    repeat (16) @(posedge apb_clk);
    #0.1;
    apb_rst_n = 1'b1;
    phase = "after the APB reset";
    repeat (32) @(posedge apb_clk);

    $display("RESET %s samples %0d unknown %0d unknown_at_start %0d",
             unknown == 0 && samples > 0 ? "PASS" : "FAIL", samples, unknown, unknown_at_start);
    $finish;
  end

endmodule
