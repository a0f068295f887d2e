module cal_sram_1p (
  input  logic        clk,

  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata,

  // self-test port
  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_mask
);

  logic [63:0] dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_mask)
  );

  // read data register beside the macro pins, with no logic ahead of it
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
