// Job sequencer and DTX decision.
module ucid_dec (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // decode side of the buffer pair
  input  logic         job_full,
  input  logic [2:0]   job_status,
  input  logic         job_polar,
  input  logic         job_two_cb,
  input  logic [15:0]  job_noise,
  input  logic [15:0]  job_thresh,
  input  logic         job_dtx_en,
  output logic         job_release,

  // Reed-Muller decoder
  output logic         rm_start,
  input  logic         rm_done,
  input  logic [10:0]  rm_bits,
  input  logic [12:0]  rm_corr,
  input  logic [11:0]  rm_mag,
  input  logic [15:0]  rm_cycles,

  // polar engine
  output logic         polar_start,
  input  logic         polar_done,
  input  logic [1:0]   polar_crc_ok,
  input  logic [19:0]  polar_corr0,
  input  logic [19:0]  polar_corr1,
  input  logic [19:0]  polar_mag0,
  input  logic [19:0]  polar_mag1,
  input  logic [15:0]  polar_cycles0,
  input  logic [15:0]  polar_cycles1,

  // result, held until res_done
  output logic         res_valid,
  output logic [2:0]   res_status,
  output logic         res_polar,
  output logic         res_two_cb,
  output logic [15:0]  res_cycles,
  output logic [19:0]  res_corr,
  output logic [19:0]  res_mag,
  output logic [10:0]  res_rm_bits,
  input  logic         res_done,

  output logic         busy
);

  localparam logic [2:0] STATUS_OK       = 3'd0;
  localparam logic [2:0] STATUS_DTX      = 3'd1;
  localparam logic [2:0] STATUS_CRC_FAIL = 3'd2;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_RM,
    SEQ_POLAR,
    SEQ_MUL_NOISE,
    SEQ_MUL_LOAD,
    SEQ_MUL_MAG,
    SEQ_DECIDE,
    SEQ_SEND
  } seq_t;

  seq_t        state;
  logic        crc_ok;
  logic [4:0]  step;
  logic        upper_half;                  // second cycle of a multiplier step
  logic [31:0] product_high;
  logic [51:0] product;
  logic [31:0] multiplicand;
  logic [19:0] multiplier;
  logic [43:0] corr_scaled;

  assign corr_scaled = {res_corr, 24'd0};
  assign product     = {product_high, multiplier};

  logic dec_clk;

  ucid_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state != SEQ_IDLE) || job_full || rst),
    .test_enable (test_mode),
    .gated_clk   (dec_clk)
  );

  // SEQUENCE

  always_ff @(posedge dec_clk) begin
    if (rst) begin
      state       <= SEQ_IDLE;
      rm_start    <= 1'b0;
      polar_start <= 1'b0;
      job_release <= 1'b0;
      res_valid   <= 1'b0;
    end else begin
      rm_start    <= 1'b0;
      polar_start <= 1'b0;
      job_release <= 1'b0;

      case (state)
        SEQ_IDLE: begin
          if (job_full && !job_release) begin
            if (job_status != STATUS_OK) begin
              res_valid <= 1'b1;
              state     <= SEQ_SEND;
            end else if (job_polar) begin
              polar_start <= 1'b1;
              state       <= SEQ_POLAR;
            end else begin
              rm_start <= 1'b1;
              state    <= SEQ_RM;
            end
          end
        end

        SEQ_RM: begin
          if (rm_done) begin
            state <= SEQ_MUL_NOISE;
          end
        end

        SEQ_POLAR: begin
          if (polar_done) begin
            state <= SEQ_MUL_NOISE;
          end
        end

        SEQ_MUL_NOISE: begin
          if ((step == 5'd15) && upper_half) begin
            state <= SEQ_MUL_LOAD;
          end
        end

        SEQ_MUL_LOAD: begin
          state <= SEQ_MUL_MAG;
        end

        SEQ_MUL_MAG: begin
          if ((step == 5'd19) && upper_half) begin
            state <= SEQ_DECIDE;
          end
        end

        SEQ_DECIDE: begin
          res_valid <= 1'b1;
          state     <= SEQ_SEND;
        end

        default: begin
          if (res_done) begin
            res_valid   <= 1'b0;
            job_release <= 1'b1;
            state       <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // RESULTS

  always_ff @(posedge dec_clk) begin
    if (rst) begin
      res_status <= STATUS_OK;
      res_polar  <= 1'b0;
      res_two_cb <= 1'b0;
      res_cycles <= 16'd0;
      res_corr   <= 20'd0;
      res_mag    <= 20'd0;
      crc_ok     <= 1'b0;
    end else if ((state == SEQ_IDLE) && job_full && !job_release) begin
      res_status <= job_status;
      res_polar  <= 1'b0;
      res_two_cb <= 1'b0;
      res_cycles <= 16'd0;
      res_corr   <= 20'd0;
      res_mag    <= 20'd0;
    end else if ((state == SEQ_RM) && rm_done) begin
      res_cycles <= rm_cycles;
      res_corr   <= {7'd0, rm_corr};
      res_mag    <= {8'd0, rm_mag};
      crc_ok     <= 1'b1;
    end else if ((state == SEQ_POLAR) && polar_done) begin
      res_polar  <= 1'b1;
      res_two_cb <= job_two_cb;
      if (job_two_cb) begin
        res_cycles <= (polar_cycles1 > polar_cycles0) ? polar_cycles1 : polar_cycles0;
        res_corr   <= polar_corr0 + polar_corr1;
        res_mag    <= polar_mag0 + polar_mag1;
        crc_ok     <= polar_crc_ok[0] && polar_crc_ok[1];
      end else begin
        res_cycles <= polar_cycles0;
        res_corr   <= polar_corr0;
        res_mag    <= polar_mag0;
        crc_ok     <= polar_crc_ok[0];
      end
    end else if (state == SEQ_DECIDE) begin
      // The test 2^24 CORR <= T sigma MAG holds for every negative CORR.
      if (job_dtx_en && (res_corr[19] || ({8'd0, corr_scaled} <= product))) begin
        res_status <= STATUS_DTX;
      end else if (!crc_ok) begin
        res_status <= STATUS_CRC_FAIL;
      end
    end
  end

  always_ff @(posedge dec_clk) begin
    if (rst) begin
      res_rm_bits <= 11'd0;
    end else if ((state == SEQ_RM) && rm_done) begin
      res_rm_bits <= rm_bits;
    end
  end

  // SHIFT-ADD MULTIPLIER

  // T sigma over the 16 noise bits, then times MAG over its 20 bits, both
  // from the least significant bit up. The low half of the product shifts
  // into the multiplier register as its bits are used. The addend is chosen
  // a step ahead, and each step adds in two halves over two cycles, to keep
  // the adder short.
  logic [31:0] addend;
  logic [16:0] low_sum;
  logic [32:0] step_sum;

  assign step_sum = {{1'b0, product_high[31:16]} + {1'b0, addend[31:16]} + {16'd0, low_sum[16]},
                     low_sum[15:0]};

  always_ff @(posedge dec_clk) begin
    if (rst) begin
      step         <= 5'd0;
      upper_half   <= 1'b0;
      low_sum      <= 17'd0;
      product_high <= 32'd0;
      multiplicand <= 32'd0;
      multiplier   <= 20'd0;
      addend       <= 32'd0;
    end else if ((state == SEQ_RM) || (state == SEQ_POLAR)) begin
      step         <= 5'd0;
      upper_half   <= 1'b0;
      product_high <= 32'd0;
      multiplicand <= {16'd0, job_thresh};
      multiplier   <= {4'd0, job_noise};
      addend       <= job_noise[0] ? {16'd0, job_thresh} : 32'd0;
    end else if (state == SEQ_MUL_LOAD) begin
      step         <= 5'd0;
      upper_half   <= 1'b0;
      product_high <= 32'd0;
      multiplier   <= res_mag;
      addend       <= res_mag[0] ? multiplicand : 32'd0;
    end else if (((state == SEQ_MUL_NOISE) || (state == SEQ_MUL_MAG)) && !upper_half) begin
      upper_half <= 1'b1;
      low_sum    <= {1'b0, product_high[15:0]} + {1'b0, addend[15:0]};
    end else if ((state == SEQ_MUL_NOISE) || (state == SEQ_MUL_MAG)) begin
      upper_half   <= 1'b0;
      step         <= step + 5'd1;
      product_high <= step_sum[32:1];
      multiplier   <= {step_sum[0], multiplier[19:1]};
      addend       <= multiplier[1] ? multiplicand : 32'd0;
      if ((state == SEQ_MUL_NOISE) && (step == 5'd15)) begin
        multiplicand <= {step_sum[16:0], multiplier[19:5]};
      end
    end
  end

  assign busy = state != SEQ_IDLE;

endmodule
