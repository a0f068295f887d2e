`timescale 1ns/1ps

module netlist_xcheck_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         tck = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_ring_n = 1'bx;
  logic         trst_n = 1'bx;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         vec_valid = 1'b0;
  logic         vec_sof = 1'b0;
  logic         beam_in_valid = 1'b0;
  logic         wt_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [511:0] vec_data = '0;
  logic [255:0] beam_in_data = '0;
  logic [15:0]  ring_in_data = '0;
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

  grysbok_cal dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .tck            (tck),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .trst_n         (trst_n),
    .vec_data       (vec_data),
    .vec_valid      (vec_valid),
    .vec_sof        (vec_sof),
    .beam_in_data   (beam_in_data),
    .beam_in_valid  (beam_in_valid),
    .beam_out_data  (beam_out_data),
    .beam_out_valid (beam_out_valid),
    .wt_valid       (wt_valid),
    .wt_data        (wt_data),
    .wt_tag         (wt_tag),
    .wt_ready       (wt_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_oe         (tdo_oe),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;
  always #(TCK_PERIOD / 2) tck = !tck;

  // known data on every bus, new in every cycle of its clock
  always @(negedge clk_core) begin
    vec_data <= {16{$random}};
    beam_in_data <= {8{$random}};
  end

  always @(negedge clk_ring) begin
    ring_in_data <= $random;
  end

  // case file: "TIME PIN VALUE" in time order, "check FROM TO" and "end TIME", times in ns
  int       check_from = -1;
  int       check_to = -1;
  int       unknowns = 0;
  int       samples = 0;
  bit [2:0] free_unknown = '0;
  bit [7:0] reported = '0;

  // Icarus compares strings in a case statement wrongly, so these use if chains
  function automatic logic level(input string text);
    if (text == "0") begin
      level = 1'b0;
    end else if (text == "1") begin
      level = 1'b1;
    end else if (text == "z") begin
      level = 1'bz;
    end else begin
      level = 1'bx;
    end
  endfunction

  task automatic drive(input string pin, input logic value);
    if (pin == "rst_core_n") rst_core_n = value;
    else if (pin == "rst_ring_n") rst_ring_n = value;
    else if (pin == "trst_n") trst_n = value;
    else if (pin == "tms") tms = value;
    else if (pin == "tdi") tdi = value;
    else if (pin == "vec_valid") vec_valid = value;
    else if (pin == "vec_sof") vec_sof = value;
    else if (pin == "beam_in_valid") beam_in_valid = value;
    else if (pin == "wt_ready") wt_ready = value;
    else if (pin == "ring_in_valid") ring_in_valid = value;
    else if (pin == "test_mode") test_mode = value;
    else if (pin == "scan_en") scan_en = value;
    else begin
      $display("XCHECK FAIL: case names an unknown pin '%s'", pin);
      $finish;
    end
  endtask

  task automatic unknown(input int index, input string name, input logic [255:0] value);
    unknowns++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("XCHECK ERROR at %t: %s is %0h", $time, name, value);
    end
  endtask

  // outputs are sampled 1 ns after every clock edge inside the window
  always @(posedge clk_core or negedge clk_core or posedge clk_ring or posedge tck or negedge tck) begin
    #1;
    if (check_from >= 0 && $time >= check_from && $time <= check_to) begin
      samples++;
      if ($isunknown(beam_out_valid)) unknown(0, "beam_out_valid", beam_out_valid);
      if ($isunknown(wt_valid)) unknown(1, "wt_valid", wt_valid);
      if ($isunknown(ring_out_valid)) unknown(2, "ring_out_valid", ring_out_valid);
      if ($isunknown(tdo)) unknown(3, "tdo", tdo);
      if ($isunknown(tdo_oe)) unknown(4, "tdo_oe", tdo_oe);
      if ($isunknown(beam_out_data)) unknown(5, "beam_out_data", beam_out_data);
      if (wt_valid === 1'b1 && $isunknown({wt_tag, wt_data})) unknown(6, "wt_data or wt_tag with wt_valid", wt_data);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown(7, "ring_out_data with ring_out_valid", ring_out_data);
      free_unknown |= {$isunknown(scan_out), $isunknown(ring_out_data), $isunknown({wt_tag, wt_data})};
    end
  end

  localparam int MAX_EVENTS = 64;

  int    event_time [MAX_EVENTS];
  string event_pin [MAX_EVENTS];
  string event_value [MAX_EVENTS];
  int    events = 0;

  initial begin
    string case_file;
    string line;
    string word;
    string pin;
    string value;
    int    file;
    int    end_ns;
    int    count;

    $timeformat(-9, 1, " ns", 0);
    end_ns = -1;
    if (!$value$plusargs("case=%s", case_file)) begin
      $display("XCHECK FAIL: no +case=FILE");
      $finish;
    end
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $display("XCHECK FAIL: cannot open %s", case_file);
      $finish;
    end
    $display("case %s", case_file);

    // the whole file is read first, so the window holds from its start
    while ($fgets(line, file)) begin
      count = $sscanf(line, "%s", word);
      if (count < 1 || word.substr(0, 0) == "#") begin
        continue;
      end
      if (word == "check") begin
        count = $sscanf(line, "%s %d %d", word, check_from, check_to);
      end else if (word == "end") begin
        count = $sscanf(line, "%s %d", word, end_ns) + 1;
      end else if (events < MAX_EVENTS) begin
        count = $sscanf(line, "%d %s %s", event_time[events], pin, value);
        event_pin[events] = pin;
        event_value[events] = value;
        if (events > 0 && event_time[events] < event_time[events - 1]) begin
          $display("XCHECK FAIL: event at %0d ns is out of order", event_time[events]);
          $finish;
        end
        events++;
      end else begin
        count = 0;
      end
      if (count != 3) begin
        $display("XCHECK FAIL: unread case line: %s", line);
        $finish;
      end
    end
    $fclose(file);

    for (int i = 0; i < events; i++) begin
      #(event_time[i] - $time);
      drive(event_pin[i], level(event_value[i]));
      $display("%t: %s = %s", $time, event_pin[i], event_value[i]);
    end

    if (check_from < 0 || end_ns < check_to) begin
      $display("XCHECK FAIL: the case needs 'check FROM TO' and 'end TIME' with TIME at least TO");
      $finish;
    end
    #(end_ns - $time);

    if (samples == 0) begin
      $display("XCHECK FAIL: no sample taken");
    end else if (unknowns == 0) begin
      $display("%0d samples from %0d to %0d ns, no unknown control output", samples, check_from, check_to);
      $display("unknown while free: wt_data or wt_tag %0d, ring_out_data %0d, scan_out %0d", free_unknown[0],
               free_unknown[1], free_unknown[2]);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
