`timescale 1ns / 1ps

module weight_merge_tb #(
  parameter int QUEUE_WORDS = 3,
  parameter int READY_FREE = 5
);

  localparam int WORDS_PER_PART = 600;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       part_valid = '0;
  logic [3:0][31:0] part_data = '0;
  logic [3:0][6:0]  part_tag = '0;
  logic [3:0]       part_last = '0;
  logic [3:0]       part_ready;
  logic             wt_valid;
  logic [127:0]     wt_data;
  logic [8:0]       wt_tag;
  logic             wt_ready = 1'b0;
  logic             word_sent;
  logic [3:0]       overflow;

  cal_weight_merge #(
    .QUEUE_WORDS (QUEUE_WORDS),
    .READY_FREE  (READY_FREE)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_valid (part_valid),
    .part_data  (part_data),
    .part_tag   (part_tag),
    .part_last  (part_last),
    .part_ready (part_ready),
    .wt_valid   (wt_valid),
    .wt_data    (wt_data),
    .wt_tag     (wt_tag),
    .wt_ready   (wt_ready),
    .word_sent  (word_sent),
    .overflow   (overflow)
  );

  always #4.34 clk = ~clk;

  function automatic logic [31:0] beat_value(int part, int word, int beat);
    return {2'(part), 2'(beat), 28'(word * 40503 + 7)};
  endfunction

  // partition models: the ready copy is a flop at the partition pin, and with
  // lag 1 the beat leaves through one more register after that copy
  int   lag = 1;
  int   seed = 1;
  int   source_percent [4];
  int   sink_percent = 100;
  int   next_word [4];
  int   next_beat [4];
  logic ready_copy [4];

  // checker state
  int   expected_word [4];
  int   errors = 0;
  int   sent_words = 0;
  int   ready_low_cycles = 0;
  int   max_used = 0;
  logic stalled = 1'b0;
  logic handshake = 1'b0;
  logic [127:0] held_data;
  logic [8:0]   held_tag;

  always @(posedge clk) begin
    logic [3:0] may_send;
    for (int k = 0; k < 4; k++) begin
      may_send[k] = lag == 0 ? part_ready[k] : ready_copy[k];
      ready_copy[k] <= part_ready[k];
      if (rst_n && may_send[k] && next_word[k] < WORDS_PER_PART && $urandom_range(99) < source_percent[k]) begin
        part_valid[k] <= 1'b1;
        part_data[k] <= beat_value(k, next_word[k], next_beat[k]);
        part_tag[k] <= 7'(next_word[k]);
        part_last[k] <= next_beat[k] == 3;
        if (next_beat[k] == 3) begin
          next_beat[k] = 0;
          next_word[k] = next_word[k] + 1;
        end else begin
          next_beat[k] = next_beat[k] + 1;
        end
      end else begin
        part_valid[k] <= 1'b0;
      end
      if (rst_n && !part_ready[k]) begin
        ready_low_cycles++;
      end
    end
    wt_ready <= $urandom_range(99) < sink_percent;
  end

  // block port checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (stalled && !(wt_valid && wt_data == held_data && wt_tag == held_tag)) begin
        $display("ERROR word changed while stalled at %0t", $time);
        errors++;
      end
      if (word_sent != handshake) begin
        $display("ERROR word_sent %b after handshake %b at %0t", word_sent, handshake, $time);
        errors++;
      end
      if (wt_valid && wt_ready) begin
        int part;
        int word;
        part = int'(wt_tag[8:7]);
        word = expected_word[part];
        if (word >= WORDS_PER_PART || wt_tag[6:0] != 7'(word) ||
            wt_data != {beat_value(part, word, 0), beat_value(part, word, 1),
                        beat_value(part, word, 2), beat_value(part, word, 3)}) begin
          $display("ERROR partition %0d word %0d: tag %h data %h at %0t", part, word, wt_tag, wt_data, $time);
          errors++;
        end
        expected_word[part] = word + 1;
        sent_words++;
      end
      if (overflow != '0) begin
        $display("ERROR overflow flags %b at %0t", overflow, $time);
        errors++;
      end
    end
    stalled <= wt_valid && !wt_ready;
    handshake <= wt_valid && wt_ready;
    held_data <= wt_data;
    held_tag <= wt_tag;
  end

  always @(posedge clk) begin
    if (dut.g_queue[0].u_queue.used > max_used) max_used = dut.g_queue[0].u_queue.used;
    if (dut.g_queue[1].u_queue.used > max_used) max_used = dut.g_queue[1].u_queue.used;
    if (dut.g_queue[2].u_queue.used > max_used) max_used = dut.g_queue[2].u_queue.used;
    if (dut.g_queue[3].u_queue.used > max_used) max_used = dut.g_queue[3].u_queue.used;
  end

  task automatic set_sources(int percent);
    for (int k = 0; k < 4; k++) source_percent[k] = percent;
  endtask

  initial begin
    int start_words;
    int start_low;
    void'($value$plusargs("lag=%d", lag));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) begin
      next_word[k] = 0;
      next_beat[k] = 0;
      expected_word[k] = 0;
      ready_copy[k] = 1'b0;
    end
    set_sources(100);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // four partitions streaming into a ready port: one word a cycle, ready never falls
    repeat (40) @(posedge clk);
    start_words = sent_words;
    start_low = ready_low_cycles;
    repeat (200) @(posedge clk);
    $display("streaming: %0d words in 200 cycles, partition ready low %0d cycles",
             sent_words - start_words, ready_low_cycles - start_low);
    if (sent_words - start_words != 200 || ready_low_cycles != start_low) begin
      $display("ERROR four partitions did not stream");
      errors++;
    end

    // random sources and back-pressure
    for (int phase = 0; phase < 24; phase++) begin
      for (int k = 0; k < 4; k++) source_percent[k] = $urandom_range(100, 10);
      case (phase % 4)
        0: sink_percent = 0;
        1: sink_percent = $urandom_range(30, 5);
        2: sink_percent = $urandom_range(95, 50);
        default: sink_percent = 100;
      endcase
      repeat ($urandom_range(120, 10)) @(posedge clk);
    end

    // drain
    set_sources(100);
    sink_percent = 100;
    repeat (4000) begin
      @(posedge clk);
      if (sent_words == 4 * WORDS_PER_PART) break;
    end
    repeat (10) @(posedge clk);

    for (int k = 0; k < 4; k++) begin
      if (expected_word[k] != WORDS_PER_PART) begin
        $display("ERROR partition %0d: %0d of %0d words out", k, expected_word[k], WORDS_PER_PART);
        errors++;
      end
    end
    if (wt_valid) begin
      $display("ERROR extra word after the last one");
      errors++;
    end
    $display("lag %0d seed %0d: %0d words, highest queue use %0d of %0d beats, %0d errors",
             lag, seed, sent_words, max_used, 4 * QUEUE_WORDS, errors);
    if (errors != 0) $fatal(1, "weight_merge FAIL");
    $display("weight_merge PASS");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "weight_merge FAIL: watchdog");
  end

endmodule
