`timescale 1ps / 1ps

module scan_tb;

  localparam int HALF_PERIOD = 4340;
  localparam int DRIVE_DELAY = 5000;
  localparam int SCAN_EN_DELAY = 1000;
  localparam int SCAN_EN_WINDOW = 2000;
  localparam int OP_IDLE = 1;
  localparam int OP_SHIFT = 2;
  localparam int OP_CAPTURE = 3;
  localparam int OP_TRACE_ON = 4;
  localparam int OP_TRACE_OFF = 5;
  localparam int OP_END = 6;
  localparam int PRINT_LIMIT = 200;

  logic        clk_core = 1'b0;
  logic        hold_clock = 1'b0;
  bit          free_clock;
  bit          short_hold;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic        reset_n = 1'b1;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  scan_harness u_harness (
    .clk_core  (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .reset_n   (reset_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clk_core at 115.2 MHz, with a rising edge left out while the tester holds it
  initial
    forever begin
      #HALF_PERIOD if (!hold_clock) clk_core = 1'b1;
      #HALF_PERIOD clk_core = 1'b0;
    end

  // inputs change in the low phase, away from both clock edges, because the tdo flop captures on the falling one
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
    #DRIVE_DELAY;
  endtask

  // scan_en changes only while clk_core is held: the next two rising edges are left out, and scan_en changes
  // SCAN_EN_DELAY after the time of the first (bad testers for the protocol check: +free_clock keeps the
  // clock running, +short_hold leaves out one edge only)
  task automatic set_scan_en(input logic value);
    if (scan_en === value)
      return;
    hold_clock = !free_clock;
    #(2 * HALF_PERIOD - DRIVE_DELAY + SCAN_EN_DELAY);
    scan_en = value;
    if (!short_hold)
      #(2 * HALF_PERIOD);
    hold_clock = 1'b0;
  endtask

  // Capture times scan_en with its change a period after the last rising edge and at most SCAN_EN_WINDOW
  // after the time of the first edge left out, so the next edge comes at least two periods less the window
  // later.
  longint last_rise = -1_000_000;
  longint last_change = -1_000_000;

  always @(posedge clk_core) begin
    if ($time - last_change < 4 * HALF_PERIOD - SCAN_EN_WINDOW)
      $fatal(1, "SCAN PROTOCOL: rising edge of clk_core %0d ps after scan_en changed", $time - last_change);
    last_rise = $time;
  end

  // the event at time zero is the initial value
  always @(scan_en)
    if ($time > 0) begin
      if ($time - last_rise < 2 * HALF_PERIOD)
        $fatal(1, "SCAN PROTOCOL: scan_en changed %0d ps after a rising edge of clk_core", $time - last_rise);
      last_change = $time;
    end

  initial begin
    string  program_file;
    string  activity_file;
    int     handle;
    int     fields;
    int     op;
    int     op_index;
    int     phase_start;
    longint first;
    longint second;
    longint third;
    longint checked;
    longint mismatches;
    bit     in_burst;
    bit     done;
    longint chain_checked [64];
    longint chain_mismatches [64];

    if (!$value$plusargs("program=%s", program_file))
      $fatal(1, "no +program");
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "";
    if (!$value$plusargs("phase_start=%d", phase_start))
      phase_start = -1;
    free_clock = $test$plusargs("free_clock");
    short_hold = $test$plusargs("short_hold");
    handle = $fopen(program_file, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", program_file);

    checked = 0;
    mismatches = 0;
    foreach (chain_checked[chain]) begin
      chain_checked[chain] = 0;
      chain_mismatches[chain] = 0;
    end
    in_burst = 1'b0;
    done = 1'b0;
    op_index = 0;
    #DRIVE_DELAY;

    while (!done) begin
      fields = $fscanf(handle, "%h %h %h %h\n", op, first, second, third);
      if (fields != 4)
        $fatal(1, "program line %0d: %0d fields", op_index + 1, fields);
      case (op)
        OP_IDLE, OP_CAPTURE: begin
          set_scan_en(1'b0);
          scan_in = '0;
          cycles(int'(first));
          in_burst = 1'b0;
        end

        OP_SHIFT: begin
          for (int chain = 0; chain < 64; chain++)
            if (third[chain]) begin
              checked++;
              chain_checked[chain]++;
              if (scan_out[chain] !== second[chain]) begin
                mismatches++;
                chain_mismatches[chain]++;
                if (mismatches <= PRINT_LIMIT)
                  $display("MISMATCH op %0d chain %0d expected %0d got %b", op_index, chain, second[chain],
                           scan_out[chain]);
              end
            end
          if (!in_burst && phase_start >= 0)
            u_harness.deposit_phase(phase_start);
          scan_in = first;
          set_scan_en(1'b1);
          cycles(5);
          in_burst = 1'b1;
        end

        // the activity file counts time from zero, so the window is printed for its correction
        OP_TRACE_ON:
          if (activity_file != "") begin
            $dumpfile(activity_file);
            $dumpvars(0, u_harness.u_dut);
            $display("SCAN ACTIVITY FROM %0t", $time);
          end

        OP_TRACE_OFF:
          if (activity_file != "") begin
            $dumpflush;
            $display("SCAN ACTIVITY TO %0t", $time);
          end

        OP_END:
          done = 1'b1;

        default:
          $fatal(1, "program line %0d: op %0d", op_index + 1, op);
      endcase
      op_index++;
    end

    foreach (chain_checked[chain])
      if (chain_checked[chain] > 0)
        $display("SCAN CHAIN %0d CHECKED %0d MISMATCHES %0d", chain, chain_checked[chain], chain_mismatches[chain]);
    $display("SCAN CHECKED %0d MISMATCHES %0d", checked, mismatches);
    if (mismatches == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
