module cal_inverter_round
  import cal_solver_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic signed [LANE_WIDTH-1:0] value,
  input  logic [5:0]                   shift,
  output logic [15:0]                  result
);

  logic signed [LANE_WIDTH-1:0] value_q;
  logic [5:0]                   shift_q;

  // rnd(x, s) is taken as (asr(x, s - 1) + 1) >> 1, so shift holds s - 1
  logic signed [LANE_WIDTH-1:0] half;
  logic signed [LANE_WIDTH-1:0] rounded;
  logic [15:0]                  saturated;
  always_comb begin
    half = value_q >>> shift_q;
    rounded = (half + LANE_WIDTH'(1)) >>> 1;
    if (rounded > 32767) begin
      saturated = 16'h7fff;
    end else if (rounded < -32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_q <= '0;
      shift_q <= '0;
      result <= '0;
    end else begin
      value_q <= value;
      shift_q <= shift;
      result <= saturated;
    end
  end

endmodule
