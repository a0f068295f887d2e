module chain_case_top (clk_core,
    clk_ring,
    rst_core_n,
    scan_en,
    test_mode,
    data_out,
    scan_in,
    scan_out);
 input clk_core;
 input clk_ring;
 input rst_core_n;
 input scan_en;
 input test_mode;
 output [3:0] data_out;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire [2:0] phase;
 wire tie_low;
 wire clk_top;
 wire clk_top_leaf;
 wire clk_top_n;
 wire clk_ring_muxed;
 wire \clk_part[0] ;
 wire \clk_part[1] ;
 wire enable_buffered;
 wire reset_buffered;
 wire tdo;
 wire ring_q;
 wire ring_q_delayed;
 wire \stage_a[0] ;
 wire \stage_a[1] ;
 wire \stage_b[0] ;
 wire \stage_b[1] ;
 wire \stage_b[2] ;
 wire \stage_b[3] ;

 sg13g2_tielo tie_low_cell (.L_LO(tie_low));
 sg13g2_dfrbpq_1 \u_shift_clock/u_phase0/u_flop  (.CLK(clk_core),
    .D(phase[2]),
    .RESET_B(rst_core_n),
    .Q(phase[0]));
 sg13g2_dfrbpq_1 \u_shift_clock/u_phase1/u_flop  (.CLK(clk_core),
    .D(phase[0]),
    .RESET_B(rst_core_n),
    .Q(phase[1]));
 sg13g2_dfrbpq_1 \u_shift_clock/u_phase2/u_flop  (.CLK(clk_core),
    .D(phase[1]),
    .RESET_B(rst_core_n),
    .Q(phase[2]));
 sg13g2_slgcp_1 \u_shift_clock/u_gate_p0/u_gate  (.CLK(clk_core),
    .GATE(phase[0]),
    .SCE(tie_low),
    .GCLK(\clk_part[0] ));
 sg13g2_slgcp_1 \u_shift_clock/u_gate_p1/u_gate  (.CLK(clk_core),
    .GATE(phase[1]),
    .SCE(tie_low),
    .GCLK(\clk_part[1] ));
 sg13g2_slgcp_1 \u_shift_clock/u_gate_top/u_gate  (.CLK(clk_core),
    .GATE(phase[2]),
    .SCE(tie_low),
    .GCLK(clk_top));
 sg13g2_buf_8 clkbuf_0_clk_top (.A(clk_top),
    .X(clk_top_leaf));
 sg13g2_mux2_1 \u_ring_clock_mux/u_mux  (.A0(clk_ring),
    .A1(clk_top_leaf),
    .S(test_mode),
    .X(clk_ring_muxed));
 sg13g2_inv_1 \u_tap/_1_  (.A(clk_top_leaf),
    .Y(clk_top_n));
 sg13g2_buf_1 fanout1 (.A(scan_en),
    .X(enable_buffered));
 sg13g2_buf_1 input1 (.A(rst_core_n),
    .X(reset_buffered));

 sg13g2_sdfrbpq_1 \u_tap/tdo$_DFF_NN0_  (.CLK(clk_top_n),
    .D(tie_low),
    .RESET_B(reset_buffered),
    .SCD(scan_in[0]),
    .SCE(enable_buffered),
    .Q(tdo));
 sg13g2_sdfrbpq_1 \u_ring/ring_q$_DFF_PN0_  (.CLK(clk_ring_muxed),
    .D(tdo),
    .RESET_B(reset_buffered),
    .SCD(tdo),
    .SCE(enable_buffered),
    .Q(ring_q));
 sg13g2_dlygate4sd3_1 hold1 (.A(ring_q),
    .X(ring_q_delayed));
 sg13g2_sdfrbpq_1 \stage_a[0]$_DFF_PN0_  (.CLK(clk_top_leaf),
    .D(ring_q),
    .RESET_B(reset_buffered),
    .SCD(scan_in[1]),
    .SCE(enable_buffered),
    .Q(\stage_a[0] ));
 sg13g2_sdfrbpq_1 \stage_a[1]$_DFF_PN0_  (.CLK(clk_top_leaf),
    .D(\stage_a[0] ),
    .RESET_B(reset_buffered),
    .SCD(tie_low),
    .SCE(enable_buffered),
    .Q(\stage_a[1] ));
 sg13g2_sdfrbpq_1 \stage_b[0]$_DFF_PN0_  (.CLK(clk_top_leaf),
    .D(\stage_a[1] ),
    .RESET_B(reset_buffered),
    .SCD(scan_in[2]),
    .SCE(enable_buffered),
    .Q(\stage_b[0] ));
 sg13g2_sdfrbpq_1 \stage_b[1]$_DFF_PN0_  (.CLK(clk_top_leaf),
    .D(\stage_b[0] ),
    .RESET_B(reset_buffered),
    .SCD(\stage_b[0] ),
    .SCE(enable_buffered),
    .Q(\stage_b[1] ));
 sg13g2_sdfrbpq_1 \stage_b[2]$_DFF_PN0_  (.CLK(clk_top_leaf),
    .D(\stage_b[1] ),
    .RESET_B(reset_buffered),
    .SCD(scan_in[3]),
    .SCE(enable_buffered),
    .Q(\stage_b[2] ));
 sg13g2_sdfrbpq_1 \stage_b[3]$_DFF_PN0_  (.CLK(clk_top_leaf),
    .D(\stage_b[2] ),
    .RESET_B(reset_buffered),
    .SCD(\stage_b[2] ),
    .SCE(enable_buffered),
    .Q(\stage_b[3] ));

 chain_case_partition u_part0 (.clk(\clk_part[0] ),
    .rst_n(reset_buffered),
    .scan_en(enable_buffered),
    .test_mode(test_mode),
    .data_out({data_out[1],
    data_out[0]}),
    .scan_in({\stage_a[1] ,
    ring_q_delayed}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 chain_case_partition u_part1 (.clk(\clk_part[1] ),
    .rst_n(reset_buffered),
    .scan_en(enable_buffered),
    .test_mode(test_mode),
    .data_out({data_out[3],
    data_out[2]}),
    .scan_in({\stage_b[3] ,
    \stage_b[1] }),
    .scan_out({scan_out[3],
    scan_out[2]}));
endmodule
