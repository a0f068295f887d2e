module cal_inverter
  import cal_solver_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  solver_op_t                      op_stage2,
  input  logic signed [PRODUCT_WIDTH-1:0] product [4],
  input  logic [5:0]                      length,

  output logic [15:0]                     result_a,
  output logic [15:0]                     result_b
);

  // candidate M r / 2^(L+1) in two lanes, weight P r / 2^(L+3) in lane a with three limbs
  logic                         wide;
  logic signed [LANE_WIDTH-1:0] lane_a;
  logic signed [LANE_WIDTH-1:0] lane_b;
  logic [5:0]                   shift;
  always_comb begin
    wide = (op_stage2.kind == OP_WFINAL);
    if (wide) begin
      lane_a = (LANE_WIDTH'(product[0]) <<< 32) + (LANE_WIDTH'(product[1]) <<< 16) + LANE_WIDTH'(product[2]);
      shift = length + 6'd2;
    end else begin
      lane_a = (LANE_WIDTH'(product[0]) <<< 16) + LANE_WIDTH'(product[1]);
      shift = length;
    end
    lane_b = (LANE_WIDTH'(product[2]) <<< 16) + LANE_WIDTH'(product[3]);
  end

  cal_inverter_round u_round_a (
    .clk    (clk),
    .rst_n  (rst_n),
    .value  (lane_a),
    .shift  (shift),
    .result (result_a)
  );

  cal_inverter_round u_round_b (
    .clk    (clk),
    .rst_n  (rst_n),
    .value  (lane_b),
    .shift  (shift),
    .result (result_b)
  );

endmodule
