module cal_regs
  import cal_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // registered request and answer to the port registers
  input  logic             req,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [31:0]      wdata,
  output logic             ack,
  output logic [31:0]      rdata,

  // control
  output logic             run,
  output logic             start_request,
  output logic             restart_request,
  input  logic             clear_run,

  // configuration
  output logic [7:0]       rounds,
  output logic [4:0]       max_iter,
  output logic [15:0]      tolerance,
  output logic [31:0]      floor_g,
  output logic [31:0]      floor_j,
  output logic [15:0]      b_xx,
  output logic [15:0]      b_yy,
  output logic [31:0]      b_xy,

  // status
  input  logic [2:0]       state,
  input  logic             busy,
  input  logic             bist_active,
  input  logic [15:0]      fail_mask,
  input  logic [15:0]      sat_mask,
  input  logic             sat_load,
  input  logic [15:0]      iterations,
  input  logic [7:0]       inv_cycles,
  input  logic [7:0]       step_cycles,
  input  logic [15:0]      integrations,

  // debug reads through free macro cycles
  input  logic [3:0]       acc_busy,
  input  logic             jones_busy,
  output logic [3:0]       debug_acc_read,
  output logic             debug_jones_read,
  output logic [8:0]       debug_addr,
  input  logic [3:0][31:0] acc_rdata,
  input  logic [63:0]      jones_rdata
);

  logic        write;
  logic        read;
  logic [7:0]  rounds_field;
  logic [4:0]  max_iter_field;
  logic [15:0] sat_mask_last;
  logic [8:0]  select_addr;
  logic [2:0]  select_macro;
  logic [31:0] read_value;

  assign write = req && we;
  assign read = req && !we;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      rounds_field <= 8'd1;
      max_iter_field <= 5'd8;
      tolerance <= 16'd16;
      floor_g <= 32'h0001_0000;
      floor_j <= 32'h0000_0100;
      b_xx <= 16'd16384;
      b_yy <= 16'd16384;
      b_xy <= '0;
      select_addr <= '0;
      select_macro <= '0;
    end else begin
      if (write && (addr == REG_CTRL)) begin
        run <= wdata[0];
      end else if (clear_run) begin
        run <= 1'b0;
      end
      if (write) begin
        case (addr)
          REG_ROUNDS: rounds_field <= wdata[7:0];
          REG_MAX_ITER: max_iter_field <= wdata[4:0];
          REG_TOLERANCE: tolerance <= wdata[15:0];
          REG_FLOOR_G: floor_g <= wdata;
          REG_FLOOR_J: floor_j <= wdata;
          REG_B_XX: b_xx <= wdata[15:0];
          REG_B_YY: b_yy <= wdata[15:0];
          REG_B_XY: b_xy <= wdata;
          REG_MEM_SELECT: begin
            select_addr <= wdata[8:0];
            select_macro <= wdata[11:9];
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign start_request = write && (addr == REG_CTRL) && wdata[1];
  assign restart_request = write && (addr == REG_CTRL) && wdata[2];
  assign rounds = (rounds_field == 8'd0) ? 8'd1 : rounds_field;
  assign max_iter = (max_iter_field == 5'd0) ? 5'd1 : max_iter_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_mask_last <= '0;
    end else if (sat_load) begin
      sat_mask_last <= sat_mask;
    end
  end

  // debug memory read: wait for a cycle that no functional access uses, then two cycles for the data
  logic       mem_read;
  logic       mem_valid;
  logic       pending;
  logic       high;
  logic       port_free;
  logic       issue;
  logic [1:0] flight;
  logic       mem_answer;
  logic [31:0] mem_value;

  assign mem_read = read && ((addr == REG_MEM_DATA_LO) || (addr == REG_MEM_DATA_HI));
  assign mem_valid = !bist_active && ((select_macro == 3'd4) || ((select_macro < 3'd4) && (addr == REG_MEM_DATA_LO)));
  assign port_free = (select_macro == 3'd4) ? !jones_busy : !acc_busy[select_macro[1:0]];
  assign issue = pending && !bist_active && port_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      high <= 1'b0;
      flight <= '0;
    end else begin
      if (mem_read && mem_valid) begin
        pending <= 1'b1;
        high <= addr == REG_MEM_DATA_HI;
      end else if (issue || bist_active) begin
        pending <= 1'b0;
      end
      flight <= {flight[0], issue};
    end
  end

  assign debug_acc_read = (issue && (select_macro != 3'd4)) ? 4'(1 << select_macro[1:0]) : 4'd0;
  assign debug_jones_read = issue && (select_macro == 3'd4);
  assign debug_addr = select_addr;

  always_comb begin
    if (select_macro == 3'd4) begin
      mem_value = high ? jones_rdata[63:32] : jones_rdata[31:0];
    end else begin
      mem_value = acc_rdata[select_macro[1:0]];
    end
  end

  assign mem_answer = flight[1] || (pending && bist_active);

  // read data
  always_comb begin
    case (addr)
      REG_CTRL: read_value = {31'b0, run};
      REG_ROUNDS: read_value = {24'b0, rounds_field};
      REG_MAX_ITER: read_value = {27'b0, max_iter_field};
      REG_TOLERANCE: read_value = {16'b0, tolerance};
      REG_FLOOR_G: read_value = floor_g;
      REG_FLOOR_J: read_value = floor_j;
      REG_B_XX: read_value = {16'b0, b_xx};
      REG_B_YY: read_value = {16'b0, b_yy};
      REG_B_XY: read_value = b_xy;
      REG_STATUS: read_value = {27'b0, bist_active, busy, state};
      REG_FAIL_MASK: read_value = {16'b0, fail_mask};
      REG_SAT_MASK: read_value = {16'b0, sat_mask_last};
      REG_ITERATIONS: read_value = {16'b0, iterations};
      REG_INV_CYCLES: read_value = {24'b0, inv_cycles};
      REG_STEP_CYCLES: read_value = {24'b0, step_cycles};
      REG_INFO: read_value = {8'b0, 8'd1, 8'(VECTOR_STEP), 4'b0, 4'(CORR_LANES)};
      REG_INTEGRATIONS: read_value = {16'b0, integrations};
      REG_MEM_SELECT: read_value = {20'b0, select_macro, select_addr};
      default: read_value = '0;
    endcase
  end

  // answer: at once, except a memory read that waits for its data
  always_comb begin
    ack = 1'b0;
    rdata = '0;
    if (mem_answer) begin
      ack = 1'b1;
      rdata = flight[1] ? mem_value : 32'b0;
    end else if (req && !(mem_read && mem_valid)) begin
      ack = 1'b1;
      rdata = we ? 32'b0 : read_value;
    end
  end

endmodule
