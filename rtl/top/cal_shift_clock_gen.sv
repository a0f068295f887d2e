module cal_shift_clock_gen (
  input  logic clk_core,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_shift_p0,
  output logic clk_shift_p1,
  output logic clk_shift_p2,
  output logic clk_shift_p3,
  output logic clk_shift_top
);

  logic       shift;
  logic [4:0] phase;
  logic [4:0] phase_next;
  logic [4:0] enable;

  assign shift = test_mode & scan_en;

  // one-hot phase, parked on p0 outside shift so that every burst opens with p0
  assign phase_next = shift ? {phase[3:0], phase[4]} : 5'b00001;

  // phase flops stay out of the chains: a shifted phase would scramble the shift clocks
  cal_nonscan_flop u_phase0 (
    .clk (clk_core),
    .d   (phase_next[0]),
    .q   (phase[0])
  );

  cal_nonscan_flop u_phase1 (
    .clk (clk_core),
    .d   (phase_next[1]),
    .q   (phase[1])
  );

  cal_nonscan_flop u_phase2 (
    .clk (clk_core),
    .d   (phase_next[2]),
    .q   (phase[2])
  );

  cal_nonscan_flop u_phase3 (
    .clk (clk_core),
    .d   (phase_next[3]),
    .q   (phase[3])
  );

  cal_nonscan_flop u_phase4 (
    .clk (clk_core),
    .d   (phase_next[4]),
    .q   (phase[4])
  );

  assign enable = shift ? phase : 5'b11111;

  // test enables tied low: these gates must keep pulsing one edge in five in shift
  cal_clock_gate u_gate_p0 (
    .clk         (clk_core),
    .enable      (enable[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_shift_p0)
  );

  cal_clock_gate u_gate_p1 (
    .clk         (clk_core),
    .enable      (enable[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_shift_p1)
  );

  cal_clock_gate u_gate_p2 (
    .clk         (clk_core),
    .enable      (enable[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_shift_p2)
  );

  cal_clock_gate u_gate_p3 (
    .clk         (clk_core),
    .enable      (enable[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_shift_p3)
  );

  cal_clock_gate u_gate_top (
    .clk         (clk_core),
    .enable      (enable[4]),
    .test_enable (1'b0),
    .gated_clk   (clk_shift_top)
  );

endmodule
