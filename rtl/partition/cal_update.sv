module cal_update
  import cal_solver_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  solver_op_t    op_stage4,
  input  logic [15:0]   result_a,
  input  logic [15:0]   result_b,
  input  logic [127:0]  entries,
  input  logic          average,
  input  logic          clear_change,

  output logic [1:0]    entry_write,
  output logic [2:0]    entry_index,
  output logic [31:0]   entry_data,
  output logic [16:0]   change
);

  function automatic logic [15:0] old_entry(input logic [127:0] bank, input logic [2:0] index);
    old_entry = bank[127 - 16*index -: 16];
  endfunction

  function automatic logic [15:0] updated(input logic [15:0] old, input logic [15:0] candidate,
                                          input logic mean);
    logic signed [16:0] total;
    total = $signed({old[15], old}) + $signed({candidate[15], candidate});
    updated = mean ? total[16:1] : candidate;
  endfunction

  function automatic logic [16:0] distance(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] difference;
    difference = $signed({a[15], a}) - $signed({b[15], b});
    distance = difference[16] ? 17'(-difference) : difference;
  endfunction

  logic [2:0]  index_a;
  logic [2:0]  index_b;
  logic [15:0] old_a;
  logic [15:0] old_b;
  logic [15:0] new_a;
  logic [15:0] new_b;
  logic [16:0] step_a;
  logic [16:0] step_b;
  logic [16:0] largest;
  logic [16:0] step_q;
  logic        step_valid;
  always_comb begin
    index_a = {op_stage4.index[1:0], 1'b0};
    index_b = {op_stage4.index[1:0], 1'b1};
    old_a = old_entry(entries, index_a);
    old_b = old_entry(entries, index_b);
    new_a = updated(old_a, result_a, average);
    new_b = updated(old_b, result_b, average);
    step_a = distance(new_a, old_a);
    step_b = distance(new_b, old_b);
    largest = (step_a > step_b) ? step_a : step_b;

    entry_write = 2'b00;
    entry_index = index_a;
    entry_data = {new_b, new_a};
    if (op_stage4.kind == OP_FINAL) begin
      entry_write = 2'b11;
    end else if (op_stage4.kind == OP_WFINAL) begin
      entry_write = 2'b01;
      entry_index = op_stage4.index[2:0];
      entry_data = {16'd0, result_a};
    end
  end

  // largest change, one cycle behind the entry write to keep the compare chain short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      step_valid <= 1'b0;
      change <= '0;
    end else begin
      step_q <= largest;
      step_valid <= (op_stage4.kind == OP_FINAL);
      if (clear_change) begin
        change <= '0;
      end else if (step_valid && step_q > change) begin
        change <= step_q;
      end
    end
  end

endmodule
