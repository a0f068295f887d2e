module cal_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // control register
  input  logic        run,
  input  logic        start_request,
  input  logic        restart_request,
  output logic        clear_run,

  // sampler and correlator
  output logic        front_enable,
  output logic        integration_start,
  input  logic        sample_valid,
  input  logic        correlator_finished,
  output logic        integration_end,

  // solver
  output logic        solver_enable,
  output logic        solver_start,
  input  logic        solver_done,
  output logic        solver_clear,

  // weight beats
  input  logic        weights_drained,

  // self-test
  input  logic        bist_request,
  output logic        bist_run,
  input  logic        bist_idle,

  // status
  output logic [2:0]  state,
  output logic        busy,
  output logic        bist_active,
  output logic [15:0] integrations
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT_SOF = 3'd1;
  localparam logic [2:0] INTEGRATE = 3'd2;
  localparam logic [2:0] SOLVE = 3'd3;
  localparam logic [2:0] SEND = 3'd4;
  localparam logic [2:0] BIST = 3'd5;

  logic [2:0] state_next;
  logic       start_pending;
  logic [1:0] solver_tail;
  logic       solve_phase;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (bist_request) begin
          state_next = BIST;
        end else if (start_pending || run) begin
          state_next = WAIT_SOF;
        end
      end
      WAIT_SOF: begin
        if (sample_valid) begin
          state_next = INTEGRATE;
        end
      end
      INTEGRATE: begin
        if (correlator_finished) begin
          state_next = SOLVE;
        end
      end
      SOLVE: begin
        if (solver_done && !solver_start) begin
          state_next = SEND;
        end
      end
      SEND: begin
        if (weights_drained) begin
          state_next = IDLE;
        end
      end
      BIST: begin
        if (!bist_request && bist_idle) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      start_pending <= 1'b0;
      clear_run <= 1'b0;
      front_enable <= 1'b0;
      integration_start <= 1'b0;
      integration_end <= 1'b0;
      solver_start <= 1'b0;
      solver_clear <= 1'b0;
      integrations <= '0;
    end else begin
      state <= state_next;
      clear_run <= (state == IDLE) && (state_next == BIST);
      front_enable <= (state_next == WAIT_SOF) || (state_next == INTEGRATE);
      integration_start <= (state == IDLE) && (state_next == WAIT_SOF);
      integration_end <= (state == INTEGRATE) && (state_next == SOLVE);
      solver_start <= (state == INTEGRATE) && (state_next == SOLVE);
      solver_clear <= restart_request || ((state == BIST) && (state_next == IDLE));
      if (start_request) begin
        start_pending <= 1'b1;
      end else if ((state == IDLE) && (state_next != IDLE)) begin
        start_pending <= 1'b0;
      end
      if ((state == SEND) && (state_next == IDLE)) begin
        integrations <= integrations + 16'd1;
      end
    end
  end

  // solver clock: on through solve and send, for every clear, and for three cycles after
  assign solve_phase = (state == SOLVE) || (state == SEND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_tail <= '0;
    end else if (solve_phase || solver_clear) begin
      solver_tail <= 2'd3;
    end else if (solver_tail != 2'd0) begin
      solver_tail <= solver_tail - 2'd1;
    end
  end

  assign solver_enable = solve_phase || solver_clear || (solver_tail != 2'd0);
  assign bist_run = (state == BIST) && bist_request;
  assign busy = state != IDLE;
  assign bist_active = state == BIST;

endmodule
