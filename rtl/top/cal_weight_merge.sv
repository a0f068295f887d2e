module cal_weight_merge #(
  parameter int QUEUE_WORDS = 3,
  parameter int READY_FREE = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  // partition beats
  input  logic [3:0]         part_valid,
  input  logic [3:0][31:0]   part_data,
  input  logic [3:0][6:0]    part_tag,
  input  logic [3:0]         part_last,
  output logic [3:0]         part_ready,

  // block weight port
  output logic               wt_valid,
  output logic [127:0]       wt_data,
  output logic [8:0]         wt_tag,
  input  logic               wt_ready,

  // status
  output logic               word_sent,
  output logic [3:0]         overflow
);

  logic [3:0]         word_valid;
  logic [127:0]       word_data [4];
  logic [6:0]         word_tag [4];
  logic [3:0]         grant;
  logic [1:0]         grant_index;
  logic [1:0]         last_grant;
  logic               merge_valid;
  logic [127:0]       merge_data;
  logic [8:0]         merge_tag;
  logic               merge_ready;
  logic               load;

  // queues
  for (genvar k = 0; k < 4; k++) begin : g_queue
    cal_merge_queue #(
      .WORDS      (QUEUE_WORDS),
      .READY_FREE (READY_FREE)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .beat_valid (part_valid[k]),
      .beat_data  (part_data[k]),
      .beat_tag   (part_tag[k]),
      .beat_last  (part_last[k]),
      .beat_ready (part_ready[k]),
      .word_valid (word_valid[k]),
      .word_data  (word_data[k]),
      .word_tag   (word_tag[k]),
      .word_pop   (grant[k]),
      .overflow   (overflow[k])
    );
  end

  // round robin from the partition after the last one served
  assign load = ~merge_valid | merge_ready;

  always_comb begin
    grant = '0;
    grant_index = last_grant;
    for (int offset = 4; offset >= 1; offset--) begin
      if (word_valid[2'(last_grant + offset)]) begin
        grant_index = 2'(last_grant + offset);
      end
    end
    if (load & |word_valid) begin
      grant[grant_index] = 1'b1;
    end
  end

  // merge register at the centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      last_grant <= 2'd3;
    end else if (load) begin
      merge_valid <= |word_valid;
      if (|word_valid) begin
        last_grant <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load & |word_valid) begin
      merge_data <= word_data[grant_index];
      merge_tag <= {grant_index, word_tag[grant_index]};
    end
  end

  // output stage beside the west pins
  cal_weight_output u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merge_valid),
    .in_data   (merge_data),
    .in_tag    (merge_tag),
    .in_ready  (merge_ready),
    .wt_valid  (wt_valid),
    .wt_data   (wt_data),
    .wt_tag    (wt_tag),
    .wt_ready  (wt_ready),
    .word_sent (word_sent)
  );

endmodule
