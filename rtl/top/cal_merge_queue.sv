module cal_merge_queue #(
  parameter int WORDS = 3,
  parameter int READY_FREE = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  // beats from the partition
  input  logic         beat_valid,
  input  logic [31:0]  beat_data,
  input  logic [6:0]   beat_tag,
  input  logic         beat_last,
  output logic         beat_ready,

  // assembled words
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [6:0]   word_tag,
  input  logic         word_pop,

  output logic         overflow
);

  localparam int SLOT_BITS = $clog2(WORDS);
  localparam int COUNT_BITS = $clog2(WORDS + 1);
  localparam int BEATS = 4 * WORDS;

  logic                  in_valid;
  logic [31:0]           in_data;
  logic [6:0]            in_tag;
  logic                  in_last;

  logic [127:0]          slot_data [WORDS];
  logic [6:0]            slot_tag [WORDS];
  logic [SLOT_BITS-1:0]  write_slot;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [1:0]            beat_index;
  logic [COUNT_BITS-1:0] words;
  logic                  full;
  logic                  write;
  logic                  word_done;
  logic [COUNT_BITS+1:0] used;

  // incoming beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      in_data <= beat_data;
      in_tag <= beat_tag;
      in_last <= beat_last;
    end
  end

  assign full = words == COUNT_BITS'(WORDS);
  assign write = in_valid & ~full;
  assign word_done = write & in_last;

  // storage, first beat in the top 32 bits
  always_ff @(posedge clk) begin
    if (write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (beat_index == 2'(3 - lane)) begin
          slot_data[write_slot][32 * lane +: 32] <= in_data;
        end
      end
      slot_tag[write_slot] <= in_tag;
    end
  end

  // pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      beat_index <= '0;
      words <= '0;
    end else begin
      if (write) begin
        beat_index <= in_last ? 2'd0 : beat_index + 2'd1;
      end
      if (word_done) begin
        write_slot <= write_slot == SLOT_BITS'(WORDS - 1) ? '0 : write_slot + 1'b1;
      end
      if (word_pop) begin
        read_slot <= read_slot == SLOT_BITS'(WORDS - 1) ? '0 : read_slot + 1'b1;
      end
      words <= words + COUNT_BITS'(word_done) - COUNT_BITS'(word_pop);
    end
  end

  assign word_valid = words != '0;
  assign word_data = slot_data[read_slot];
  assign word_tag = slot_tag[read_slot];

  // the beat that this cycle's count admits is written four cycles later, behind
  // up to four beats already admitted, so ready needs five free entries
  assign used = {words, 2'b00} + {{COUNT_BITS{1'b0}}, beat_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= used <= ($bits(used))'(BEATS - READY_FREE);
    end
  end

  // sticky overflow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (in_valid & full) begin
      overflow <= 1'b1;
    end
  end

  // no overflow, four beats a word
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && full));
      assert (!(in_valid && (in_last != (beat_index == 2'd3))));
    end
  end

endmodule
