`timescale 1ns/1ps

module tap_master (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_oe
);

  import tb_pkg::*;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam int SETTLE_EDGES = 3;

  bit checking;
  tap_state_t state;
  int since_reset;

  initial begin
    checking = 0;
    state = TEST_LOGIC_RESET;
    since_reset = 0;
    tms = 1;
    tdi = 0;
  end

  function automatic tap_state_t next_state(tap_state_t current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(negedge trst_n) begin
    state = TEST_LOGIC_RESET;
    since_reset = 0;
  end

  // one tck cycle: drive on the falling edge, sample tdo on the rising edge
  task automatic step(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (checking && trst_n && since_reset > SETTLE_EDGES) begin
      if ((state == SHIFT_DR || state == SHIFT_IR) && tdo_oe !== 1'b1)
        fail($sformatf("tdo_oe low in state %s", state.name()));
      if (state != SHIFT_DR && state != SHIFT_IR && tdo_oe !== 1'b0)
        fail($sformatf("tdo_oe high in state %s", state.name()));
    end
    if (!trst_n)
      state = TEST_LOGIC_RESET;
    else
      state = next_state(state, mode);
    if (since_reset < 1000)
      since_reset++;
  endtask

  task automatic idle(int cycles);
    bit unused;
    for (int i = 0; i < cycles; i++)
      step(0, 0, unused);
  endtask

  task automatic reset_logic();
    bit unused;
    for (int i = 0; i < 6; i++)
      step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(logic [3:0] instruction, output logic [3:0] captured);
    bit unused;
    bit out;
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  task automatic shift_dr(int length, logic [127:0] data_in, output logic [127:0] data_out);
    bit unused;
    bit out;
    data_out = '0;
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // a scan that stays in Pause for pause_cycles after pause_after bits and returns to Shift through Exit2;
  // with end_in_pause it also ends through Pause and Exit2 to Update
  task automatic shift_paused(bit ir, int length, logic [127:0] data_in, int pause_after, int pause_cycles,
                              bit end_in_pause, output logic [127:0] data_out);
    bit unused;
    bit out;
    data_out = '0;
    step(1, 0, unused);
    if (ir)
      step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after - 1, data_in[i], out);
      data_out[i] = out;
      if (i == pause_after - 1 && i != length - 1) begin
        repeat (pause_cycles)
          step(0, 0, unused);
        step(1, 0, unused);
        step(0, 0, unused);
      end
    end
    if (end_in_pause) begin
      step(0, 0, unused);
      step(1, 0, unused);
    end
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // Capture straight to Exit1 and Update, shifting nothing
  task automatic capture_only(bit ir);
    bit unused;
    step(1, 0, unused);
    if (ir)
      step(1, 0, unused);
    step(0, 0, unused);
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  task automatic instruction(logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %04b, expected 0001", captured));
  endtask

  task automatic read_idcode(string where);
    logic [127:0] data;
    shift_dr(32, '0, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %08h, expected %08h", where, data[31:0], IDCODE_VALUE));
  endtask

  // REG_READ of a ring node register; the read takes at most four clk_ring cycles
  task automatic reg_read(logic [15:0] address, output logic [31:0] data, output bit valid);
    logic [127:0] out;
    instruction(IR_REG_READ);
    shift_dr(49, {79'h0, 1'b0, 32'h0, address}, out);
    idle(6);
    shift_dr(49, {79'h0, 1'b0, 32'h0, address}, out);
    data = out[47:16];
    valid = out[48];
  endtask

  task automatic mbist_control(logic [7:0] value);
    logic [127:0] out;
    instruction(IR_MBIST_CTRL);
    shift_dr(8, {120'h0, value}, out);
  endtask

  task automatic mbist_status(output logic [69:0] status);
    logic [127:0] out;
    instruction(IR_MBIST_STATUS);
    shift_dr(70, '0, out);
    status = out[69:0];
  endtask

endmodule
