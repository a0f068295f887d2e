module cal_reciprocal
  import cal_solver_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  solver_op_t                      op,
  input  solver_op_t                      op_stage2,
  input  logic signed [SUM_WIDTH-1:0]     sum,
  input  logic [ACC_WIDTH-1:0]            acc_g00,
  input  logic signed [PRODUCT_WIDTH-1:0] product_high,
  input  logic signed [PRODUCT_WIDTH-1:0] product_low,

  output logic [15:0]                     divisor,
  output logic [15:0]                     estimate,
  output logic [5:0]                      length
);

  // seed T[i] = round(2^22 / (65 + 2i)), indexed by the five bits below the leading one
  function automatic logic [32*16-1:0] seed_table();
    logic [32*16-1:0] table_bits;
    for (int i = 0; i < 32; i++) begin
      table_bits[16*i +: 16] = 16'((((1 << 23) / (65 + 2 * i)) + 1) / 2);
    end
    return table_bits;
  endfunction

  localparam logic [32*16-1:0] SEEDS = seed_table();

  // leading-one normalization of the argument
  logic [ACC_WIDTH-1:0] argument;
  logic [5:0]           argument_length;
  logic [15:0]          normalized;
  always_comb begin
    argument = op.nr_from_acc ? acc_g00 : ACC_WIDTH'(sum);
    argument_length = '0;
    for (int b = 0; b < ACC_WIDTH; b++) begin
      if (argument[b]) begin
        argument_length = 6'(b + 1);
      end
    end
    if (argument_length >= 6'd16) begin
      normalized = 16'(argument >> (argument_length - 6'd16));
    end else begin
      normalized = 16'(argument << (6'd16 - argument_length));
    end
  end

  // newton-raphson step r = r e / 2^31, e = 2^32 - d r; the new estimate is passed on
  // in the cycle it is formed to save a cycle in each step
  logic [48:0] scaled;
  logic [17:0] step;
  logic [15:0] refined;
  logic [15:0] estimate_q;
  always_comb begin
    scaled = {product_high[32:0], 16'd0} + {17'd0, product_low[31:0]};
    step = scaled[48:31];
    refined = (step > 18'd65535) ? 16'hffff : step[15:0];
    estimate = (op_stage2.nr == NR_MUL_E) ? refined : estimate_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      estimate_q <= '0;
      length <= '0;
    end else begin
      if (op.nr == NR_LOAD) begin
        divisor <= normalized;
        estimate_q <= SEEDS[16*normalized[14:10] +: 16];
        length <= argument_length;
      end else if (op_stage2.nr == NR_MUL_E) begin
        estimate_q <= refined;
      end
    end
  end

endmodule
