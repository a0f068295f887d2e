module chain_case_partition (clk,
    rst_n,
    scan_en,
    test_mode,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 output [1:0] data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire held_clk;
 wire held_enable;
 wire enable_buffered;
 wire sample_q;
 wire sum_q;
 wire sum_q_delayed;
 wire held_q;
 wire tie_high;

 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clk_leaf));
 sg13g2_slgcp_1 \u_hold_gate/u_gate  (.CLK(clk_leaf),
    .GATE(held_enable),
    .SCE(test_mode),
    .GCLK(held_clk));
 sg13g2_buf_1 fanout1 (.A(scan_en),
    .X(enable_buffered));
 sg13g2_tiehi tie_high_cell (.L_HI(tie_high));
 sg13g2_sdfrbpq_1 \sample_q$_DFF_PN0_  (.CLK(clk_leaf),
    .D(tie_high),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(enable_buffered),
    .Q(sample_q));
 sg13g2_sdfrbpq_1 \sum_q$_DFF_PN0_  (.CLK(clk_leaf),
    .D(sample_q),
    .RESET_B(rst_n),
    .SCD(sample_q),
    .SCE(enable_buffered),
    .Q(sum_q));
 sg13g2_dlygate4sd3_1 hold1 (.A(sum_q),
    .X(sum_q_delayed));
 sg13g2_nand2_1 enable_gate (.A(sum_q),
    .B(sample_q),
    .Y(held_enable));
 sg13g2_sdfrbpq_1 \data_q[0]$_DFF_PN0_  (.CLK(clk_leaf),
    .D(sum_q),
    .RESET_B(rst_n),
    .SCD(sum_q_delayed),
    .SCE(enable_buffered),
    .Q(data_out[0]));
 sg13g2_buf_1 output1 (.A(data_out[0]),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \held_q$_DFF_PN0_  (.CLK(held_clk),
    .D(sum_q),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(enable_buffered),
    .Q(held_q));
 sg13g2_sdfrbpq_1 \data_q[1]$_DFF_PN0_  (.CLK(held_clk),
    .D(held_q),
    .RESET_B(rst_n),
    .SCD(held_q),
    .SCE(enable_buffered),
    .Q(data_out[1]));
 sg13g2_buf_1 output2 (.A(data_out[1]),
    .X(scan_out[1]));
endmodule
