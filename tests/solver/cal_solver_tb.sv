`timescale 1ns/1ps

module cal_solver_tb;

  localparam int CONFIG_WORDS = 8;
  localparam int ACC_BASE = 16;
  localparam int ACC_WORDS = 448;
  localparam int EXPECT_BASE = ACC_BASE + 4 * ACC_WORDS;
  localparam int EXPECT_STRIDE = 1160;
  localparam int CASE_WORDS = EXPECT_BASE + 2 * EXPECT_STRIDE;
  localparam int SOLVES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.34 clk = ~clk;

  logic          start;
  logic          busy;
  logic          done;
  logic          clear_valid;
  logic [4:0]    max_iter;
  logic [15:0]   tolerance;
  logic [31:0]   floor_g;
  logic [31:0]   floor_j;
  logic [15:0]   b_xx;
  logic [15:0]   b_yy;
  logic [31:0]   b_xy;
  logic          acc_rd_en;
  logic [8:0]    acc_rd_addr;
  logic [127:0]  acc_rd_data;
  logic          jones_en;
  logic          jones_we;
  logic [7:0]    jones_addr;
  logic [63:0]   jones_wdata;
  logic [63:0]   jones_rdata;
  logic          wt_word_valid;
  logic [127:0]  wt_word_data;
  logic [6:0]    wt_word_tag;
  logic          wt_word_ready;
  logic [15:0]   fail_mask;
  logic [15:0]   iterations;
  logic [7:0]    inv_cycles;

  cal_solver dut (.*);

  logic [31:0] case_data [CASE_WORDS];
  logic [31:0] acc_mem [4][512];
  logic [63:0] jones_mem [256];

  // accumulator SRAMs: registered read, then the flop beside the macro
  logic [127:0] acc_read_1;
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (acc_rd_en) begin
        acc_read_1[32*i +: 32] <= acc_mem[i][acc_rd_addr];
      end else begin
        acc_read_1[32*i +: 32] <= 32'hdead_beef;
      end
    end
    acc_rd_data <= acc_read_1;
  end

  // Jones SRAM, single port
  logic [63:0] jones_read_1;
  always_ff @(posedge clk) begin
    if (jones_en && jones_we) begin
      jones_mem[jones_addr] <= jones_wdata;
    end
    jones_read_1 <= (jones_en && !jones_we) ? jones_mem[jones_addr] : 64'hbad0_bad0_bad0_bad0;
    jones_rdata <= jones_read_1;
  end

  // port ownership
  always @(posedge clk) begin
    if (rst_n && acc_rd_en && !busy) begin
      $error("accumulator read while not busy");
    end
  end

  int errors = 0;
  int weight_count = 0;
  int run_index = 0;
  int expect_base = EXPECT_BASE;

  task automatic check(input string label, input logic [127:0] got, input logic [127:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("MISMATCH %s: got %h want %h", label, got, want);
      end
    end
  endtask

  // weight queue with back-pressure
  always @(posedge clk) begin
    if (!rst_n) begin
      wt_word_ready <= 1'b0;
    end else begin
      wt_word_ready <= ($urandom_range(0, 3) != 0);
      if (wt_word_valid && wt_word_ready) begin
        automatic int at = expect_base + 3 + 5 * weight_count;
        check($sformatf("solve %0d weight %0d tag", run_index, weight_count), 128'(wt_word_tag), 128'(case_data[at]));
        check($sformatf("solve %0d weight %0d data", run_index, weight_count), wt_word_data,
              {case_data[at + 1], case_data[at + 2], case_data[at + 3], case_data[at + 4]});
        weight_count++;
      end
    end
  end

  // lengths of an element update (lead, terms and inversion) and of a subband's block scaling, sampled at
  // the falling edge, where the solver's state is settled
  localparam logic [3:0] SCAN = 4'd1;
  localparam logic [3:0] LEAD = 4'd3;
  localparam logic [3:0] TERMS = 4'd4;
  localparam logic [3:0] INVERT = 4'd5;
  int update_cycles = 0;
  int scaling_cycles = 0;
  int update_least = 1 << 30;
  int update_most = 0;
  int scaling_least = 1 << 30;
  int scaling_most = 0;
  logic [3:0] state_before = '0;

  always @(negedge clk) begin
    if (state_before == INVERT && dut.state != INVERT) begin
      update_least = (update_cycles < update_least) ? update_cycles : update_least;
      update_most = (update_cycles > update_most) ? update_cycles : update_most;
      update_cycles = 0;
    end
    if (dut.state inside {LEAD, TERMS, INVERT})
      update_cycles++;
    if (state_before == SCAN && dut.state != SCAN) begin
      scaling_least = (scaling_cycles < scaling_least) ? scaling_cycles : scaling_least;
      scaling_most = (scaling_cycles > scaling_most) ? scaling_cycles : scaling_most;
      scaling_cycles = 0;
    end
    if (dut.state == SCAN)
      scaling_cycles++;
    state_before = dut.state;
  end

  initial begin
    automatic int cycles;
    $readmemh("tests/cases/solver_case.hex", case_data);
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 512; a++) begin
        acc_mem[i][a] = (a < ACC_WORDS) ? case_data[ACC_BASE + ACC_WORDS * i + a] : 32'h0;
      end
    end
    for (int a = 0; a < 256; a++) begin
      jones_mem[a] = {$urandom, $urandom};
    end
    start = 1'b0;
    clear_valid = 1'b0;
    max_iter = '0;
    tolerance = '0;
    floor_g = '0;
    floor_j = '0;
    b_xx = '0;
    b_yy = '0;
    b_xy = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // solves 0 and 1 from the case, then solve 0 again after clearing the valid bits
    for (run_index = 0; run_index < SOLVES; run_index++) begin
      automatic int config_index = (run_index == 1) ? 1 : 0;
      expect_base = EXPECT_BASE + EXPECT_STRIDE * config_index;
      weight_count = 0;
      max_iter = case_data[CONFIG_WORDS * config_index + 0][4:0];
      tolerance = case_data[CONFIG_WORDS * config_index + 1][15:0];
      floor_g = case_data[CONFIG_WORDS * config_index + 2];
      floor_j = case_data[CONFIG_WORDS * config_index + 3];
      b_xx = case_data[CONFIG_WORDS * config_index + 4][15:0];
      b_yy = case_data[CONFIG_WORDS * config_index + 5][15:0];
      b_xy = case_data[CONFIG_WORDS * config_index + 6];
      if (run_index == 2) begin
        @(negedge clk);
        clear_valid = 1'b1;
        @(negedge clk);
        clear_valid = 1'b0;
      end
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        cycles++;
        if (cycles > 400000) begin
          $display("BENCH FAIL watchdog in solve %0d", run_index);
          $finish;
        end
      end
      @(negedge clk);
      check($sformatf("solve %0d FAIL_MASK", run_index), 128'(fail_mask), 128'(case_data[expect_base]));
      check($sformatf("solve %0d ITERATIONS", run_index), 128'(iterations), 128'(case_data[expect_base + 1]));
      check($sformatf("solve %0d weight count", run_index), 128'(weight_count), 128'(case_data[expect_base + 2]));
      for (int a = 0; a < 256; a++) begin
        check($sformatf("solve %0d Jones word %0d", run_index, a), 128'(jones_mem[a]),
              128'({case_data[expect_base + 643 + 2 * a], case_data[expect_base + 644 + 2 * a]}));
      end
      $display("solve %0d: %0d cycles, FAIL_MASK %h, ITERATIONS %0d, INV_CYCLES %0d, %0d weights",
               run_index, cycles, fail_mask, iterations, inv_cycles, weight_count);
      if (run_index == 0) begin
        $display("FIGURE solve_cycles %0d", cycles);
        $display("FIGURE inversion_cycles %0d", inv_cycles);
      end
      if (inv_cycles > 8'd28) begin
        errors++;
        $display("INV_CYCLES %0d above 28", inv_cycles);
      end
    end

    $display("element update %0d to %0d cycles, block scaling %0d to %0d cycles a subband", update_least,
             update_most, scaling_least, scaling_most);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
