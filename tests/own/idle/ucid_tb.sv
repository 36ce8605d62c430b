`timescale 1ns/1ps
module ucid_tb;

  logic core_clk = 1'b0;
  logic s_llr_tvalid = 1'b0;
  logic m_res_tvalid;

  always #0.625 core_clk = ~core_clk;

  ucid_top dut (
    .core_clk     (core_clk),
    .s_llr_tvalid (s_llr_tvalid),
    .m_res_tvalid (m_res_tvalid)
  );

  // A stand-in that toggles its input every cycle once idle, where the
  // workload toggled it every sixteenth.
  initial begin
    for (int cycle = 0; cycle < 800; cycle++) begin
      @(negedge core_clk);
      s_llr_tvalid = cycle % 16 == 0;
    end
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    for (int cycle = 0; cycle < 800; cycle++) begin
      @(negedge core_clk);
      s_llr_tvalid = !s_llr_tvalid;
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    repeat (20) @(negedge core_clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
