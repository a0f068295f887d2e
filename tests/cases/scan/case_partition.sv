module scan_case_partition (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] data_in,
  output logic [7:0] data_out,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic [7:0] sample_q;
  logic [7:0] sum_q;
  logic [7:0] held_q;
  logic       hold_enable;
  logic       held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      sum_q    <= '0;
    end else begin
      sample_q <= data_in ^ {sample_q[6:0], sample_q[7]};
      sum_q    <= sum_q + sample_q;
    end
  end

  // gated register, forced on in test_mode
  assign hold_enable = sum_q[0];

  cal_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n)
      held_q <= '0;
    else
      held_q <= sum_q & ~sample_q;
  end

  assign data_out = held_q;
  assign scan_out = '0;

endmodule
