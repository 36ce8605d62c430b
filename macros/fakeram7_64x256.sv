// Behavioural model of the 64x256 single-port SRAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];
  logic [255:0] read_word;
  logic         read_done;

  // The macro only promises read data in the cycle after a read, so the
  // model shows the inverted word in every other cycle to expose any use
  // of a stale output.
  always_ff @(posedge clk) begin
    read_done <= ce_in && !we_in;
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      read_word <= mem[addr_in];
    end
  end

  assign rd_out = read_done ? read_word : ~read_word;

endmodule
