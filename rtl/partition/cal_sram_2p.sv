module cal_sram_2p (
  input  logic        clk,

  // port A
  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_mask,

  // port B
  input  logic        b_enable,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_mask,
  output logic [31:0] b_rdata,

  // self-test, port A
  input  logic        a_bist_en,
  input  logic        a_bist_enable,
  input  logic        a_bist_write,
  input  logic        a_bist_read,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_wdata,
  input  logic [31:0] a_bist_mask,

  // self-test, port B
  input  logic        b_bist_en,
  input  logic        b_bist_enable,
  input  logic        b_bist_write,
  input  logic        b_bist_read,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_wdata,
  input  logic [31:0] b_bist_mask
);

  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (a_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_enable),
    .A_BIST_WEN  (a_bist_write),
    .A_BIST_REN  (a_bist_read),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_wdata),
    .A_BIST_BM   (a_bist_mask),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_enable),
    .B_BIST_WEN  (b_bist_write),
    .B_BIST_REN  (b_bist_read),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_wdata),
    .B_BIST_BM   (b_bist_mask)
  );

  // read data register beside the macro pins
  // clock to data is up to 6.7 ns at the slow corner, so nothing may sit between the pins and these flops
  // port A only writes, so its output is left open
  always_ff @(posedge clk) begin
    b_rdata <= b_dout;
  end

endmodule
