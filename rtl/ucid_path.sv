// Path unit: registered SRAM port, word-pair hold registers, eight processors and write gather.
module ucid_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // SRAM port
  input  logic         mem_read,
  input  logic         mem_write,
  input  logic [5:0]   mem_addr,
  input  logic [1:0]   mem_dest,      // read lands in hold A, hold B or nowhere
  input  logic         mem_bits_sel,  // write a decoded-bit word instead of the gather
  input  logic [63:0]  mem_bits,

  // slice towards the PSF window
  input  logic [1:0]   slice_mode,
  input  logic [1:0]   slice_index,
  output logic [127:0] slice,

  // processors and gather
  input  logic [2:0]   act,
  input  logic         act_g,
  input  logic [1:0]   act_index,
  input  logic         act_beta_psf,  // g bits from the PSF row
  input  logic [2:0]   act_beta_word, // 32-bit part of the partial-sum word
  input  logic [1:0]   act_width,     // combine width 32, 64 or 128 bits
  input  logic [127:0] window,
  input  logic [7:0]   psf_beta,
  input  logic [31:0]  psf_beta5,
  output logic [63:0]  result
);

  localparam logic [1:0] SLICE_PAIR   = 2'd0;
  localparam logic [1:0] SLICE_SINGLE = 2'd1;

  localparam logic [1:0] DEST_A = 2'd0;
  localparam logic [1:0] DEST_B = 2'd1;

  localparam logic [2:0] ACT_GATHER  = 3'd1;
  localparam logic [2:0] ACT_BETA5   = 3'd2;
  localparam logic [2:0] ACT_COMBINE = 3'd3;
  localparam logic [2:0] ACT_XOR     = 3'd4;

  logic [255:0] read_data;
  logic [255:0] hold_a;
  logic [255:64] hold_b;         // the first quarter is taken from the macro directly
  logic [255:0] gather;
  logic [31:0]  beta_part;       // partial sums of the output word being formed
  logic         read_pending;
  logic [1:0]   read_dest;
  logic [7:0]   beta_bits;

  // SRAM PORT REGISTERS
  // Every macro input comes straight from a flop. The controller issues each
  // command a cycle ahead, and a decoded-bit word is loaded into the gather
  // in that cycle.
  logic       sram_ce;
  logic       sram_we;
  logic [5:0] sram_addr;
  logic [1:0] sram_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= mem_read || mem_write;
      sram_we <= mem_write;
    end
    sram_addr <= mem_addr;
    sram_dest <= mem_dest;
  end

  ucid_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (gather),
    .rdata (read_data)
  );

  // HOLD REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_dest    <= DEST_A;
    end else begin
      read_pending <= sram_ce && !sram_we;
      read_dest    <= sram_dest;
    end
  end

  // Each hold register has its own clock gate in place of 448 load muxes.
  logic hold_a_clk;
  logic hold_b_clk;

  ucid_clock_gate u_hold_a_gate (
    .clk         (clk),
    .enable      (read_pending && read_dest == DEST_A),
    .test_enable (test_mode),
    .gated_clk   (hold_a_clk)
  );

  ucid_clock_gate u_hold_b_gate (
    .clk         (clk),
    .enable      (read_pending && read_dest == DEST_B),
    .test_enable (test_mode),
    .gated_clk   (hold_b_clk)
  );

  always_ff @(posedge hold_a_clk) begin
    hold_a <= read_data;
  end

  always_ff @(posedge hold_b_clk) begin
    hold_b <= read_data[255:64];
  end

  // SLICE
  // The first slice of a pair takes the second word straight from the macro
  // in the cycle after its read, so that the port is free for the partial
  // sums and the gather write in every word.
  always_comb begin
    case (slice_mode)
      SLICE_PAIR: begin
        slice[63:0] = hold_a[64*slice_index +: 64];
        case (slice_index)
          2'd0:    slice[127:64] = read_data[63:0];
          2'd1:    slice[127:64] = hold_b[127:64];
          2'd2:    slice[127:64] = hold_b[191:128];
          default: slice[127:64] = hold_b[255:192];
        endcase
      end
      SLICE_SINGLE: begin
        slice[63:0]   = hold_a[64*slice_index[0] +: 64];
        slice[127:64] = hold_a[128 + 64*slice_index[0] +: 64];
      end
      default: begin
        // raw half word for partial sums, codewords and decoded bits
        slice = hold_a[128*slice_index[0] +: 128];
      end
    endcase
  end

  // PARTIAL SUMS FOR G
  // The partial-sum word arrives in the cycle of the first slice, whose bits
  // are taken from the macro; the word's other bits are kept for the rest.
  logic [31:0] beta_read;

  assign beta_read = read_data[32*act_beta_word +: 32];

  always_comb begin
    if (act_beta_psf) begin
      beta_bits = psf_beta;
    end else if (act_index == 2'd0) begin
      beta_bits = beta_read[7:0];
    end else begin
      beta_bits = beta_part[8*act_index +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (act == ACT_GATHER && act_index == 2'd0) begin
      beta_part <= beta_read;
    end
  end

  // PROCESSORS
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    ucid_path_lane u_lane (
      .g_mode (act_g),
      .first  (window[8*lane +: 8]),
      .second (window[64 + 8*lane +: 8]),
      .beta   (beta_bits[lane]),
      .result (result[8*lane +: 8])
    );
  end

  // GATHER
  // Between node operations the gather also combines the partial sums of
  // the upper stages.
  always_ff @(posedge clk) begin
    if (mem_write && mem_bits_sel) begin
      gather[63:0] <= mem_bits;
    end else begin
      case (act)
        ACT_GATHER: begin
          // Each quarter is written through a constant slice, because the
          // netlist form of an indexed part-select write does not simulate
          // correctly.
          case (act_index)
            2'd0:    gather[63:0] <= result;
            2'd1:    gather[127:64] <= result;
            2'd2:    gather[191:128] <= result;
            default: gather[255:192] <= result;
          endcase
        end
        ACT_BETA5: begin
          gather <= {224'd0, psf_beta5};
        end
        ACT_COMBINE: begin
          case (act_width)
            2'd0:    gather[63:0] <= {gather[31:0], window[31:0] ^ gather[31:0]};
            2'd1:    gather[127:0] <= {gather[63:0], window[63:0] ^ gather[63:0]};
            default: gather <= {gather[127:0], window ^ gather[127:0]};
          endcase
        end
        ACT_XOR: begin
          if (act_index[0]) begin
            gather[255:128] <= window ^ gather[255:128];
          end else begin
            gather[127:0] <= window ^ gather[127:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
