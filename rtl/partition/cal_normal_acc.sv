module cal_normal_acc
  import cal_solver_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic signed [PRODUCT_WIDTH-1:0] product [4],
  input  solver_op_t                      op,
  input  solver_op_t                      op_stage1,
  input  solver_op_t                      op_stage3,
  input  logic [3:0]                      exponent,
  input  logic                            normalize,
  input  logic [2:0]                      normalize_pair,

  output logic signed [SUM_WIDTH-1:0]     sum,
  output logic [ACC_WIDTH-1:0]            read_value,
  output logic [ACC_WIDTH-1:0]            acc_g00,
  output logic [ACC_WIDTH-1:0]            acc_g11,
  output logic [ACC_WIDTH-1:0]            acc_g01_im,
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
    end else begin
      keep_high <= (op_stage1.nr != NR_MUL_E);
      keep_low <= (op_stage1.nr == NR_IDLE || op_stage1.nr == NR_LOAD);
    end
  end

  always_ff @(posedge clk) begin
    sum <= SUM_WIDTH'(product[0]) + SUM_WIDTH'(product[1]) + SUM_WIDTH'(upper[0]) + SUM_WIDTH'(upper[1]);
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

  // one read port, used by accumulation, normalization and the final products in turn
  logic                        accumulate;
  logic [3:0]                  read_index;
  logic signed [ACC_WIDTH-1:0] pair_value;
  always_comb begin
    accumulate = write && !op_stage3.clear;
    if (accumulate) begin
      read_index = target;
    end else if (normalize) begin
      read_index = {normalize_pair, 1'b0};
    end else begin
      read_index = {1'b0, op.index[2:0]};
    end
    read_value = value[read_index];
    pair_value = value[{normalize_pair, 1'b1}];
  end

  logic signed [ACC_WIDTH-1:0] addend;
  logic signed [ACC_WIDTH-1:0] base;
  logic signed [ACC_WIDTH-1:0] result;
  assign addend = ACC_WIDTH'(sum) <<< shift;
  assign base = accumulate ? read_value : '0;
  assign result = base + addend;

  // magnitudes of the final N and G values, gathered as the last term writes them
  logic [ACC_WIDTH-1:0] spread;
  logic                 gather;
  assign gather = (op_stage3.kind == OP_N || op_stage3.kind == OP_G);
  always_ff @(posedge clk) begin
    if (gather && op_stage3.clear) begin
      spread <= '0;
    end else if (gather && op_stage3.last) begin
      spread <= spread | (result ^ {ACC_WIDTH{result[ACC_WIDTH-1]}});
    end
  end

  // shared normalization shift, applied to two values per cycle
  logic [5:0] length;
  always_comb begin
    length = '0;
    for (int b = 0; b < ACC_WIDTH; b++) begin
      if (spread[b]) begin
        length = 6'(b + 1);
      end
    end
  end

  // asr(x, length - 15) taken as a 16-bit window of x << 15
  function automatic logic [15:0] scaled(input logic signed [ACC_WIDTH-1:0] x,
                                         input logic [5:0] offset);
    logic signed [ACC_WIDTH+14:0] extended;
    extended = {x, 15'd0};
    scaled = 16'(extended >>> offset);
  endfunction

  logic [15:0] norm [ACCS];
  always_ff @(posedge clk) begin
    if (write) begin
      value[target] <= result;
    end
    if (normalize) begin
      norm[{normalize_pair, 1'b0}] <= scaled(read_value, length);
      norm[{normalize_pair, 1'b1}] <= scaled(pair_value, length);
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      norm_n[16*n +: 16] = norm[n];
    end
    norm_a = norm[ACC_G00];
    norm_d = norm[ACC_G11];
    norm_c_re = norm[ACC_G01_RE];
    norm_c_im = norm[ACC_G01_IM];
    acc_g00 = value[ACC_G00];
    acc_g11 = value[ACC_G11];
    acc_g01_im = value[ACC_G01_IM];
  end

endmodule
