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

  // rnd(x, s) is taken as (asr(x, s - 1) + 1) >> 1, so shift holds s - 1; the sum fits
  // 16 bits exactly when asr(x, s - 1) lies in -65537 to 65534
  logic signed [LANE_WIDTH-1:0] half;
  logic signed [18:0]           low;
  logic signed [18:0]           rounded;
  logic                         fits;
  logic [15:0]                  saturated;
  always_comb begin
    half = value_q >>> shift_q;
    low = half[18:0];
    rounded = (low + 19'sd1) >>> 1;
    fits = (half[LANE_WIDTH-1:18] == {(LANE_WIDTH-18){half[18]}}) && low >= -19'sd65537 && low <= 19'sd65534;
    if (fits) begin
      saturated = rounded[15:0];
    end else if (half[LANE_WIDTH-1]) begin
      saturated = 16'h8000;
    end else begin
      saturated = 16'h7fff;
    end
  end

  always_ff @(posedge clk) begin
    value_q <= value;
    shift_q <= shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= saturated;
    end
  end

endmodule
