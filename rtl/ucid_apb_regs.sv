// APB slave, register file and the APB ends of both register handshakes.
module ucid_apb_regs (
  input  logic         clk,              // apb_clk
  input  logic         rst,              // synchronized APB reset, active high
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [9:0]   word_index,       // byte address bits 11:2
  input  logic [15:0]  pwdata,           // the only bits any register takes
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  // register image to the core, four-phase
  output logic         image_req,
  output logic [129:0] image_data,       // {THRESH7 .. THRESH0, DTX_EN, ENABLE}
  input  logic         image_ack_sync,
  input  logic         core_loaded_sync, // core holds an image since its reset
  // counters and status from the core, toggle
  input  logic         status_req_sync,
  input  logic [161:0] status_data,      // {BUSY, CORE_READY, DROPPED .. JOBS}
  output logic         status_ack
);

  localparam logic [31:0] BLOCK_ID = 32'h5543_4944;

  // ADDRESS DECODE
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_thresh;
  logic       is_counter;
  logic       readable;
  logic       writable;

  assign is_id = word_index == 10'h000;
  assign is_ctrl = word_index == 10'h001;
  assign is_status = word_index == 10'h002;
  assign is_thresh = word_index[9:3] == 7'h01;
  assign is_counter = (word_index >= 10'h010) & (word_index <= 10'h014);
  assign readable = is_id | is_ctrl | is_status | is_thresh | is_counter;
  assign writable = is_ctrl | is_thresh;

  // WRITES
  logic             write;
  logic             enable;
  logic             dtx_enable;
  logic [7:0][15:0] thresh;

  assign pready = !rst;
  assign write = psel & penable & pwrite & !rst & writable;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b1;
      dtx_enable <= 1'b1;
      thresh <= {8{16'h4000}};
    end else if (write) begin
      if (is_ctrl) begin
        enable <= pwdata[0];
        dtx_enable <= pwdata[1];
      end
      if (is_thresh) thresh[word_index[2:0]] <= pwdata[15:0];
    end
  end

  // IMAGE TO THE CORE
  // The held image has no reset, so that an APB reset can never show the core
  // a word that is half old and half reset. It is loaded only while both
  // request and synchronized acknowledge are low.
  logic image_dirty;
  logic launch;

  assign launch = !image_req & !image_ack_sync & (image_dirty | !core_loaded_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      image_req <= 1'b0;
      image_dirty <= 1'b1;
    end else begin
      if (launch) image_req <= 1'b1;
      else if (image_ack_sync) image_req <= 1'b0;
      if (write) image_dirty <= 1'b1;
      else if (launch) image_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst & launch) image_data <= {thresh, dtx_enable, enable};
  end

  // STATUS FROM THE CORE
  // The copy is taken when the synchronized request differs from the
  // acknowledge, while the core holds its data still.
  logic [4:0][31:0] counter_copy;
  logic             ready_copy;
  logic             busy_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ack <= 1'b0;
      counter_copy <= '0;
      ready_copy <= 1'b0;
      busy_copy <= 1'b0;
    end else if (status_req_sync != status_ack) begin
      status_ack <= status_req_sync;
      counter_copy <= status_data[159:0];
      ready_copy <= status_data[160];
      busy_copy <= status_data[161];
    end
  end

  // READ DATA
  // Read data and the error flag are registered in every cycle of a transfer,
  // so that they are right in the access phase even when that phase waited
  // out an APB reset. They have no reset for the same reason.
  logic        core_ready;
  logic [31:0] read_value;

  assign core_ready = ready_copy & !image_dirty & !image_req;

  always_comb begin
    read_value = '0;
    if (is_id) read_value = BLOCK_ID;
    if (is_ctrl) read_value = {30'd0, dtx_enable, enable};
    if (is_status) read_value = {30'd0, busy_copy, core_ready};
    if (is_thresh) read_value = {16'd0, thresh[word_index[2:0]]};
    if (is_counter) begin
      case (word_index[2:0])
        3'd0: read_value = counter_copy[0];
        3'd1: read_value = counter_copy[1];
        3'd2: read_value = counter_copy[2];
        3'd3: read_value = counter_copy[3];
        default: read_value = counter_copy[4];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    prdata <= (psel & !pwrite) ? read_value : '0;
    pslverr <= psel & (pwrite ? !writable : !readable);
  end

endmodule
