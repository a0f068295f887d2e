`timescale 1ns / 1ps

module cal_correlator_tb;
  import cal_pkg::*;

  localparam real PERIOD_NS = 8.68;
  localparam int WORDS = 448;
  localparam int CASES = 3;

  // name, seed, rounds, gaps, lead, constant, as in gen_correlator_case.py
  localparam string CASE_NAME [CASES] = '{"r1", "r2", "saturation"};
  localparam int CASE_SEED [CASES] = '{1, 2, 3};
  localparam int CASE_ROUNDS [CASES] = '{1, 2, 70};
  localparam bit CASE_GAPS [CASES] = '{1'b1, 1'b1, 1'b0};
  localparam int CASE_LEAD [CASES] = '{10, 3, 0};
  localparam bit CASE_CONSTANT [CASES] = '{1'b0, 1'b0, 1'b1};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // stimulus
  logic         start = 1'b0;
  logic [7:0]   rounds = 8'd1;
  logic [127:0] vec_data = '0;
  logic         vec_valid = 1'b0;
  logic         vec_sof = 1'b0;

  // bench access to the macros
  logic         bench_mode = 1'b1;
  logic         bench_write = 1'b0;
  logic         bench_read = 1'b0;
  logic [8:0]   bench_addr = '0;
  logic [31:0]  bench_wdata = '0;

  logic         sample_valid;
  logic [127:0] sample_data;
  logic [3:0]   sample_subband;
  logic         sample_last;
  logic [7:0]   step_cycles;
  logic         finished;
  logic [15:0]  sat_mask;
  logic [3:0]       read_enable;
  logic [3:0][8:0]  read_addr;
  logic [3:0][31:0] read_data;
  logic [3:0]       write_enable;
  logic [3:0][8:0]  write_addr;
  logic [3:0][31:0] write_data;

  cal_sampler u_sampler (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .rounds         (rounds),
    .vec_data       (vec_data),
    .vec_valid      (vec_valid),
    .vec_sof        (vec_sof),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_subband (sample_subband),
    .sample_last    (sample_last),
    .step_cycles    (step_cycles)
  );

  cal_correlator u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .finished       (finished),
    .sat_mask       (sat_mask),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_subband (sample_subband),
    .sample_last    (sample_last),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  for (genvar macro = 0; macro < 4; macro++) begin : g_sram
    logic       a_enable;
    logic [8:0] a_addr;
    logic [31:0] a_wdata;
    logic       b_enable;
    logic [8:0] b_addr;

    assign a_enable = bench_mode ? bench_write : write_enable[macro];
    assign a_addr = bench_mode ? bench_addr : write_addr[macro];
    assign a_wdata = bench_mode ? bench_wdata : write_data[macro];
    assign b_enable = bench_mode ? bench_read : read_enable[macro];
    assign b_addr = bench_mode ? bench_addr : read_addr[macro];

    cal_sram_2p u_sram (
      .clk           (clk),
      .a_enable      (a_enable),
      .a_write       (a_enable),
      .a_read        (1'b0),
      .a_addr        (a_addr),
      .a_wdata       (a_wdata),
      .a_mask        ('1),
      .b_enable      (b_enable),
      .b_write       (1'b0),
      .b_read        (b_enable),
      .b_addr        (b_addr),
      .b_wdata       ('0),
      .b_mask        ('0),
      .b_rdata       (read_data[macro]),
      .a_bist_en     (1'b0),
      .a_bist_enable (1'b0),
      .a_bist_write  (1'b0),
      .a_bist_read   (1'b0),
      .a_bist_addr   ('0),
      .a_bist_wdata  ('0),
      .a_bist_mask   ('0),
      .b_bist_en     (1'b0),
      .b_bist_enable (1'b0),
      .b_bist_write  (1'b0),
      .b_bist_read   (1'b0),
      .b_bist_addr   ('0),
      .b_bist_wdata  ('0),
      .b_bist_mask   ('0)
    );
  end

  // stream generator, the same xorshift as the case generator
  logic [31:0] random_state;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [127:0] constant_vector();
    logic [127:0] word;
    logic signed [3:0] re;
    logic signed [3:0] im;
    word = '0;
    for (int n = 0; n < 16; n++) begin
      re = -4'sd8;
      im = ((n % 4 == 1) || (n % 4 == 2)) ? 4'sd7 : -4'sd8;
      word[8 * n +: 8] = {re, im};
    end
    return word;
  endfunction

  int errors = 0;
  logic [31:0] expected [2 + 4 * WORDS];

  task automatic run_case(input int index, input bit corrupt);
    int valid_index;
    int cycles;
    logic [31:0] control;
    logic [127:0] data;
    logic [31:0] word;
    string path;

    path = $sformatf("tests/cases/correlator/%s.hex", CASE_NAME[index]);
    if ($test$plusargs("lanes_dir")) begin
      string directory;
      void'($value$plusargs("lanes_dir=%s", directory));
      path = $sformatf("%s/%s.hex", directory, CASE_NAME[index]);
    end
    for (int k = 0; k < 2 + 4 * WORDS; k++) begin
      expected[k] = 'x;
    end
    $readmemh(path, expected);
    if ($isunknown(expected[2 + 4 * WORDS - 1])) begin
      $display("BENCH FAIL cannot read %s", path);
      $finish;
    end
    if (corrupt) begin
      expected[2 + 100] = expected[2 + 100] ^ 32'h0000_0001;
    end

    // integration
    @(negedge clk);
    bench_mode = 1'b0;
    rounds = 8'(CASE_ROUNDS[index]);
    start = 1'b1;
    vec_valid = 1'b0;
    vec_sof = 1'b0;
    @(negedge clk);
    start = 1'b0;
    random_state = 32'(CASE_SEED[index]);
    valid_index = 0;
    cycles = 0;
    while (!finished) begin
      random_state = xorshift(random_state);
      control = random_state;
      for (int k = 0; k < 4; k++) begin
        random_state = xorshift(random_state);
        data[32 * k +: 32] = random_state;
      end
      if (CASE_CONSTANT[index]) begin
        data = constant_vector();
      end
      vec_valid = CASE_GAPS[index] ? (control[3:0] != 4'd0) : 1'b1;
      vec_sof = vec_valid && (valid_index >= CASE_LEAD[index]) && ((valid_index - CASE_LEAD[index]) % 64 == 0);
      vec_data = data;
      valid_index += int'(vec_valid);
      cycles++;
      @(negedge clk);
    end
    vec_valid = 1'b0;
    vec_sof = 1'b0;

    // read back through port B
    bench_mode = 1'b1;
    for (int macro = 0; macro < 4; macro++) begin
      for (int address = 0; address < WORDS; address++) begin
        bench_read = 1'b1;
        bench_addr = 9'(address);
        @(negedge clk);
        bench_read = 1'b0;
        @(negedge clk);
        @(negedge clk);
        word = read_data[macro];
        if (word !== expected[2 + macro * WORDS + address]) begin
          if (errors < 10) begin
            $display("case %s: macro %0d address %0d read %08h expected %08h", CASE_NAME[index], macro,
                     address, word, expected[2 + macro * WORDS + address]);
          end
          errors++;
        end
      end
    end
    if (sat_mask !== expected[0][15:0]) begin
      $display("case %s: sat mask %04h expected %04h", CASE_NAME[index], sat_mask, expected[0][15:0]);
      errors++;
    end
    if (step_cycles !== expected[1][7:0]) begin
      $display("case %s: step cycles %0d expected %0d", CASE_NAME[index], step_cycles, expected[1][7:0]);
      errors++;
    end
    $display("case %s: %0d cycles, R = %0d, sat mask %04h, step %0d, errors so far %0d", CASE_NAME[index], cycles,
             CASE_ROUNDS[index], sat_mask, step_cycles, errors);
  endtask

  initial begin
    bit corrupt;
    corrupt = $test$plusargs("corrupt");
    $display("FIGURE correlator_lanes %0d", CORR_LANES);
    $display("FIGURE vector_step_cycles %0d", VECTOR_STEP);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // leave garbage in every word, so that only the first-write mask can give the right result
    random_state = 32'hC0FF_EE01;
    for (int address = 0; address < 512; address++) begin
      random_state = xorshift(random_state);
      bench_write = 1'b1;
      bench_addr = 9'(address);
      bench_wdata = random_state;
      @(negedge clk);
    end
    bench_write = 1'b0;

    for (int index = 0; index < CASES; index++) begin
      run_case(index, corrupt && (index == 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 400000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
