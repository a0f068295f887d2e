module scan_case_top (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        tck,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        trst_n,
  input  logic [31:0] data_in,
  output logic [31:0] data_out,
  input  logic [3:0]  ring_in,
  output logic [3:0]  ring_out,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic       clk_top;
  logic [3:0] clk_part;
  logic       clk_ring_muxed;
  logic       tck_muxed;
  logic       core_rst_n;
  logic       ring_rst_n;
  logic       tap_rst_n;
  logic [3:0] part_rst_q;
  logic [3:0] part_rst_n;
  logic [7:0] stage_q [4];
  logic [3:0] ring_q;
  logic [3:0] ring_sync;
  logic [7:0] tap_shift_q;

  cal_shift_clock_gen u_shift_clock (
    .clk_core      (clk_core),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_shift_p0  (clk_part[0]),
    .clk_shift_p1  (clk_part[1]),
    .clk_shift_p2  (clk_part[2]),
    .clk_shift_p3  (clk_part[3]),
    .clk_shift_top (clk_top)
  );

  cal_clock_mux u_ring_clock_mux (
    .clk_functional (clk_ring),
    .clk_test       (clk_top),
    .select_test    (test_mode),
    .clk_out        (clk_ring_muxed)
  );

  cal_clock_mux u_tck_clock_mux (
    .clk_functional (tck),
    .clk_test       (clk_top),
    .select_test    (test_mode),
    .clk_out        (tck_muxed)
  );

  cal_reset_sync u_core_reset (
    .clk       (clk_top),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cal_reset_sync u_ring_reset (
    .clk       (clk_ring_muxed),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  cal_reset_sync u_tap_reset (
    .clk       (tck_muxed),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  always_ff @(posedge clk_top or negedge core_rst_n) begin
    if (!core_rst_n)
      part_rst_q <= 4'b0000;
    else
      part_rst_q <= 4'b1111;
  end

  assign part_rst_n = test_mode ? {4{rst_core_n}} : part_rst_q;

  // ring and tap flops
  always_ff @(posedge clk_ring_muxed or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ring_q <= '0;
    else
      ring_q <= ring_in ^ ring_q;
  end

  cal_sync2 u_ring_sync [3:0] (
    .clk   (clk_top),
    .rst_n (core_rst_n),
    .d     (ring_q),
    .q     (ring_sync)
  );

  always_ff @(posedge tck_muxed or negedge tap_rst_n) begin
    if (!tap_rst_n)
      tap_shift_q <= '0;
    else
      tap_shift_q <= {tdi, tap_shift_q[7:1]};
  end

  always_ff @(negedge tck_muxed or negedge tap_rst_n) begin
    if (!tap_rst_n)
      tdo <= 1'b0;
    else
      tdo <= tap_shift_q[0];
  end

  assign ring_out = ring_q;

  // partitions with a register stage ahead of each
  for (genvar p = 0; p < 4; p++) begin : g_part
    always_ff @(posedge clk_top or negedge core_rst_n) begin
      if (!core_rst_n)
        stage_q[p] <= '0;
      else
        stage_q[p] <= data_in[8 * p +: 8] + {4'b0000, ring_sync};
    end
  end

  scan_case_partition u_part0 (
    .clk       (clk_part[0]),
    .rst_n     (part_rst_n[0]),
    .data_in   (stage_q[0]),
    .data_out  (data_out[7:0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  scan_case_partition u_part1 (
    .clk       (clk_part[1]),
    .rst_n     (part_rst_n[1]),
    .data_in   (stage_q[1]),
    .data_out  (data_out[15:8]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  scan_case_partition u_part2 (
    .clk       (clk_part[2]),
    .rst_n     (part_rst_n[2]),
    .data_in   (stage_q[2]),
    .data_out  (data_out[23:16]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  scan_case_partition u_part3 (
    .clk       (clk_part[3]),
    .rst_n     (part_rst_n[3]),
    .data_in   (stage_q[3]),
    .data_out  (data_out[31:24]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

endmodule
