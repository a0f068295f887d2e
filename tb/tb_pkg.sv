`timescale 1ns/1ps

package tb_pkg;

  localparam logic [5:0] NODE_ID = 6'h01;

  // ring packet kinds and reply status
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ_REPLY = 2'd2;
  localparam logic [1:0] KIND_WRITE_REPLY = 2'd3;
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_CORE_RESET = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd3;

  // ring address map
  localparam logic [15:0] NODE_INFO = 16'h0000;
  localparam logic [15:0] SCRATCH = 16'h0001;
  localparam logic [15:0] RING_STATUS = 16'h0002;
  localparam logic [15:0] TOP_STATUS = 16'h1000;
  localparam logic [15:0] WEIGHT_WORDS = 16'h1001;
  localparam logic [15:0] BROADCAST = 16'h6000;

  // partition registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] ROUNDS = 8'h01;
  localparam logic [7:0] MAX_ITER = 8'h02;
  localparam logic [7:0] TOLERANCE = 8'h03;
  localparam logic [7:0] FLOOR_G = 8'h04;
  localparam logic [7:0] FLOOR_J = 8'h05;
  localparam logic [7:0] B_XX = 8'h06;
  localparam logic [7:0] B_YY = 8'h07;
  localparam logic [7:0] B_XY = 8'h08;
  localparam logic [7:0] STATUS = 8'h09;
  localparam logic [7:0] FAIL_MASK = 8'h0A;
  localparam logic [7:0] SAT_MASK = 8'h0B;
  localparam logic [7:0] ITERATIONS = 8'h0C;
  localparam logic [7:0] INV_CYCLES = 8'h0D;
  localparam logic [7:0] STEP_CYCLES = 8'h0E;
  localparam logic [7:0] INFO = 8'h0F;
  localparam logic [7:0] INTEGRATIONS = 8'h10;
  localparam logic [7:0] MEM_SELECT = 8'h11;
  localparam logic [7:0] MEM_DATA_LO = 8'h12;
  localparam logic [7:0] MEM_DATA_HI = 8'h13;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_REG_READ = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA1_0001;

  // partition register reset values
  localparam logic [31:0] RESET_ROUNDS = 32'd1;
  localparam logic [31:0] RESET_MAX_ITER = 32'd8;
  localparam logic [31:0] RESET_TOLERANCE = 32'd16;
  localparam logic [31:0] RESET_FLOOR_G = 32'h0001_0000;
  localparam logic [31:0] RESET_FLOOR_J = 32'h0000_0100;
  localparam logic [31:0] RESET_B_DIAGONAL = 32'd16384;

  typedef struct packed {
    bit check_data;
    logic [8:0] tag;
    logic [127:0] data;
  } weight_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] node;
    logic [3:0] tag;
    logic [3:0] status;
    logic [15:0] address;
    logic [31:0] data;
  } reply_t;

  int errors = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic logic [15:0] partition_address(int partition, logic [7:0] register);
    return 16'h2000 + 16'(partition) * 16'h1000 + 16'(register);
  endfunction

  function automatic int pair_index(int p, int q);
    return p * (15 - p) / 2 + (q - p - 1);
  endfunction

endpackage
