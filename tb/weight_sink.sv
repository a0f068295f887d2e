`timescale 1ns/1ps

module weight_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wt_valid,
  input  logic [127:0] wt_data,
  input  logic [8:0]   wt_tag,
  output logic         wt_ready
);

  import tb_pkg::*;

  bit checking;
  bit accept_any;
  int ready_percent;
  int received;
  int received_partition [4];
  realtime last_word_ns;
  weight_t expected [4][$];

  // previous sample for the hold rule
  bit held;
  logic [127:0] held_data;
  logic [8:0] held_tag;
  bit reset_seen;

  initial begin
    checking = 0;
    accept_any = 0;
    ready_percent = 100;
    received = 0;
    last_word_ns = 0;
    held = 0;
    held_data = '0;
    held_tag = '0;
    reset_seen = 0;
    for (int k = 0; k < 4; k++)
      received_partition[k] = 0;
    wt_ready = 0;
  end

  function automatic void expect_word(logic [8:0] tag, logic [127:0] data, bit check_data = 1);
    weight_t w;
    w.check_data = check_data;
    w.tag = tag;
    w.data = data;
    expected[tag[8:7]].push_back(w);
  endfunction

  function automatic int pending();
    int total;
    total = 0;
    for (int k = 0; k < 4; k++)
      total += expected[k].size();
    return total;
  endfunction

  function automatic void flush();
    for (int k = 0; k < 4; k++)
      expected[k].delete();
  endfunction

  function automatic void report_pending(string where);
    for (int k = 0; k < 4; k++)
      if (expected[k].size() > 0)
        fail($sformatf("%s: %0d weight words of partition %0d never arrived, first tag %03h",
                       where, expected[k].size(), k, expected[k][0].tag));
  endfunction

  task automatic wait_drained(realtime timeout_ns, string where);
    realtime start;
    start = $realtime;
    while (pending() > 0 && $realtime - start < timeout_ns)
      @(posedge clk);
    if (pending() > 0)
      report_pending(where);
  endtask

  // ready
  always @(posedge clk) begin
    #1;
    wt_ready = ready_percent >= 100 ? 1'b1 : int'($urandom_range(0, 99)) < ready_percent;
  end

  // check at mid-cycle, where the next edge will see the same values
  always @(negedge clk) begin
    if (!rst_n) begin
      if (checking && reset_seen && wt_valid)
        fail("wt_valid high during core reset");
      reset_seen = 1;
      held = 0;
    end else if (checking) begin
      if (held) begin
        if (!wt_valid)
          fail($sformatf("wt_valid fell while wt_ready was low (tag %03h)", held_tag));
        else if (wt_data !== held_data || wt_tag !== held_tag)
          fail($sformatf("weight word changed while wt_ready was low: tag %03h -> %03h", held_tag, wt_tag));
      end
      held = wt_valid && !wt_ready;
      held_data = wt_data;
      held_tag = wt_tag;
      if (wt_valid && wt_ready) begin
        int k;
        k = int'(wt_tag[8:7]);
        received++;
        received_partition[k]++;
        last_word_ns = $realtime;
        if ($isunknown({wt_tag, wt_data}))
          fail($sformatf("weight word with unknown bits, tag %03h", wt_tag));
        else if (accept_any)
          ;
        else if (expected[k].size() == 0)
          fail($sformatf("unexpected weight word tag %03h (partition %0d subband %0d element %0d) data %032h",
                         wt_tag, k, wt_tag[6:3], wt_tag[2:0], wt_data));
        else begin
          weight_t w;
          w = expected[k].pop_front();
          if (w.tag !== wt_tag)
            fail($sformatf("weight tag %03h, expected %03h (partition %0d)", wt_tag, w.tag, k));
          else if (w.check_data && w.data !== wt_data)
            fail($sformatf("weight tag %03h data %032h, expected %032h", wt_tag, wt_data, w.data));
        end
      end
    end
  end

endmodule
