`timescale 1ns / 1ps

module beam_pipe_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic [255:0] out_data;
  logic         out_valid;

  cal_beam_pipe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  always #4.34 clk = ~clk;

  logic [255:0] data_history [3];
  logic         valid_history [3];
  int           known = 0;
  int           errors = 0;
  int           checked = 0;
  int           seed = 1;

  // the output before edge n must equal the input taken at edge n-3
  always @(posedge clk) begin
    if (!rst_n && out_valid) begin
      $display("ERROR valid out during reset at %0t", $time);
      errors++;
    end
    if (known >= 3) begin
      if (out_valid !== valid_history[2] || (out_valid && out_data !== data_history[2])) begin
        $display("ERROR beam out %b %h, expected %b %h at %0t",
                 out_valid, out_data, valid_history[2], data_history[2], $time);
        errors++;
      end
      checked++;
    end
    for (int i = 2; i > 0; i--) begin
      data_history[i] = data_history[i - 1];
      valid_history[i] = valid_history[i - 1];
    end
    data_history[0] = in_data;
    valid_history[0] = in_valid;
    known = rst_n ? known + 1 : 0;
    in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_valid <= $urandom_range(3) != 0;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (500) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    if (out_valid) begin
      $display("ERROR valid out while reset is asserted");
      errors++;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (200) @(posedge clk);
    $display("beam pipe: %0d cycles checked, %0d errors", checked, errors);
    if (errors != 0 || checked < 680) $fatal(1, "beam_pipe FAIL");
    $display("beam_pipe PASS");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "beam_pipe FAIL: watchdog");
  end

endmodule
