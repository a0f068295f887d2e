module cal_vector_dealer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] vec_data,
  input  logic         vec_valid,
  input  logic         vec_sof,
  output logic [511:0] lane_data,
  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_sof
);

  // north stage beside the pins, then lanes 2 and 3 once more at the spine,
  // then a port stage beside each partition
  logic [511:0] north_data;
  logic         north_valid;
  logic         north_sof;
  logic [255:0] spine_data;
  logic         spine_valid;
  logic         spine_sof;
  logic [511:0] port_data;
  logic [3:0]   port_valid;
  logic [3:0]   port_sof;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      north_sof <= 1'b0;
      spine_valid <= 1'b0;
      spine_sof <= 1'b0;
      port_valid <= '0;
      port_sof <= '0;
    end else begin
      north_valid <= vec_valid;
      north_sof <= vec_sof;
      spine_valid <= north_valid;
      spine_sof <= north_sof;
      port_valid <= {spine_valid, spine_valid, north_valid, north_valid};
      port_sof <= {spine_sof, spine_sof, north_sof, north_sof};
    end
  end

  // data, not reset
  always_ff @(posedge clk) begin
    north_data <= vec_data;
    spine_data <= north_data[511:256];
    port_data <= {spine_data, north_data[255:0]};
  end

  assign lane_data = port_data;
  assign lane_valid = port_valid;
  assign lane_sof = port_sof;

endmodule
