module cal_weight_output (
  input  logic         clk,
  input  logic         rst_n,

  // words from the merge
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [8:0]   in_tag,
  output logic         in_ready,

  // block weight port
  output logic         wt_valid,
  output logic [127:0] wt_data,
  output logic [8:0]   wt_tag,
  input  logic         wt_ready,

  output logic         word_sent
);

  logic         out_valid;
  logic [127:0] out_data;
  logic [8:0]   out_tag;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [8:0]   skid_tag;
  logic         out_free;
  logic         take;

  // the merge sees only the skid flag, so wt_ready reaches no further than this stage
  assign in_ready = ~skid_valid;
  assign take = in_valid & ~skid_valid;
  assign out_free = ~out_valid | wt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      word_sent <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
      word_sent <= out_valid & wt_ready;
    end
  end

  // data, not reset
  always_ff @(posedge clk) begin
    if (out_free & skid_valid) begin
      out_data <= skid_data;
      out_tag <= skid_tag;
    end else if (out_free & take) begin
      out_data <= in_data;
      out_tag <= in_tag;
    end
    if (~out_free & take) begin
      skid_data <= in_data;
      skid_tag <= in_tag;
    end
  end

  assign wt_valid = out_valid;
  assign wt_data = out_data;
  assign wt_tag = out_tag;

endmodule
