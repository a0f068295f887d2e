module cal_solver (
  input  logic          clk,
  input  logic          rst_n,

  // sequencer
  input  logic          start,
  output logic          busy,
  output logic          done,
  input  logic          clear_valid,

  // configuration
  input  logic [4:0]    max_iter,
  input  logic [15:0]   tolerance,
  input  logic [31:0]   floor_g,
  input  logic [31:0]   floor_j,
  input  logic [15:0]   b_xx,
  input  logic [15:0]   b_yy,
  input  logic [31:0]   b_xy,

  // accumulator port B, data two cycles after the enable
  output logic          acc_rd_en,
  output logic [8:0]    acc_rd_addr,
  input  logic [127:0]  acc_rd_data,

  // Jones store, read data two cycles after the enable
  output logic          jones_en,
  output logic          jones_we,
  output logic [7:0]    jones_addr,
  output logic [63:0]   jones_wdata,
  input  logic [63:0]   jones_rdata,

  // weights
  output logic          wt_word_valid,
  output logic [127:0]  wt_word_data,
  output logic [6:0]    wt_word_tag,
  input  logic          wt_word_ready,

  // status
  output logic [15:0]   fail_mask,
  output logic [15:0]   iterations,
  output logic [7:0]    inv_cycles
);

  // port skeleton: body follows
  assign busy = 1'b0;
  assign done = 1'b0;
  assign acc_rd_en = 1'b0;
  assign acc_rd_addr = '0;
  assign jones_en = 1'b0;
  assign jones_we = 1'b0;
  assign jones_addr = '0;
  assign jones_wdata = '0;
  assign wt_word_valid = 1'b0;
  assign wt_word_data = '0;
  assign wt_word_tag = '0;
  assign fail_mask = '0;
  assign iterations = '0;
  assign inv_cycles = '0;

endmodule
