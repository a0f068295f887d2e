`timescale 1ns/1ps

module beam_checker (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] beam_in_data,
  output logic         beam_in_valid,
  input  logic [255:0] beam_out_data,
  input  logic         beam_out_valid
);

  import tb_pkg::*;

  localparam int SETTLE_CYCLES = 6;

  bit checking;
  int valid_percent;
  int passed;
  int since_reset;

  // history of sampled inputs: 0 is the current cycle
  logic [255:0] data_history [4];
  logic valid_history [4];
  bit sure_history [4];

  initial begin
    checking = 0;
    valid_percent = 70;
    passed = 0;
    since_reset = 0;
    for (int i = 0; i < 4; i++) begin
      data_history[i] = '0;
      valid_history[i] = 0;
      sure_history[i] = 0;
    end
    beam_in_data = '0;
    beam_in_valid = 0;
  end

  always @(posedge clk) begin
    #1;
    for (int w = 0; w < 8; w++)
      beam_in_data[32*w +: 32] = $urandom;
    beam_in_valid = int'($urandom_range(0, 99)) < valid_percent;
  end

  // an input is sure to pass once the core has been out of reset for a few cycles
  always @(negedge clk) begin
    for (int i = 3; i > 0; i--) begin
      data_history[i] = data_history[i-1];
      valid_history[i] = valid_history[i-1];
      sure_history[i] = sure_history[i-1];
    end
    data_history[0] = beam_in_data;
    valid_history[0] = beam_in_valid;
    if (!rst_n)
      since_reset = 0;
    else if (since_reset < 1000)
      since_reset++;
    sure_history[0] = rst_n && since_reset > SETTLE_CYCLES;
    if (checking) begin
      if (!rst_n) begin
        if (beam_out_valid)
          fail("beam_out_valid high during core reset");
      end else if (beam_out_valid) begin
        if (!valid_history[3])
          fail("beam_out_valid high three cycles after beam_in_valid was low");
        else if (beam_out_data !== data_history[3])
          fail($sformatf("beam_out_data %064h, expected %064h", beam_out_data, data_history[3]));
        else
          passed++;
      end else if (valid_history[3] && sure_history[3] && sure_history[2] && sure_history[1] && sure_history[0])
        fail("beam word lost: beam_out_valid low three cycles after beam_in_valid");
    end
  end

endmodule
