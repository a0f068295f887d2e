module cal_beam_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic [255:0] west_data;
  logic [255:0] centre_data;
  logic [255:0] east_data;
  logic         west_valid;
  logic         centre_valid;
  logic         east_valid;

  // valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      centre_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
      centre_valid <= west_valid;
      east_valid <= centre_valid;
    end
  end

  // data, not reset
  always_ff @(posedge clk) begin
    west_data <= in_data;
    centre_data <= west_data;
    east_data <= centre_data;
  end

  assign out_data = east_data;
  assign out_valid = east_valid;

endmodule
