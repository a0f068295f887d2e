module cal_update
  import cal_solver_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  solver_op_t    op_stage4,
  input  logic [15:0]   result,
  input  logic [127:0]  entries,
  input  logic          average,
  input  logic          clear_change,

  output logic          entry_write,
  output logic [2:0]    entry_index,
  output logic [15:0]   entry_data,
  output logic [16:0]   change
);

  logic [15:0]        old;
  logic signed [16:0] total;
  logic signed [16:0] difference;
  logic [16:0]        step;
  logic [16:0]        step_q;
  logic               step_valid;
  always_comb begin
    entry_index = op_stage4.index[2:0];
    old = entries[127 - 16*entry_index -: 16];
    total = $signed({old[15], old}) + $signed({result[15], result});
    entry_data = (average && op_stage4.kind == OP_FINAL) ? total[16:1] : result;
    difference = $signed({entry_data[15], entry_data}) - $signed({old[15], old});
    step = difference[16] ? 17'(-difference) : difference;
    entry_write = (op_stage4.kind == OP_FINAL || op_stage4.kind == OP_WFINAL);
  end

  // largest change, one cycle behind the entry write to keep the compare chain short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      step_valid <= 1'b0;
      change <= '0;
    end else begin
      step_q <= step;
      step_valid <= (op_stage4.kind == OP_FINAL);
      if (clear_change) begin
        change <= '0;
      end else if (step_valid && step_q > change) begin
        change <= step_q;
      end
    end
  end

endmodule
