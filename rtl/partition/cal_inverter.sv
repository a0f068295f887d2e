module cal_inverter
  import cal_solver_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  solver_op_t                      op_stage2,
  input  logic signed [PRODUCT_WIDTH-1:0] product [4],
  input  logic [5:0]                      length,

  output logic [15:0]                     result
);

  // candidate M r / 2^(L+1) and weight P r / 2^(L+3) share one lane of three limbs;
  // the candidate leaves the top limb at zero
  logic signed [LANE_WIDTH-1:0] lane;
  logic [5:0]                   shift;
  always_comb begin
    lane = (LANE_WIDTH'(product[0]) <<< 32) + (LANE_WIDTH'(product[1]) <<< 16) + LANE_WIDTH'(product[2]);
    shift = (op_stage2.kind == OP_WFINAL) ? length + 6'd2 : length;
  end

  cal_inverter_round u_round (
    .clk    (clk),
    .rst_n  (rst_n),
    .value  (lane),
    .shift  (shift),
    .result (result)
  );

endmodule
