`timescale 1ns / 1ps

module shift_clock_gen_tb;

  logic clk_core = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [4:0] shift_clock;

  cal_shift_clock_gen dut (
    .clk_core      (clk_core),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_shift_p0  (shift_clock[0]),
    .clk_shift_p1  (shift_clock[1]),
    .clk_shift_p2  (shift_clock[2]),
    .clk_shift_p3  (shift_clock[3]),
    .clk_shift_top (shift_clock[4])
  );

  always #4.34 clk_core = ~clk_core;

  int rising [5];
  int expected_rising [5];
  int errors = 0;
  int edges = 0;
  logic counting = 1'b0;

  for (genvar k = 0; k < 5; k++) begin : g_count
    always @(posedge shift_clock[k]) if (counting) rising[k]++;
  end

  // change the modes in the low phase, as the test pins do
  task automatic set_mode(logic test, logic shift);
    @(negedge clk_core);
    test_mode = test;
    scan_en = shift;
  endtask

  // expected pulses after each clk_core edge: all five, or one in turn from p0
  task automatic expect_edges(string name, int count, logic in_turn);
    for (int i = 0; i < count; i++) begin
      logic [4:0] expected;
      @(posedge clk_core);
      #1;
      expected = in_turn ? 5'b00001 << (i % 5) : 5'b11111;
      for (int k = 0; k < 5; k++) expected_rising[k] += int'(expected[k]);
      if (shift_clock !== expected) begin
        $display("ERROR %s edge %0d: clocks %b, expected %b", name, i, shift_clock, expected);
        errors++;
      end
      edges++;
    end
  endtask

  initial begin
    for (int k = 0; k < 5; k++) begin
      rising[k] = 0;
      expected_rising[k] = 0;
    end
    @(negedge clk_core);
    counting = 1'b1;

    expect_edges("functional", 12, 1'b0);
    set_mode(1'b0, 1'b1);
    expect_edges("functional with scan_en", 7, 1'b0);
    set_mode(1'b1, 1'b0);
    expect_edges("capture", 4, 1'b0);
    set_mode(1'b1, 1'b1);
    expect_edges("shift", 23, 1'b1);

    // two capture pulses after a burst that ended mid-round: the next burst still opens with p0
    set_mode(1'b1, 1'b0);
    expect_edges("capture", 2, 1'b0);
    set_mode(1'b1, 1'b1);
    expect_edges("shift", 15, 1'b1);
    set_mode(1'b1, 1'b0);
    expect_edges("capture", 1, 1'b0);
    set_mode(1'b1, 1'b1);
    expect_edges("shift", 11, 1'b1);
    set_mode(1'b0, 1'b0);
    expect_edges("functional", 6, 1'b0);

    #5;
    for (int k = 0; k < 5; k++) begin
      if (rising[k] != expected_rising[k]) begin
        $display("ERROR clock %0d rose %0d times, expected %0d", k, rising[k], expected_rising[k]);
        errors++;
      end
    end
    $display("shift clocks: %0d edges, rising edges p0..top %0d %0d %0d %0d %0d, %0d errors",
             edges, rising[0], rising[1], rising[2], rising[3], rising[4], errors);
    if (errors != 0) $fatal(1, "shift_clock_gen FAIL");
    $display("shift_clock_gen PASS");
    $finish;
  end

  initial begin
    #10us;
    $fatal(1, "shift_clock_gen FAIL: watchdog");
  end

endmodule
