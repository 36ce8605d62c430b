// Reset synchronizer: both edges of the reset follow a clock edge.
module ucid_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized as well as release, so that ready, valid and
  // clock-gate enables gated by this reset never change between edges.
  always_ff @(posedge clk) begin
    stage1 <= !rst_n_in;
    stage2 <= stage1;
  end

  // Scan shift takes the reset straight from the pin. The bypass is a kept
  // AND that test_mode closes, so that no gate passes the raw pin in
  // functional mode. Built as a mux, synthesis added a consensus term
  // (stage2 & pin) that did.
  (* keep *) logic bypass;

  assign bypass  = test_mode & !rst_n_in;
  assign rst_out = stage2 | bypass;

endmodule
