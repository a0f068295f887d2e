module cal_weight_queue (
  input  logic         clk,
  input  logic         rst_n,

  // weight words from the solver
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [6:0]   word_tag,
  output logic         word_ready,

  // beats to the port registers
  input  logic         ready,
  output logic         beat_valid,
  output logic [31:0]  beat_data,
  output logic [6:0]   beat_tag,
  output logic         beat_last,

  output logic         empty
);

  logic         full;
  logic [1:0]   beat;
  logic [127:0] data;
  logic         take;

  // a beat leaves in every cycle with the registered ready high, and nothing comes back
  assign beat_valid = ready && full;
  assign beat_last = beat == 2'd3;
  assign word_ready = !full || (beat_valid && beat_last);
  assign take = word_valid && word_ready;
  assign empty = !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      beat <= '0;
    end else if (take) begin
      full <= 1'b1;
      beat <= '0;
    end else if (beat_valid) begin
      beat <= beat + 2'd1;
      if (beat_last) begin
        full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      data <= word_data;
      beat_tag <= word_tag;
    end
  end

  // W[0][0] first
  always_comb begin
    case (beat)
      2'd0: beat_data = data[127:96];
      2'd1: beat_data = data[95:64];
      2'd2: beat_data = data[63:32];
      default: beat_data = data[31:0];
    endcase
  end

endmodule
