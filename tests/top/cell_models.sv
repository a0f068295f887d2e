// behavioural stand-ins for the kit cells in rtl/common, for these unit benches only
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A & B;

endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_dfrbpq_1 (
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  output logic Q
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule
