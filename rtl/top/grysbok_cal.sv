module grysbok_cal #(
  parameter logic [5:0] NODE_ID = 6'h01
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         tck,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         trst_n,

  // filterbank vectors
  input  logic [511:0] vec_data,
  input  logic         vec_valid,
  input  logic         vec_sof,

  // beam bus
  input  logic [255:0] beam_in_data,
  input  logic         beam_in_valid,
  output logic [255:0] beam_out_data,
  output logic         beam_out_valid,

  // weight port
  output logic         wt_valid,
  output logic [127:0] wt_data,
  output logic [8:0]   wt_tag,
  input  logic         wt_ready,

  // ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // test access port
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_oe,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // port skeleton: body follows
  assign beam_out_data = '0;
  assign beam_out_valid = 1'b0;
  assign wt_valid = 1'b0;
  assign wt_data = '0;
  assign wt_tag = '0;
  assign ring_out_data = '0;
  assign ring_out_valid = 1'b0;
  assign tdo = 1'b0;
  assign tdo_oe = 1'b0;
  assign scan_out = '0;

endmodule
