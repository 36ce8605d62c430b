// Path-state file: lower stages, partial sums, pointers, CRC and PC rows, and the read crossbar.
// With UCID_EIGHT_PATHS defined it is the eight-path derivative's partition,
// ucid8_psf, instantiated like this one with no parameter override.
`ifdef UCID_EIGHT_PATHS
module ucid8_psf #(
  parameter int LIST_SIZE = 8
) (
`else
module ucid_psf #(
  parameter int LIST_SIZE = 4
) (
`endif
  input  logic                          core_clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,

  // path units, the first half north and the rest south
  input  logic [LIST_SIZE-1:0][127:0]   unit_slice,
  input  logic [LIST_SIZE-1:0][63:0]    unit_result,
  output logic [LIST_SIZE-1:0][127:0]   unit_window,
  output logic [LIST_SIZE-1:0][7:0]     unit_beta,
  output logic [LIST_SIZE-1:0][31:0]    unit_beta5,

  // channel slice (west)
  input  logic [127:0]                  channel_slice,

  // controller and prune (east)
  input  logic                          block_start,
  input  logic                          crc11,
  input  logic [2:0]                    read_source,
  input  logic [3:0]                    read_stage,
  input  logic                          read_index,
  input  logic                          write_valid,
  input  logic [2:0]                    write_stage,
  input  logic                          write_index,
  input  logic                          self_valid,
  input  logic [3:0]                    self_stage,
  input  logic                          update_valid,
  input  logic [1:0]                    update_kind,
  input  logic [3:0]                    update_level,
  input  logic [LIST_SIZE-1:0][2:0]     map_parent,
  input  logic [LIST_SIZE-1:0]          map_bit,
  input  logic [2:0]                    view_select,
  output logic [127:0]                  view_window,
  output logic [LIST_SIZE-1:0][10:0]    row_crc,
  output logic [LIST_SIZE-1:0]          row_pc_next
);

  localparam int L = LIST_SIZE;
  localparam int PW = $clog2(LIST_SIZE);   // pointer bits in use

  localparam logic [2:0] SOURCE_CHANNEL = 3'd1;
  localparam logic [2:0] SOURCE_STAGE4  = 3'd4;
  localparam logic [2:0] SOURCE_STAGE3  = 3'd3;
  localparam logic [2:0] SOURCE_STAGE2  = 3'd2;
  localparam logic [2:0] SOURCE_STAGE1  = 3'd5;

  localparam logic [1:0] KIND_FROZEN = 2'd0;
  localparam logic [1:0] KIND_PC     = 2'd1;
  localparam logic [1:0] KIND_INFO   = 2'd2;

  // ROWS
  logic [L-1:0][127:0]      alpha4;
  logic [L-1:0][63:0]       alpha3;
  logic [L-1:0][31:0]       alpha2;
  logic [L-1:0][15:0]       alpha1;
  logic [L-1:0]             beta0;
  logic [L-1:0][1:0]        beta1;
  logic [L-1:0][3:0]        beta2;
  logic [L-1:0][7:0]        beta3;
  logic [L-1:0][15:0]       beta4;
  logic [L-1:0][31:0]       beta5;
  logic [L-1:0][9:0][2:0]   pointer;
  logic [L-1:0][10:0]       crc;
  logic [L-1:0][4:0]        pc;

  // INPUT REGISTERS
  // Every input ends in a register and every output comes from registers
  // through muxes with registered selects, so that the partition closes
  // with plain port budgets.
  logic [L-1:0][127:0]      slice_q;
  logic [127:0]             channel_q;
  logic [2:0]               source_q;
  logic [3:0]               stage_q;
  logic                     index_q;
  logic                     update_q;
  logic [1:0]               kind_q;
  logic [3:0]               level_q;
  logic [L-1:0][2:0]        parent_q;
  logic [L-1:0]             bit_q;
  logic [2:0]               view_q;
  logic [L-1:0][2:0]        select_q;   // crossbar select of each unit
  logic                     channel_sel_q;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = scan_en ^ test_mode ^ (^scan_in);

  always_ff @(posedge core_clk) begin
    slice_q   <= unit_slice;
    channel_q <= channel_slice;
    source_q  <= read_source;
    stage_q   <= read_stage;
    index_q   <= read_index;
    view_q    <= view_select;
    kind_q    <= update_kind;
    level_q   <= update_level;
    if (update_valid) begin
      parent_q <= map_parent;
      bit_q    <= map_bit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      update_q <= 1'b0;
    end else begin
      update_q <= update_valid;
    end
  end

  // CROSSBAR
  logic [L-1:0][127:0] source_row;

  always_comb begin
    for (int row = 0; row < L; row++) begin
      case (source_q)
        SOURCE_STAGE4: source_row[row] = alpha4[row];
        SOURCE_STAGE3: source_row[row] = {32'd0, alpha3[row][63:32], 32'd0, alpha3[row][31:0]};
        SOURCE_STAGE2: source_row[row] = {48'd0, alpha2[row][31:16], 48'd0, alpha2[row][15:0]};
        SOURCE_STAGE1: source_row[row] = {56'd0, alpha1[row][15:8], 56'd0, alpha1[row][7:0]};
        default:       source_row[row] = slice_q[row];
      endcase
    end
  end

  always_comb begin
    for (int unit = 0; unit < L; unit++) begin
      if (channel_sel_q) begin
        unit_window[unit] = channel_q;
      end else begin
        unit_window[unit] = source_row[select_q[unit]];
      end
    end
  end

  assign view_window = source_row[view_q];

  // OWN ROW OUTPUTS
  always_comb begin
    for (int unit = 0; unit < L; unit++) begin
      case (stage_q)
        4'd5:    unit_beta[unit] = beta4[unit][8*index_q +: 8];
        4'd4:    unit_beta[unit] = beta3[unit];
        4'd3:    unit_beta[unit] = {4'd0, beta2[unit]};
        4'd2:    unit_beta[unit] = {6'd0, beta1[unit]};
        default: unit_beta[unit] = {7'd0, beta0[unit]};
      endcase
      unit_beta5[unit]  = beta5[unit];
      row_crc[unit]     = crc[unit];
      row_pc_next[unit] = pc[unit][1];
    end
  end

  // PARTIAL SUMS WITH A ZERO DECISION
  // A decision of 1 inverts every bit of a combined partial sum, so the
  // combine runs on the old rows while the prune ranks.
  logic [L-1:0][1:0]  sum1;
  logic [L-1:0][3:0]  sum2;
  logic [L-1:0][7:0]  sum3;
  logic [L-1:0][15:0] sum4;
  logic [L-1:0][31:0] sum5;

  always_comb begin
    for (int row = 0; row < L; row++) begin
      sum1[row] = {1'b0, beta0[pointer[row][0][PW-1:0]]};
      sum2[row] = {sum1[row], beta1[pointer[row][1]] ^ sum1[row]};
      sum3[row] = {sum2[row], beta2[pointer[row][2]] ^ sum2[row]};
      sum4[row] = {sum3[row], beta3[pointer[row][3]] ^ sum3[row]};
      sum5[row] = {sum4[row], beta4[pointer[row][4]] ^ sum4[row]};
    end
  end

  // ROW UPDATE
  logic [L-1:0][2:0]      parent;
  logic [L-1:0]           decision;
  logic [L-1:0][4:0]      pc_rotated;
  logic [L-1:0][10:0]     crc_shifted;
  logic [L-1:0][9:0][2:0] pointer_next;
  logic [10:0]            crc_poly;
  logic [3:0]             crc_top;

  assign crc_poly = crc11 ? 11'h621 : 11'h021;
  assign crc_top  = crc11 ? 4'd10 : 4'd5;

  always_comb begin
    for (int row = 0; row < L; row++) begin
      if (kind_q == KIND_INFO) begin
        parent[row]   = parent_q[row];
        decision[row] = bit_q[row];
      end else begin
        parent[row]   = row[2:0];
        decision[row] = (kind_q == KIND_PC) && pc[row][1];
      end
      pc_rotated[row] = {pc[parent[row]][0], pc[parent[row]][4:2],
                         pc[parent[row]][1] ^ (kind_q != KIND_FROZEN && decision[row])};
      crc_shifted[row] = {crc[parent[row]][9:0], 1'b0};
      if (crc[parent[row]][crc_top] ^ decision[row]) begin
        crc_shifted[row] = crc_shifted[row] ^ crc_poly;
      end
      if (!crc11) begin
        crc_shifted[row][10:6] = '0;
      end
    end
  end

  always_comb begin
    for (int row = 0; row < L; row++) begin
      pointer_next[row] = pointer[row];
      if (update_q) begin
        pointer_next[row] = pointer[parent[row]];
        if (level_q < 4'd5) begin
          pointer_next[row][level_q] = row[2:0];
        end
      end
      if (write_valid) begin
        pointer_next[row][write_stage] = row[2:0];
      end
      if (self_valid) begin
        pointer_next[row][self_stage] = row[2:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int row = 0; row < L; row++) begin
      if (rst || block_start) begin
        pointer[row] <= {10{row[2:0]}};
        crc[row]     <= '0;
        pc[row]      <= '0;
      end else begin
        pointer[row] <= pointer_next[row];
        if (update_q) begin
          pc[row] <= pc_rotated[row];
          if (kind_q == KIND_INFO) begin
            crc[row] <= crc_shifted[row];
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int row = 0; row < L; row++) begin
      if (update_q) begin
        case (level_q)
          4'd0: beta0[row] <= decision[row];
          4'd1: beta1[row] <= sum1[parent[row]] ^ {2{decision[row]}};
          4'd2: beta2[row] <= sum2[parent[row]] ^ {4{decision[row]}};
          4'd3: beta3[row] <= sum3[parent[row]] ^ {8{decision[row]}};
          4'd4: beta4[row] <= sum4[parent[row]] ^ {16{decision[row]}};
          default: beta5[row] <= sum5[parent[row]] ^ {32{decision[row]}};
        endcase
      end
      if (write_valid) begin
        case (write_stage)
          3'd4: begin
            // Each half is written through a constant slice, because the
            // netlist form of an indexed part-select write does not simulate
            // correctly.
            if (write_index) begin
              alpha4[row][127:64] <= unit_result[row];
            end else begin
              alpha4[row][63:0] <= unit_result[row];
            end
          end
          3'd3: alpha3[row] <= unit_result[row];
          3'd2: alpha2[row] <= unit_result[row][31:0];
          default: alpha1[row] <= unit_result[row][15:0];
        endcase
      end
    end
  end

  // CROSSBAR SELECTS
  // Each unit's select is the stage pointer that the row will hold after
  // this edge, so that a read may follow a row update directly.
  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < L; unit++) begin
      select_q[unit] <= (read_stage <= 4'd9) ? pointer_next[unit][read_stage] : '0;
    end
    channel_sel_q <= read_source == SOURCE_CHANNEL;
  end

endmodule
