module cal_term_engine
  import cal_solver_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  solver_op_t                    op,
  input  solver_op_t                    op_stage3,
  input  logic signed [SUM_WIDTH-1:0]   sum,

  input  logic [15:0]                   b_xx,
  input  logic [15:0]                   b_yy,
  input  logic [31:0]                   b_xy,

  input  logic                          v_load,
  input  logic [127:0]                  acc_rd_data,
  input  logic                          jrow_load,
  input  logic                          jones_load,
  input  logic                          jones_row,
  input  logic [63:0]                   jones_rdata,

  input  logic                          entry_write,
  input  logic [2:0]                    entry_index,
  input  logic [15:0]                   entry_data,

  input  logic [16*8-1:0]               norm_n,
  input  logic [15:0]                   norm_a,
  input  logic [15:0]                   norm_d,
  input  logic [15:0]                   norm_c_re,
  input  logic [15:0]                   norm_c_im,
  input  logic [ACC_WIDTH-1:0]          read_value,
  input  logic [ACC_WIDTH-1:0]          acc_g11,
  input  logic [ACC_WIDTH-1:0]          acc_g01_im,
  input  logic [15:0]                   recip_d,
  input  logic [15:0]                   recip_r,

  output logic signed [PRODUCT_WIDTH-1:0] product [4],
  output logic [127:0]                  entries
);

  logic [15:0] entry [8];
  logic [31:0] vword [4];
  logic [63:0] jrow;
  logic signed [16:0] operand_a [4];
  logic signed [16:0] operand_b [4];
  logic signed [16:0] next_a [4];
  logic signed [16:0] next_b [4];
  logic [3:0]         next_negate;
  logic [3:0]         operand_negate;

  function automatic logic signed [16:0] pos(input logic [15:0] value);
    pos = {value[15], value};
  endfunction

  function automatic logic signed [16:0] unsigned17(input logic [15:0] value);
    unsigned17 = {1'b0, value};
  endfunction

  // operand views
  logic [15:0] v_re [4];
  logic [15:0] v_im [4];
  logic [15:0] j_re [2];
  logic [15:0] j_im [2];
  logic [15:0] nn [8];
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      v_re[w] = vword[w][31:16];
      v_im[w] = vword[w][15:0];
    end
    j_re[0] = jrow[63:48];
    j_im[0] = jrow[47:32];
    j_re[1] = jrow[31:16];
    j_im[1] = jrow[15:0];
    for (int n = 0; n < 8; n++) begin
      nn[n] = norm_n[16*n +: 16];
    end
  end

  // inverse-determinant limbs of the Jones check
  logic signed [16:0] det_re_high;
  logic signed [16:0] det_re_low;
  logic signed [16:0] det_im_high;
  logic signed [16:0] det_im_low;
  assign det_re_high = {{13{acc_g11[33]}}, acc_g11[30 +: 4]};
  assign det_re_low = unsigned17(acc_g11[14 +: 16]);
  assign det_im_high = {{13{acc_g01_im[33]}}, acc_g01_im[30 +: 4]};
  assign det_im_low = unsigned17(acc_g01_im[14 +: 16]);

  // newton-raphson error term from the product of the previous step
  logic [32:0] recip_error;
  assign recip_error = 33'h1_0000_0000 - {1'b0, product[3][31:0]};

  // operand selection
  logic       row;
  logic       col;
  logic       imag;
  logic [1:0] w0;
  logic [1:0] w1;
  logic       adj_negate;
  logic [2:0] adj_entry;
  always_comb begin
    row = op.index[2];
    col = op.index[1];
    imag = op.index[0];
    w0 = op.transpose ? {1'b0, row} : {row, 1'b0};
    w1 = op.transpose ? {1'b1, row} : {row, 1'b1};
    adj_negate = op.index[3] ^ op.index[2];
    adj_entry = adj_negate ? {op.index[3], op.index[2], 1'b0} : {~op.index[3], ~op.index[2], 1'b0};
    next_negate = '0;
    for (int m = 0; m < 4; m++) begin
      next_a[m] = '0;
      next_b[m] = '0;
    end
    case (op.kind)
      OP_Z: begin
        case ({row, imag})
          2'b00: begin
            next_a[0] = pos(b_xx);
            next_b[0] = pos(j_re[0]);
            next_a[1] = pos(b_xy[31:16]);
            next_b[1] = pos(j_re[1]);
            next_a[2] = pos(b_xy[15:0]);
            next_b[2] = pos(j_im[1]);
          end
          2'b01: begin
            next_a[0] = pos(b_xx);
            next_negate[0] = 1'b1;
            next_b[0] = pos(j_im[0]);
            next_a[1] = pos(b_xy[15:0]);
            next_b[1] = pos(j_re[1]);
            next_a[2] = pos(b_xy[31:16]);
            next_negate[2] = 1'b1;
            next_b[2] = pos(j_im[1]);
          end
          2'b10: begin
            next_a[0] = pos(b_xy[31:16]);
            next_b[0] = pos(j_re[0]);
            next_a[1] = pos(b_xy[15:0]);
            next_negate[1] = 1'b1;
            next_b[1] = pos(j_im[0]);
            next_a[2] = pos(b_yy);
            next_b[2] = pos(j_re[1]);
          end
          default: begin
            next_a[0] = pos(b_xy[31:16]);
            next_negate[0] = 1'b1;
            next_b[0] = pos(j_im[0]);
            next_a[1] = pos(b_xy[15:0]);
            next_negate[1] = 1'b1;
            next_b[1] = pos(j_re[0]);
            next_a[2] = pos(b_yy);
            next_negate[2] = 1'b1;
            next_b[2] = pos(j_im[1]);
          end
        endcase
      end
      OP_N: begin
        // V[i][m] is conj(stored[m][i]) for p > q
        if (!imag) begin
          next_a[0] = pos(v_re[w0]);
          next_b[0] = pos(entry[{col, 2'b00}]);
          next_a[1] = pos(v_im[w0]);
          next_negate[1] = op.transpose;
          next_b[1] = pos(entry[{col, 2'b01}]);
          next_a[2] = pos(v_re[w1]);
          next_b[2] = pos(entry[{col, 2'b10}]);
          next_a[3] = pos(v_im[w1]);
          next_negate[3] = op.transpose;
          next_b[3] = pos(entry[{col, 2'b11}]);
        end else begin
          next_a[0] = pos(v_im[w0]);
          next_negate[0] = op.transpose;
          next_b[0] = pos(entry[{col, 2'b00}]);
          next_a[1] = pos(v_re[w0]);
          next_negate[1] = 1'b1;
          next_b[1] = pos(entry[{col, 2'b01}]);
          next_a[2] = pos(v_im[w1]);
          next_negate[2] = op.transpose;
          next_b[2] = pos(entry[{col, 2'b10}]);
          next_a[3] = pos(v_re[w1]);
          next_negate[3] = 1'b1;
          next_b[3] = pos(entry[{col, 2'b11}]);
        end
      end
      OP_G: begin
        case (op.index[1:0])
          2'd0: begin
            for (int m = 0; m < 4; m++) begin
              next_a[m] = pos(entry[m]);
              next_b[m] = pos(entry[m]);
            end
          end
          2'd1: begin
            for (int m = 0; m < 4; m++) begin
              next_a[m] = pos(entry[4 + m]);
              next_b[m] = pos(entry[4 + m]);
            end
          end
          2'd2: begin
            for (int m = 0; m < 4; m++) begin
              next_a[m] = pos(entry[m]);
              next_b[m] = pos(entry[4 + m]);
            end
          end
          default: begin
            next_a[0] = pos(entry[1]);
            next_b[0] = pos(entry[4]);
            next_a[1] = pos(entry[0]);
            next_negate[1] = 1'b1;
            next_b[1] = pos(entry[5]);
            next_a[2] = pos(entry[3]);
            next_b[2] = pos(entry[6]);
            next_a[3] = pos(entry[2]);
            next_negate[3] = 1'b1;
            next_b[3] = pos(entry[7]);
          end
        endcase
      end
      OP_DET: begin
        next_a[0] = pos(norm_a);
        next_b[0] = pos(norm_d);
        next_a[1] = pos(norm_c_re);
        next_negate[1] = 1'b1;
        next_b[1] = pos(norm_c_re);
        next_a[2] = pos(norm_c_im);
        next_negate[2] = 1'b1;
        next_b[2] = pos(norm_c_im);
      end
      OP_M: begin
        case ({col, imag})
          2'b00: begin
            next_a[0] = pos(nn[{row, 2'b00}]);
            next_b[0] = pos(norm_d);
            next_a[1] = pos(nn[{row, 2'b10}]);
            next_negate[1] = 1'b1;
            next_b[1] = pos(norm_c_re);
            next_a[2] = pos(nn[{row, 2'b11}]);
            next_negate[2] = 1'b1;
            next_b[2] = pos(norm_c_im);
          end
          2'b01: begin
            next_a[0] = pos(nn[{row, 2'b01}]);
            next_b[0] = pos(norm_d);
            next_a[1] = pos(nn[{row, 2'b11}]);
            next_negate[1] = 1'b1;
            next_b[1] = pos(norm_c_re);
            next_a[2] = pos(nn[{row, 2'b10}]);
            next_b[2] = pos(norm_c_im);
          end
          2'b10: begin
            next_a[0] = pos(nn[{row, 2'b00}]);
            next_negate[0] = 1'b1;
            next_b[0] = pos(norm_c_re);
            next_a[1] = pos(nn[{row, 2'b01}]);
            next_b[1] = pos(norm_c_im);
            next_a[2] = pos(nn[{row, 2'b10}]);
            next_b[2] = pos(norm_a);
          end
          default: begin
            next_a[0] = pos(nn[{row, 2'b00}]);
            next_negate[0] = 1'b1;
            next_b[0] = pos(norm_c_im);
            next_a[1] = pos(nn[{row, 2'b01}]);
            next_negate[1] = 1'b1;
            next_b[1] = pos(norm_c_re);
            next_a[2] = pos(nn[{row, 2'b11}]);
            next_b[2] = pos(norm_a);
          end
        endcase
      end
      OP_FINAL: begin
        next_a[1] = read_value[16 +: 17];
        next_b[1] = unsigned17(recip_r);
        next_a[2] = unsigned17(read_value[15:0]);
        next_b[2] = unsigned17(recip_r);
      end
      OP_JDET: begin
        if (!op.index[0]) begin
          next_a[0] = pos(entry[0]);
          next_b[0] = pos(entry[6]);
          next_a[1] = pos(entry[1]);
          next_negate[1] = 1'b1;
          next_b[1] = pos(entry[7]);
          next_a[2] = pos(entry[2]);
          next_negate[2] = 1'b1;
          next_b[2] = pos(entry[4]);
          next_a[3] = pos(entry[3]);
          next_b[3] = pos(entry[5]);
        end else begin
          next_a[0] = pos(entry[0]);
          next_b[0] = pos(entry[7]);
          next_a[1] = pos(entry[1]);
          next_b[1] = pos(entry[6]);
          next_a[2] = pos(entry[2]);
          next_negate[2] = 1'b1;
          next_b[2] = pos(entry[5]);
          next_a[3] = pos(entry[3]);
          next_negate[3] = 1'b1;
          next_b[3] = pos(entry[4]);
        end
      end
      OP_Q: begin
        case (op.index[1:0])
          2'd0: begin
            next_a[0] = det_re_high;
            next_b[0] = det_re_high;
            next_a[1] = det_im_high;
            next_b[1] = det_im_high;
          end
          2'd1: begin
            next_a[0] = det_re_high;
            next_b[0] = det_re_low;
            next_a[1] = det_im_high;
            next_b[1] = det_im_low;
          end
          default: begin
            next_a[0] = det_re_low;
            next_b[0] = det_re_low;
            next_a[1] = det_im_low;
            next_b[1] = det_im_low;
          end
        endcase
      end
      OP_P: begin
        // index {row, col, imag, low}; adj(J) = [[j11, -j01], [-j10, j00]]
        if (!op.index[1]) begin
          next_a[0] = pos(entry[adj_entry]);
          next_negate[0] = adj_negate;
          next_a[1] = pos(entry[adj_entry + 3'd1]);
          next_negate[1] = adj_negate;
        end else begin
          next_a[0] = pos(entry[adj_entry + 3'd1]);
          next_negate[0] = adj_negate;
          next_a[1] = pos(entry[adj_entry]);
          next_negate[1] = !adj_negate;
        end
        next_b[0] = op.index[0] ? det_re_low : det_re_high;
        next_b[1] = op.index[0] ? det_im_low : det_im_high;
      end
      OP_WFINAL: begin
        next_a[0] = {{9{read_value[39]}}, read_value[32 +: 8]};
        next_b[0] = unsigned17(recip_r);
        next_a[1] = unsigned17(read_value[31:16]);
        next_b[1] = unsigned17(recip_r);
        next_a[2] = unsigned17(read_value[15:0]);
        next_b[2] = unsigned17(recip_r);
      end
      default: begin
      end
    endcase

    // reciprocal steps use the upper multipliers
    case (op.nr)
      NR_MUL_D: begin
        next_negate[3] = 1'b0;
        next_a[3] = unsigned17(recip_d);
        next_b[3] = unsigned17(recip_r);
      end
      NR_MUL_E: begin
        next_negate[3:2] = 2'b00;
        next_a[2] = unsigned17(recip_r);
        next_b[2] = $signed(recip_error[32:16]);
        next_a[3] = unsigned17(recip_r);
        next_b[3] = unsigned17(recip_error[15:0]);
      end
      default: begin
      end
    endcase
  end

  // radix-4 booth product, negated by flipping the sign of every digit; each partial
  // product carries its sign as an inverted top bit, and the bias removes the 2^18 that
  // this adds per row
  function automatic logic signed [PRODUCT_WIDTH-1:0] booth(input logic signed [16:0] a,
                                                            input logic signed [16:0] b,
                                                            input logic negative);
    logic [18:0]              digits;
    logic [PRODUCT_WIDTH-1:0] total;
    logic [17:0]              partial;
    logic                     minus;
    digits = {b[16], b, 1'b0};
    total = '0;
    for (int i = 0; i < 9; i++) begin
      total = total - (PRODUCT_WIDTH'(1) << (18 + 2 * i));
    end
    for (int i = 0; i < 9; i++) begin
      case (digits[2*i +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: partial = {a[16], a};
        3'b011, 3'b100: partial = {a, 1'b0};
        default: partial = '0;
      endcase
      minus = (digits[2*i + 2] ^ negative) && digits[2*i +: 3] != 3'b000 && digits[2*i +: 3] != 3'b111;
      partial = partial ^ {18{minus}};
      total = total + (PRODUCT_WIDTH'({~partial[17], partial}) << (2 * i))
              + (PRODUCT_WIDTH'(minus) << (2 * i));
    end
    booth = total;
  endfunction

  // operand and product registers
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      operand_a[m] <= next_a[m];
      operand_b[m] <= next_b[m];
      product[m] <= booth(operand_a[m], operand_b[m], operand_negate[m]);
    end
    operand_negate <= next_negate;
  end

  // term result, rounded from the sum stage
  logic signed [SUM_WIDTH-14:0] z_half;
  logic signed [SUM_WIDTH-14:0] z_round;
  logic [15:0] z_value;
  always_comb begin
    z_half = sum[SUM_WIDTH-1:13];
    z_round = (z_half + 23'sd1) >>> 1;
    if (z_round > 32767) begin
      z_value = 16'h7fff;
    end else if (z_round < -32768) begin
      z_value = 16'h8000;
    end else begin
      z_value = z_round[15:0];
    end
  end

  // coherency words and Jones rows
  always_ff @(posedge clk) begin
    if (v_load) begin
      for (int w = 0; w < 4; w++) begin
        vword[w] <= acc_rd_data[32*w +: 32];
      end
    end
    if (jrow_load) begin
      jrow <= jones_rdata;
    end
  end

  // entries drive the Jones and weight ports, so they keep their reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        entry[n] <= '0;
      end
    end else begin
      if (jones_load) begin
        for (int n = 0; n < 4; n++) begin
          entry[{jones_row, n[1:0]}] <= jones_rdata[63 - 16*n -: 16];
        end
      end
      if (op_stage3.kind == OP_Z) begin
        entry[op_stage3.index[2:0]] <= z_value;
      end
      if (entry_write) begin
        entry[entry_index] <= entry_data;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      entries[127 - 16*n -: 16] = entry[n];
    end
  end

endmodule
