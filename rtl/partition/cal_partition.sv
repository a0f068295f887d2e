module cal_partition (
  input  logic         clk,
  input  logic         rst_n,

  // filterbank lane
  input  logic [127:0] vec_data,
  input  logic         vec_valid,
  input  logic         vec_sof,

  // weight beats
  output logic         wt_valid,
  output logic [31:0]  wt_data,
  output logic [6:0]   wt_tag,
  output logic         wt_last,
  input  logic         wt_ready,

  // register bus
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // memory self-test
  input  logic         bist_start,
  output logic         bist_done,
  output logic [4:0]   bist_fail,
  output logic [8:0]   bist_fail_addr,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // port skeleton: body follows
  assign wt_valid = 1'b0;
  assign wt_data = '0;
  assign wt_tag = '0;
  assign wt_last = 1'b0;
  assign csr_ack = 1'b0;
  assign csr_rdata = '0;
  assign bist_done = 1'b0;
  assign bist_fail = '0;
  assign bist_fail_addr = '0;
  assign scan_out = '0;

endmodule
