`timescale 1ns/1ps

module netlist_bist_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1CA1_0001;
  localparam int POLL_US = 20;
  localparam int TIMEOUT_US = 1000;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         tck = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  wire          tdo_oe;
  wire  [255:0] beam_out_data;
  wire          beam_out_valid;
  wire          wt_valid;
  wire  [127:0] wt_data;
  wire  [8:0]   wt_tag;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  wire  [15:0]  scan_out;

  int errors = 0;

  grysbok_cal dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .tck            (tck),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .trst_n         (trst_n),
    .vec_data       (512'd0),
    .vec_valid      (1'b0),
    .vec_sof        (1'b0),
    .beam_in_data   (256'd0),
    .beam_in_valid  (1'b0),
    .beam_out_data  (beam_out_data),
    .beam_out_valid (beam_out_valid),
    .wt_valid       (wt_valid),
    .wt_data        (wt_data),
    .wt_tag         (wt_tag),
    .wt_ready       (1'b1),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_oe         (tdo_oe),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;
  always #(TCK_PERIOD / 2) tck = !tck;

  // Stuck bits are written into the macro models at every falling edge, so a write at the rising edge is
  // undone before the next read. The clean run includes a file without any.
`include "bist_faults.svh"

  // accesses of each macro through its BIST ports
`include "bist_macros.svh"

  task automatic error(input string message);
    errors++;
    $display("BIST ERROR at %t: %s", $time, message);
  endtask

  // one tck cycle: tms and tdi change on the falling edge, tdo is sampled on the rising edge
  task automatic step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code);
    logic unused;
    logic bit_out;
    logic [3:0] captured;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      error($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic shift_dr(input int length, input logic [69:0] data_in, output logic [69:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  logic [69:0] status;
  logic [69:0] captured;
  logic [11:0] first_expected;
  logic        seen_busy;
  int          polls;
  int          index;
  int          total_writes = 0;
  int          total_reads = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // resets: 400 ns, twice the minimum
    #400;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    trst_n = 1'b1;
    #1000;
    idle(2);

    shift_ir(IR_IDCODE);
    shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE) begin
      error($sformatf("IDCODE %h, expected %h", captured[31:0], IDCODE));
    end

    // start, every macro selected, March C-
    shift_ir(IR_MBIST_CTRL);
    shift_dr(8, 70'h01, captured);
    shift_dr(8, 70'h00, captured);
    if (captured[7:0] !== 8'h00) begin
      error($sformatf("MBIST_CTRL captured %h, expected 00", captured[7:0]));
    end
    $display("BIST started at %t", $time);

    shift_ir(IR_MBIST_STATUS);
    seen_busy = 1'b0;
    polls = 0;
    do begin
      #(POLL_US * 1000);
      shift_dr(70, '0, status);
      polls++;
      if (status[1] === 1'b1) begin
        seen_busy = 1'b1;
      end
    end while (status[0] !== 1'b1 && polls * POLL_US < TIMEOUT_US);
    $display("BIST status after %0d polls at %t: %h", polls, $time, status);

    if (status[0] !== 1'b1) begin
      error($sformatf("no done within %0d us", TIMEOUT_US));
    end
    if (status[1] !== 1'b0) begin
      error("busy still set with done");
    end
    if (!seen_busy) begin
      error("busy never seen while the test ran");
    end

    // March C- takes five writes and five reads of every word
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 5; m++) begin
        index = 5 * k + m;
        total_writes += macro_writes[index];
        total_reads += macro_reads[index];
        if (status[2 + index] !== FAULT_MACROS[index]) begin
          error($sformatf("partition %0d macro %0d: fail bit %b, expected %b", k, m, status[2 + index],
                          FAULT_MACROS[index]));
        end else begin
          $display("partition %0d macro %0d: %s", k, m, status[2 + index] ? "fail" : "pass");
        end
        if (macro_writes[index] != 5 * macro_words[index] || macro_reads[index] != 5 * macro_words[index]) begin
          error($sformatf("partition %0d macro %0d: %0d writes and %0d reads through the BIST ports, expected %0d",
                          k, m, macro_writes[index], macro_reads[index], 5 * macro_words[index]));
        end
      end
      first_expected = FAULT_FIRST[12 * k +: 12];
      if (status[22 + 12 * k +: 12] !== first_expected) begin
        error($sformatf("partition %0d: first failure macro %0d address %0d, expected macro %0d address %0d", k,
                        status[31 + 12 * k +: 3], status[22 + 12 * k +: 9], first_expected[11:9],
                        first_expected[8:0]));
      end
    end
    $display("BIST accesses: %0d writes and %0d reads over %0d macros", total_writes, total_reads, MACRO_COUNT);

    // a second read of the status must give the same word
    shift_dr(70, '0, captured);
    if (captured !== status) begin
      error($sformatf("second MBIST_STATUS read %h differs from %h", captured, status));
    end

    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
