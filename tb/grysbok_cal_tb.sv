`timescale 1ns/1ps

module grysbok_cal_tb;

  import tb_pkg::*;

  // clocks and resets
  logic clk_core;
  logic clk_ring;
  logic tck;
  logic rst_core_n;
  logic rst_ring_n;
  logic trst_n;
  realtime core_period;
  realtime ring_period;
  realtime tck_period;

  // ports
  logic [511:0] vec_data;
  logic         vec_valid;
  logic         vec_sof;
  logic [255:0] beam_in_data;
  logic         beam_in_valid;
  logic [255:0] beam_out_data;
  logic         beam_out_valid;
  logic         wt_valid;
  logic [127:0] wt_data;
  logic [8:0]   wt_tag;
  logic         wt_ready;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_oe;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  grysbok_cal dut (.*);

  vector_source u_vectors (.clk(clk_core), .vec_data, .vec_valid, .vec_sof);
  beam_checker u_beam (.clk(clk_core), .rst_n(rst_core_n), .beam_in_data, .beam_in_valid, .beam_out_data,
                       .beam_out_valid);
  weight_sink u_weights (.clk(clk_core), .rst_n(rst_core_n), .wt_valid, .wt_data, .wt_tag, .wt_ready);
  ring_master u_ring (.clk(clk_ring), .rst_n(rst_ring_n), .ring_in_data, .ring_in_valid, .ring_out_data,
                      .ring_out_valid);
  tap_master u_tap (.tck, .trst_n, .tms, .tdi, .tdo, .tdo_oe);

  string test;
  realtime watchdog_ns;
  int lanes;
  int step;
  int max_inversion;
  int solves;

  // case files
  string case_dir;
  logic [31:0] case_header [32];
  logic [47:0] case_config [32];
  logic [31:0] case_status [32];
  logic [139:0] case_weights [128];
  logic [31:0] case_acc [1792];
  logic [67:0] case_jones [256];
  bit layout_reported;

  initial begin
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 1;
    rst_ring_n = 1;
    trst_n = 1;
    lanes = 4;
    step = 29;
    max_inversion = 0;
    solves = 0;
    layout_reported = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.68;
    ring_period = 40.0;
    tck_period = 50.0;
  end

  // the resets fall after time 0, so that every asynchronous reset sees an edge
  initial begin
    #0.01;
    rst_core_n = 0;
    rst_ring_n = 0;
    trst_n = 0;
  end

  // clocks, with random phases
  initial begin
    clk_core = 0;
    #(0.5 + core_period * $urandom_range(1, 99) / 100.0);
    forever #(core_period / 2) clk_core = !clk_core;
  end

  initial begin
    clk_ring = 0;
    #(0.5 + ring_period * $urandom_range(1, 99) / 100.0);
    forever #(ring_period / 2) clk_ring = !clk_ring;
  end

  initial begin
    tck = 0;
    #(0.5 + tck_period * $urandom_range(1, 99) / 100.0);
    forever #(tck_period / 2) tck = !tck;
  end

  // watchdog
  initial begin
    watchdog_ns = 4.0e6;
    #1;
    while ($realtime < watchdog_ns)
      #10000;
    fail($sformatf("watchdog: test %s still running at %0t ns", test, $realtime));
    $finish;
  end

  // general helpers

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic enable_checks(bit on);
    u_beam.checking = on;
    u_weights.checking = on;
    u_ring.checking = on;
    u_tap.checking = on;
  endtask

  // all resets together, released at unrelated moments
  task automatic reset_all(realtime length_ns);
    rst_core_n = 0;
    rst_ring_n = 0;
    trst_n = 0;
    #(length_ns);
    fork
      begin
        #($urandom_range(0, 40));
        rst_core_n = 1;
      end
      begin
        #($urandom_range(0, 40));
        rst_ring_n = 1;
      end
      begin
        #($urandom_range(0, 40));
        trst_n = 1;
      end
    join
    ring_cycles(6);
  endtask

  task automatic pulse_resets(bit core, bit ring, bit tap, realtime length_ns);
    if (core)
      rst_core_n = 0;
    if (ring)
      rst_ring_n = 0;
    if (tap)
      trst_n = 0;
    if (ring)
      u_ring.forget_outstanding();
    if (core)
      u_weights.flush();
    #(length_ns);
    if (core)
      rst_core_n = 1;
    if (ring)
      rst_ring_n = 1;
    if (tap)
      trst_n = 1;
  endtask

  task automatic bring_up();
    enable_checks(0);
    reset_all(250.0);
    enable_checks(1);
    u_tap.reset_logic();
    check_identity();
  endtask

  // ring node and INFO of every partition
  task automatic check_identity();
    logic [31:0] data;
    u_ring.read_expect(NODE_INFO, {16'hCA10, 2'b00, NODE_ID, 8'h01}, "NODE_INFO");
    for (int k = 0; k < 4; k++) begin
      u_ring.read_ok(partition_address(k, INFO), data);
      if (k == 0) begin
        lanes = int'(data[3:0]);
        step = int'(data[15:8]);
      end
      check(data[3:0] == 4'(lanes) && data[15:8] == 8'(step) && data[23:16] == 8'd1 && data[31:24] == 8'd0 &&
            data[7:4] == 4'd0, $sformatf("partition %0d INFO %08h", k, data));
    end
    check(lanes >= 2 && lanes <= 4, $sformatf("INFO gives %0d correlator lanes", lanes));
    check(step == (112 + lanes - 1) / lanes + 1, $sformatf("INFO gives vector step %0d at %0d lanes", step, lanes));
  endtask

  task automatic check_partition_defaults(int k, string where);
    u_ring.read_expect(partition_address(k, ROUNDS), RESET_ROUNDS, where);
    u_ring.read_expect(partition_address(k, MAX_ITER), RESET_MAX_ITER, where);
    u_ring.read_expect(partition_address(k, TOLERANCE), RESET_TOLERANCE, where);
    u_ring.read_expect(partition_address(k, FLOOR_G), RESET_FLOOR_G, where);
    u_ring.read_expect(partition_address(k, FLOOR_J), RESET_FLOOR_J, where);
    u_ring.read_expect(partition_address(k, B_XX), RESET_B_DIAGONAL, where);
    u_ring.read_expect(partition_address(k, B_YY), RESET_B_DIAGONAL, where);
    u_ring.read_expect(partition_address(k, B_XY), 32'h0, where);
    u_ring.read_expect(partition_address(k, STATUS), 32'h0, where);
    u_ring.read_expect(partition_address(k, INTEGRATIONS), 32'h0, where);
  endtask

  task automatic read_state(int k, output logic [31:0] status);
    u_ring.read_ok(partition_address(k, STATUS), status);
  endtask

  task automatic wait_all_state(logic [2:0] state, realtime timeout_ns, string where);
    realtime start;
    bit all;
    logic [31:0] status;
    start = $realtime;
    do begin
      all = 1;
      for (int k = 0; k < 4; k++) begin
        read_state(k, status);
        if (status[2:0] != state || (state == 3'd0 && status[3]))
          all = 0;
      end
      if (!all)
        ring_cycles(20);
    end while (!all && $realtime - start < timeout_ns);
    if (!all)
      fail($sformatf("%s: partitions not in state %0d after %0t ns", where, state, timeout_ns));
  endtask

  // case files

  function automatic string case_file(string name);
    return {case_dir, "/", name};
  endfunction

  task automatic load_case(string name);
    case_dir = {"tests/cases/", name};
    for (int i = 0; i < 32; i++) begin
      case_header[i] = '0;
      case_config[i] = '0;
    end
    $readmemh(case_file("case.hex"), case_header);
    if (case_header[0] == 0 || case_header[0] > 4)
      fail($sformatf("case %s: header missing or unreadable", name));
    check(int'(case_header[1]) == lanes && int'(case_header[2]) == step,
          $sformatf("case %s was generated for %0d lanes, step %0d; the block has %0d and %0d", name,
                    case_header[1], case_header[2], lanes, step));
    if (case_header[3] > 0)
      $readmemh(case_file("config.hex"), case_config, 0, int'(case_header[3]) - 1);
  endtask

  function automatic int case_integrations();
    return int'(case_header[0]);
  endfunction

  function automatic int case_rounds();
    return int'(case_header[4]);
  endfunction

  task automatic write_case_config();
    for (int i = 0; i < int'(case_header[3]); i++)
      u_ring.write_ok(case_config[i][47:32], case_config[i][31:0]);
  endtask

  task automatic load_integration(int n);
    int words;
    int lines;
    for (int i = 0; i < 32; i++)
      case_status[i] = '0;
    $readmemh(case_file($sformatf("status%0d.hex", n)), case_status);
    lines = u_vectors.load(case_file($sformatf("stream%0d.hex", n)));
    check(lines == int'(case_header[8 + 4 * n]), $sformatf("%s stream%0d: %0d lines, header says %0d", case_dir, n,
                                                            lines, case_header[8 + 4 * n]));
  endtask

  task automatic expect_case_weights(int n);
    for (int k = 0; k < 4; k++) begin
      int words;
      words = int'(case_status[8 * k + 4]);
      if (words > 0)
        $readmemh(case_file($sformatf("weights%0d_p%0d.hex", n, k)), case_weights, 0, words - 1);
      for (int i = 0; i < words; i++)
        u_weights.expect_word(case_weights[i][136:128], case_weights[i][127:0]);
    end
  endtask

  task automatic load_case_acc(int n, int k, string suffix);
    $readmemh(case_file($sformatf("acc%0d_p%0d%s.hex", n, k, suffix)), case_acc);
  endtask

  // the bench's own products of the driven vectors against the case's accumulators
  task automatic check_case_layout(int n);
    int differ;
    differ = 0;
    for (int k = 0; k < 4; k++) begin
      load_case_acc(n, k, "");
      for (int m = 0; m < 4; m++)
        for (int a = 0; a < 448; a++)
          if (u_vectors.accumulator[k][m][a] !== case_acc[448 * m + a])
            differ++;
    end
    if (differ > 0 && !layout_reported) begin
      layout_reported = 1;
      fail($sformatf("%s: %0d accumulator words of the case differ from the products of the driven vec_data; %s",
                     case_dir, differ, "the stream file does not follow the vector layout of the interface"));
    end
  endtask

  // start an integration on every partition and play the loaded stream
  task automatic start_integration(int rounds, int gaps);
    u_vectors.pause();
    u_ring.write_ok(BROADCAST | 16'(CTRL), 32'h2);
    wait_all_state(3'd1, 20000.0, "after CTRL.start");
    u_vectors.start_stream(rounds, step, gaps);
  endtask

  task automatic wait_integration_done(realtime timeout_ns, string where);
    realtime start;
    start = $realtime;
    while (!u_vectors.samples_done() && $realtime - start < timeout_ns)
      core_cycles(64);
    check(u_vectors.samples_done(), $sformatf("%s: stream ended before the last sample", where));
    wait_all_state(3'd0, timeout_ns, where);
    u_weights.wait_drained(20000.0, where);
  endtask

  task automatic note_inversion(logic [3:0] solved = 4'b1111);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) if (solved[k]) begin
      u_ring.read_ok(partition_address(k, INV_CYCLES), data);
      check(data[31:8] == 0 && data[7:0] != 0, $sformatf("partition %0d INV_CYCLES %08h after a solve", k, data));
      if (int'(data[7:0]) > max_inversion)
        max_inversion = int'(data[7:0]);
    end
    solves++;
  endtask

  // status registers against the case
  task automatic check_case_status(int n, bit with_step, string where);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      u_ring.read_expect(partition_address(k, FAIL_MASK), case_status[8 * k], where);
      u_ring.read_expect(partition_address(k, SAT_MASK), case_status[8 * k + 1], where);
      u_ring.read_expect(partition_address(k, ITERATIONS), case_status[8 * k + 2], where);
      if (with_step)
        u_ring.read_expect(partition_address(k, STEP_CYCLES), case_status[8 * k + 3], where);
    end
    note_inversion();
  endtask

  // one integration of the loaded case, checked word by word
  task automatic run_case_integration(int n, int gaps, string where);
    load_integration(n);
    if (case_header[8 + 4 * n + 2][0])
      u_ring.write_ok(BROADCAST | 16'(CTRL), 32'h4);
    expect_case_weights(n);
    start_integration(case_rounds(), gaps);
    wait_integration_done(3.0e6, where);
    check_case_layout(n);
    check_case_status(n, gaps == 0, where);
  endtask

  // accumulator words over MEM_SELECT and MEM_DATA_LO: every stride-th word of one partition, and of that
  // every stride_all-th word of all four
  task automatic check_accumulators(int n, string suffix, int full_partition, int stride, int stride_all,
                                    string where);
    logic [31:0] expected [4][1792];
    logic [31:0] data;
    int mismatches;
    int words_read;
    for (int k = 0; k < 4; k++) begin
      load_case_acc(n, k, suffix);
      for (int i = 0; i < 1792; i++)
        expected[k][i] = case_acc[i];
    end
    mismatches = 0;
    words_read = 0;
    for (int m = 0; m < 4; m++)
      for (int a = m % stride; a < 448; a += stride) begin
        begin
          bit all;
          all = stride_all > 0 && a % stride_all == m % stride_all;
          if (all)
            u_ring.write_ok(BROADCAST | 16'(MEM_SELECT), {20'h0, 3'(m), 9'(a)});
          else
            u_ring.write_ok(partition_address(full_partition, MEM_SELECT), {20'h0, 3'(m), 9'(a)});
          for (int k = 0; k < 4; k++)
            if (all || k == full_partition) begin
              u_ring.read_ok(partition_address(k, MEM_DATA_LO), data);
              words_read++;
              if (data !== expected[k][448 * m + a]) begin
                mismatches++;
                if (mismatches <= 8)
                  fail($sformatf("%s: partition %0d macro %0d address %0d reads %08h, expected %08h", where, k, m,
                                 a, data, expected[k][448 * m + a]));
              end
            end
        end
      end
    check(mismatches == 0, $sformatf("%s: %0d accumulator words differ", where, mismatches));
    $display("%s: %0d accumulator words read, %0d of them differ", where, words_read, mismatches);
  endtask

  // Jones words of one partition against the case, for subbands with a valid solution
  task automatic check_jones(int n, int k, string where);
    logic [31:0] low;
    logic [31:0] high;
    $readmemh(case_file($sformatf("jones%0d_p%0d.hex", n, k)), case_jones);
    for (int a = 0; a < 256; a++)
      if (case_jones[a][64] && a % 5 == 0) begin
        u_ring.write_ok(partition_address(k, MEM_SELECT), {20'h0, 3'd4, 1'b0, 8'(a)});
        u_ring.read_ok(partition_address(k, MEM_DATA_LO), low);
        u_ring.read_ok(partition_address(k, MEM_DATA_HI), high);
        check({high, low} === case_jones[a][63:0], $sformatf("%s: partition %0d Jones word %0d reads %016h, expected %016h",
                                                           where, k, a, {high, low}, case_jones[a][63:0]));
      end
  endtask

  task automatic check_top_counters(int words, string where);
    u_ring.read_expect(TOP_STATUS, 32'h0, {where, ": merge queue overflow"});
    u_ring.read_expect(WEIGHT_WORDS, 32'(words), {where, ": WEIGHT_WORDS"});
  endtask

  task automatic finish();
    u_weights.report_pending("end of test");
    if (solves > 0)
      $display("FIGURE inversion_cycles %0d", max_inversion);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // tests

  `include "tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    #0;
    $display("test %s, clk_core %.3f ns, clk_ring %.1f ns, tck %.1f ns", test, core_period, ring_period, tck_period);
    run_test();
    finish();
  end

endmodule
