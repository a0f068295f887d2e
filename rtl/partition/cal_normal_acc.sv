module cal_normal_acc
  import cal_solver_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic signed [PRODUCT_WIDTH-1:0] product [4],
  input  solver_op_t                      op_stage1,
  input  solver_op_t                      op_stage3,
  input  logic [3:0]                      exponent,
  input  logic                            normalize,

  output logic signed [SUM_WIDTH-1:0]     sum,
  output logic [ACC_WIDTH*ACCS-1:0]       acc,
  output logic [16*8-1:0]                 norm_n,
  output logic [15:0]                     norm_a,
  output logic [15:0]                     norm_d,
  output logic [15:0]                     norm_c_re,
  output logic [15:0]                     norm_c_im
);

  logic signed [ACC_WIDTH-1:0] value [ACCS];

  // sum of the four products, without those of a reciprocal step; the keep flags are
  // registered a stage early because the masked sum is the longest path of the stage
  logic keep_high;
  logic keep_low;
  logic signed [PRODUCT_WIDTH-1:0] upper [2];
  assign upper[0] = keep_high ? product[2] : '0;
  assign upper[1] = keep_low ? product[3] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_high <= 1'b1;
      keep_low <= 1'b1;
      sum <= '0;
    end else begin
      keep_high <= (op_stage1.nr != NR_MUL_E);
      keep_low <= (op_stage1.nr == NR_IDLE || op_stage1.nr == NR_LOAD);
      sum <= (product[0] + product[1]) + (upper[0] + upper[1]);
    end
  end

  // destination and scale of each operation
  logic       write;
  logic [3:0] target;
  logic [5:0] shift;
  always_comb begin
    write = 1'b1;
    target = {1'b0, op_stage3.index[2:0]};
    shift = '0;
    case (op_stage3.kind)
      OP_N: begin
        shift = {2'b00, exponent};
      end
      OP_G: begin
        target = 4'(ACC_G00) + {2'b00, op_stage3.index[1:0]};
        shift = 6'd1;
      end
      OP_M: begin
      end
      OP_JDET: begin
        target = op_stage3.index[0] ? 4'(ACC_G01_IM) : 4'(ACC_G11);
      end
      OP_Q: begin
        target = 4'(ACC_G00);
        case (op_stage3.index[1:0])
          2'd0: shift = 6'd32;
          2'd1: shift = 6'd17;
          default: shift = 6'd0;
        endcase
      end
      OP_P: begin
        target = {1'b0, op_stage3.index[3:1]};
        shift = op_stage3.index[0] ? 6'd0 : 6'd16;
      end
      default: begin
        write = 1'b0;
      end
    endcase
  end

  logic signed [ACC_WIDTH-1:0] addend;
  logic signed [ACC_WIDTH-1:0] base;
  assign addend = ACC_WIDTH'(sum) <<< shift;
  assign base = op_stage3.clear ? '0 : value[target];

  // normalization shift shared by N and G
  logic [ACC_WIDTH-1:0] magnitude;
  logic [5:0] length;
  logic signed [6:0] norm_shift;
  always_comb begin
    magnitude = '0;
    for (int n = 0; n < ACCS; n++) begin
      magnitude = magnitude | (value[n] ^ {ACC_WIDTH{value[n][ACC_WIDTH-1]}});
    end
    length = '0;
    for (int b = 0; b < ACC_WIDTH; b++) begin
      if (magnitude[b]) begin
        length = 6'(b + 1);
      end
    end
    norm_shift = $signed({1'b0, length}) - 7'sd15;
  end

  function automatic logic [15:0] scaled(input logic signed [ACC_WIDTH-1:0] x,
                                         input logic signed [6:0] amount);
    logic signed [ACC_WIDTH-1:0] shifted;
    if (amount >= 0) begin
      shifted = x >>> amount;
    end else begin
      shifted = x <<< (-amount);
    end
    scaled = shifted[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < ACCS; n++) begin
        value[n] <= '0;
      end
      norm_n <= '0;
      norm_a <= '0;
      norm_d <= '0;
      norm_c_re <= '0;
      norm_c_im <= '0;
    end else begin
      if (write) begin
        value[target] <= base + addend;
      end
      if (normalize) begin
        for (int n = 0; n < 8; n++) begin
          norm_n[16*n +: 16] <= scaled(value[n], norm_shift);
        end
        norm_a <= scaled(value[ACC_G00], norm_shift);
        norm_d <= scaled(value[ACC_G11], norm_shift);
        norm_c_re <= scaled(value[ACC_G01_RE], norm_shift);
        norm_c_im <= scaled(value[ACC_G01_IM], norm_shift);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < ACCS; n++) begin
      acc[ACC_WIDTH*n +: ACC_WIDTH] = value[n];
    end
  end

endmodule
