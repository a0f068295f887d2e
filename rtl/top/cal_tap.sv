module cal_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_oe,

  // memory self-test control, to the core domain
  output logic        mbist_start_toggle,
  output logic [4:0]  mbist_select,
  input  logic        mbist_status_toggle,
  input  logic [69:0] mbist_status,
  output logic        mbist_status_ack,

  // register read, to the ring domain
  output logic        reg_read_request,
  output logic [15:0] reg_read_address,
  input  logic        reg_read_ack,
  input  logic [31:0] reg_read_data
);

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_REG_READ = 4'b1010;
  localparam logic [31:0] IDCODE = 32'h1CA1_0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [69:0] dr;
  logic [69:0] dr_shifted;
  logic [7:1]  control;
  logic [69:0] status_copy;
  logic        status_sync;
  logic        read_ack_sync;
  logic        read_requested;
  logic        read_valid;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register; updates act on the rising edge that leaves Update-IR
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'b0001;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: ir <= ir_shift;
        default: ;
      endcase
    end
  end

  // status word from the core domain, copied once per toggle
  cal_sync2 u_status (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_status_toggle),
    .q     (status_sync)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_status_ack <= 1'b0;
      status_copy <= {{4{3'd7, 9'd0}}, 22'd0};
    end else if (status_sync != mbist_status_ack) begin
      mbist_status_ack <= status_sync;
      status_copy <= mbist_status;
    end
  end

  // register read from the ring domain
  cal_sync2 u_read_ack (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (reg_read_ack),
    .q     (read_ack_sync)
  );

  assign read_valid = read_requested && read_ack_sync == reg_read_request;

  // data registers: one shift register, as long as the longest
  always_comb begin
    dr_shifted = dr >> 1;
    case (ir)
      IR_IDCODE:       dr_shifted[31] = tdi;
      IR_MBIST_CTRL:   dr_shifted[7] = tdi;
      IR_MBIST_STATUS: dr_shifted[69] = tdi;
      IR_REG_READ:     dr_shifted[48] = tdi;
      default:         dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr <= {38'd0, IDCODE};
        IR_MBIST_CTRL:   dr <= {62'd0, control, 1'b0};
        IR_MBIST_STATUS: dr <= status_copy;
        IR_REG_READ:     dr <= {21'd0, read_valid, read_valid ? reg_read_data : 32'h0, reg_read_address};
        default:         dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // update actions
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      control <= 7'd0;
      mbist_start_toggle <= 1'b0;
      reg_read_request <= 1'b0;
      reg_read_address <= 16'h0;
      read_requested <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_MBIST_CTRL) begin
        control <= dr[7:1];
        if (dr[0]) begin
          mbist_start_toggle <= !mbist_start_toggle;
        end
      end
      if (ir == IR_REG_READ) begin
        reg_read_address <= dr[15:0];
        reg_read_request <= !reg_read_request;
        read_requested <= 1'b1;
      end
    end
  end

  assign mbist_select = control[5:1];

  // tdo from the falling edge, placed beside the pin
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
      tdo_oe <= 1'b0;
    end else begin
      tdo_oe <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr[0];
      end
    end
  end

endmodule
