module cal_nonscan_flop (
  input  logic clk,
  input  logic d,
  output logic q
);

  // scan insertion leaves this flop alone, found by the instance names of its users
  sg13g2_dfrbpq_1 u_flop (
    .CLK     (clk),
    .D       (d),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
