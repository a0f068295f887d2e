`timescale 1ns / 1ps

module top_smoke_tb;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         tck = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         trst_n = 1'b0;
  logic [511:0] vec_data = '0;
  logic         vec_valid = 1'b0;
  logic         vec_sof = 1'b0;
  logic [255:0] beam_in_data = '0;
  logic         beam_in_valid = 1'b0;
  logic [255:0] beam_out_data;
  logic         beam_out_valid;
  logic         wt_valid;
  logic [127:0] wt_data;
  logic [8:0]   wt_tag;
  logic         wt_ready = 1'b1;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_oe;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  grysbok_cal dut (.*);

  always #4.34 clk_core = ~clk_core;
  always #20 clk_ring = ~clk_ring;
  always #25 tck = ~tck;

  int errors = 0;

  // lanes 0 and 1 reach their partition two edges after the pins, lanes 2 and 3 three, the beam bus three
  logic [511:0] vec_history [4];
  logic [3:0]   valid_history;
  logic [255:0] beam_history [4];
  logic [3:0]   beam_valid_history;
  int           known = 0;
  logic [3:0]   lane_valid_seen;

  assign lane_valid_seen = {dut.u_part3.vec_valid, dut.u_part2.vec_valid, dut.u_part1.vec_valid, dut.u_part0.vec_valid};

  always @(posedge clk_core) begin
    if (known >= 3 && !test_mode) begin
      if (dut.u_part0.vec_data !== vec_history[1][127:0] || dut.u_part1.vec_data !== vec_history[1][255:128] ||
          dut.u_part2.vec_data !== vec_history[2][383:256] || dut.u_part3.vec_data !== vec_history[2][511:384] ||
          lane_valid_seen !== {valid_history[2], valid_history[2], valid_history[1], valid_history[1]}) begin
        $display("ERROR lane latency at %0t", $time);
        errors++;
      end
      if (beam_out_valid !== beam_valid_history[2] || (beam_out_valid && beam_out_data !== beam_history[2])) begin
        $display("ERROR beam out at %0t", $time);
        errors++;
      end
    end
    for (int i = 3; i > 0; i--) begin
      vec_history[i] = vec_history[i - 1];
      valid_history[i] = valid_history[i - 1];
      beam_history[i] = beam_history[i - 1];
      beam_valid_history[i] = beam_valid_history[i - 1];
    end
    beam_history[0] = beam_in_data;
    beam_valid_history[0] = beam_in_valid;
    vec_history[0] = vec_data;
    valid_history[0] = vec_valid;
    known = dut.core_rst_n ? known + 1 : 0;
    vec_data <= {16{$urandom}};
    vec_valid <= $urandom_range(1);
    beam_in_data <= {8{$urandom}};
    beam_in_valid <= $urandom_range(1);
  end

  // partition clocks and resets in test mode
  int part_edges [4];
  int top_edges;
  for (genvar k = 0; k < 4; k++) begin : g_edges
    always @(posedge dut.clk_part[k]) part_edges[k]++;
  end
  always @(posedge dut.clk_top) top_edges++;

  task automatic clear_edges();
    for (int k = 0; k < 4; k++) part_edges[k] = 0;
    top_edges = 0;
  endtask

  initial begin
    clear_edges();
    repeat (30) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_ring_n <= 1'b1;
    trst_n <= 1'b1;
    repeat (200) @(posedge clk_core);
    if (wt_valid !== 1'b0 || ring_out_valid !== 1'b0 || tdo_oe !== 1'b0) begin
      $display("ERROR control outputs after reset: wt_valid %b ring_out_valid %b tdo_oe %b", wt_valid, ring_out_valid, tdo_oe);
      errors++;
    end
    if (dut.u_part0.rst_n !== 1'b1 || dut.u_part3.rst_n !== 1'b1) begin
      $display("ERROR partition reset not released");
      errors++;
    end

    // test mode: resets follow the pin, ring and tap clocks follow the top shift clock
    @(negedge clk_core);
    test_mode = 1'b1;
    rst_core_n = 1'b0;
    #1;
    if (dut.u_part2.rst_n !== 1'b0 || dut.core_rst_n !== 1'b0) begin
      $display("ERROR reset bypass in test mode");
      errors++;
    end
    rst_core_n = 1'b1;
    #1;
    if (dut.u_part2.rst_n !== 1'b1 || dut.core_rst_n !== 1'b1 || dut.ring_rst_n !== 1'b1 || dut.tap_rst_n !== 1'b1) begin
      $display("ERROR reset release in test mode");
      errors++;
    end
    scan_en = 1'b1;
    clear_edges();
    repeat (25) @(negedge clk_core);
    if (part_edges[0] != 5 || part_edges[1] != 5 || part_edges[2] != 5 || part_edges[3] != 5 || top_edges != 5) begin
      $display("ERROR shift edges %0d %0d %0d %0d %0d", part_edges[0], part_edges[1], part_edges[2], part_edges[3], top_edges);
      errors++;
    end
    if (dut.clk_ring_muxed !== dut.clk_top || dut.tck_muxed !== dut.clk_top) begin
      $display("ERROR ring or tap clock not on the top shift clock");
      errors++;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    known = 0;
    repeat (20) @(posedge clk_core);

    $display("top smoke: %0d errors", errors);
    if (errors != 0) $fatal(1, "top_smoke FAIL");
    $display("top_smoke PASS");
    $finish;
  end

  initial begin
    #50us;
    $fatal(1, "top_smoke FAIL: watchdog");
  end

endmodule
