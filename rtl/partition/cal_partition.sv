module cal_partition (
  input  logic         clk,
  input  logic         rst_n,

  // filterbank lane
  input  logic [127:0] vec_data,
  input  logic         vec_valid,
  input  logic         vec_sof,

  // weight beats
  output logic         wt_valid,
  output logic [31:0]  wt_data,
  output logic [6:0]   wt_tag,
  output logic         wt_last,
  input  logic         wt_ready,

  // register bus
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // memory self-test
  input  logic         bist_start,
  output logic         bist_done,
  output logic [4:0]   bist_fail,
  output logic [8:0]   bist_fail_addr,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import cal_pkg::*;

  // port registers
  logic [127:0] vec_data_q;
  logic         vec_valid_q;
  logic         vec_sof_q;
  logic         wt_ready_q;
  logic         csr_req_q;
  logic         csr_we_q;
  logic [7:0]   csr_addr_q;
  logic [31:0]  csr_wdata_q;
  logic         bist_start_q;

  logic         beat_valid;
  logic [31:0]  beat_data;
  logic [6:0]   beat_tag;
  logic         beat_last;
  logic         regs_ack;
  logic [31:0]  regs_rdata;
  logic         bist_engine_done;
  logic [4:0]   bist_engine_fail;
  logic [8:0]   bist_engine_fail_addr;

  always_ff @(posedge clk) begin
    vec_data_q <= vec_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid_q <= 1'b0;
      vec_sof_q <= 1'b0;
      wt_ready_q <= 1'b0;
      csr_req_q <= 1'b0;
      csr_we_q <= 1'b0;
      csr_addr_q <= '0;
      csr_wdata_q <= '0;
      bist_start_q <= 1'b0;
      wt_valid <= 1'b0;
      wt_data <= '0;
      wt_tag <= '0;
      wt_last <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_fail_addr <= '0;
    end else begin
      vec_valid_q <= vec_valid;
      vec_sof_q <= vec_sof;
      wt_ready_q <= wt_ready;
      csr_req_q <= csr_req;
      csr_we_q <= csr_we;
      csr_addr_q <= csr_addr;
      csr_wdata_q <= csr_wdata;
      bist_start_q <= bist_start;
      wt_valid <= beat_valid;
      wt_last <= beat_valid && beat_last;
      if (beat_valid) begin
        wt_data <= beat_data;
        wt_tag <= beat_tag;
      end
      csr_ack <= regs_ack;
      csr_rdata <= regs_rdata;
      bist_done <= bist_engine_done;
      bist_fail <= bist_engine_fail;
      bist_fail_addr <= bist_engine_fail_addr;
    end
  end

  // chains are stitched by the flow
  assign scan_out = '0;

  // control and configuration
  logic         run;
  logic         start_request;
  logic         restart_request;
  logic         clear_run;
  logic [7:0]   rounds;
  logic [4:0]   max_iter;
  logic [15:0]  tolerance;
  logic [31:0]  floor_g;
  logic [31:0]  floor_j;
  logic [15:0]  b_xx;
  logic [15:0]  b_yy;
  logic [31:0]  b_xy;
  logic [2:0]   state;
  logic         busy;
  logic         bist_active;
  logic [15:0]  integrations;
  logic         front_enable;
  logic         integration_start;
  logic         integration_end;
  logic         solver_enable;
  logic         solver_start;
  logic         solver_clear;
  logic         weights_drained;
  logic         bist_run;
  logic         bist_idle;

  // sampler and correlator
  logic         sample_valid;
  logic [127:0] sample_data;
  logic [3:0]   sample_subband;
  logic         sample_last;
  logic [7:0]   step_cycles;
  logic         correlator_finished;
  logic [15:0]  sat_mask;
  logic [3:0]           corr_read_enable;
  logic [3:0][8:0]      corr_read_addr;
  logic [3:0]           corr_write_enable;
  logic [3:0][8:0]      corr_write_addr;
  logic [3:0][31:0]     corr_write_data;

  // solver
  logic          solver_busy;
  logic          solver_done;
  logic          solver_acc_rd_en;
  logic [8:0]    solver_acc_rd_addr;
  logic          solver_jones_en;
  logic          solver_jones_we;
  logic [7:0]    solver_jones_addr;
  logic [63:0]   solver_jones_wdata;
  logic          solver_word_valid;
  logic [127:0]  solver_word_data;
  logic [6:0]    solver_word_tag;
  logic          solver_word_ready;
  logic [15:0]   fail_mask;
  logic [15:0]   iterations;
  logic [7:0]    inv_cycles;
  logic          solver_acc_read;
  logic          solver_jones_access;
  logic          solver_word_offer;
  logic          weight_queue_empty;

  // memories
  logic [3:0]       acc_busy;
  logic             jones_busy;
  logic [3:0][31:0] acc_rdata;
  logic [63:0]      jones_rdata;
  logic [3:0]       debug_acc_read;
  logic             debug_jones_read;
  logic [8:0]       debug_addr;

  // self-test
  logic             bist_en;
  logic [4:0]       bist_write_enable;
  logic [4:0]       bist_read_enable;
  logic [8:0]       bist_addr;
  logic [63:0]      bist_wdata;

  // clock gates
  // The gates are held open through reset and its first cycle after release, because flops behind a
  // closed gate would see neither the reset edge nor a clock edge in simulation when rst_n starts low.
  // A flop on the free clock opens them, since rst_n itself reaches the gates too late for their check.
  logic reset_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  logic front_clk;
  logic solver_clk;
  logic bist_clk;
  logic bist_clock_enable;

  cal_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable || reset_open),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  cal_clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (solver_enable || reset_open),
    .test_enable (test_mode),
    .gated_clk   (solver_clk)
  );

  assign bist_clock_enable = bist_run || !bist_idle || reset_open;

  cal_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  cal_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .req              (csr_req_q),
    .we               (csr_we_q),
    .addr             (csr_addr_q),
    .wdata            (csr_wdata_q),
    .ack              (regs_ack),
    .rdata            (regs_rdata),
    .run              (run),
    .start_request    (start_request),
    .restart_request  (restart_request),
    .clear_run        (clear_run),
    .rounds           (rounds),
    .max_iter         (max_iter),
    .tolerance        (tolerance),
    .floor_g          (floor_g),
    .floor_j          (floor_j),
    .b_xx             (b_xx),
    .b_yy             (b_yy),
    .b_xy             (b_xy),
    .state            (state),
    .busy             (busy),
    .bist_active      (bist_active),
    .fail_mask        (fail_mask),
    .sat_mask         (sat_mask),
    .sat_load         (integration_end),
    .iterations       (iterations),
    .inv_cycles       (inv_cycles),
    .step_cycles      (step_cycles),
    .integrations     (integrations),
    .acc_busy         (acc_busy),
    .jones_busy       (jones_busy),
    .debug_acc_read   (debug_acc_read),
    .debug_jones_read (debug_jones_read),
    .debug_addr       (debug_addr),
    .acc_rdata        (acc_rdata),
    .jones_rdata      (jones_rdata)
  );

  cal_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .start_request       (start_request),
    .restart_request     (restart_request),
    .clear_run           (clear_run),
    .front_enable        (front_enable),
    .integration_start   (integration_start),
    .sample_valid        (sample_valid),
    .correlator_finished (correlator_finished),
    .integration_end     (integration_end),
    .solver_enable       (solver_enable),
    .solver_start        (solver_start),
    .solver_done         (solver_done),
    .solver_clear        (solver_clear),
    .weights_drained     (weights_drained),
    .bist_request        (bist_start_q),
    .bist_run            (bist_run),
    .bist_idle           (bist_idle),
    .state               (state),
    .busy                (busy),
    .bist_active         (bist_active),
    .integrations        (integrations)
  );

  cal_sampler u_sampler (
    .clk            (front_clk),
    .rst_n          (rst_n),
    .start          (integration_start),
    .rounds         (rounds),
    .vec_data       (vec_data_q),
    .vec_valid      (vec_valid_q),
    .vec_sof        (vec_sof_q),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_subband (sample_subband),
    .sample_last    (sample_last),
    .step_cycles    (step_cycles)
  );

  cal_correlator u_correlator (
    .clk            (front_clk),
    .rst_n          (rst_n),
    .start          (integration_start),
    .finished       (correlator_finished),
    .sat_mask       (sat_mask),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_subband (sample_subband),
    .sample_last    (sample_last),
    .read_enable    (corr_read_enable),
    .read_addr      (corr_read_addr),
    .read_data      (acc_rdata),
    .write_enable   (corr_write_enable),
    .write_addr     (corr_write_addr),
    .write_data     (corr_write_data)
  );

  cal_solver u_solver (
    .clk           (solver_clk),
    .rst_n         (rst_n),
    .start         (solver_start),
    .busy          (solver_busy),
    .done          (solver_done),
    .clear_valid   (solver_clear),
    .max_iter      (max_iter),
    .tolerance     (tolerance),
    .floor_g       (floor_g),
    .floor_j       (floor_j),
    .b_xx          (b_xx),
    .b_yy          (b_yy),
    .b_xy          (b_xy),
    .acc_rd_en     (solver_acc_rd_en),
    .acc_rd_addr   (solver_acc_rd_addr),
    .acc_rd_data   (acc_rdata),
    .jones_en      (solver_jones_en),
    .jones_we      (solver_jones_we),
    .jones_addr    (solver_jones_addr),
    .jones_wdata   (solver_jones_wdata),
    .jones_rdata   (jones_rdata),
    .wt_word_valid (solver_word_valid),
    .wt_word_data  (solver_word_data),
    .wt_word_tag   (solver_word_tag),
    .wt_word_ready (solver_word_ready),
    .fail_mask     (fail_mask),
    .iterations    (iterations),
    .inv_cycles    (inv_cycles)
  );

  // solver requests count only while its clock runs, because a stopped solver holds its outputs

  assign solver_acc_read = solver_enable && solver_acc_rd_en;
  assign solver_jones_access = solver_enable && solver_jones_en;
  assign solver_word_offer = solver_enable && solver_word_valid;

  cal_weight_queue u_weight_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (solver_word_offer),
    .word_data  (solver_word_data),
    .word_tag   (solver_word_tag),
    .word_ready (solver_word_ready),
    .ready      (wt_ready_q),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_tag   (beat_tag),
    .beat_last  (beat_last),
    .empty      (weight_queue_empty)
  );

  assign weights_drained = weight_queue_empty && !wt_valid && !solver_word_offer;

  cal_bist_engine u_bist_engine (
    .clk          (bist_clk),
    .rst_n        (rst_n),
    .run          (bist_run),
    .macro_select (5'b11111),
    .idle         (bist_idle),
    .done         (bist_engine_done),
    .fail         (bist_engine_fail),
    .fail_addr    (bist_engine_fail_addr),
    .bist_en      (bist_en),
    .write_enable (bist_write_enable),
    .read_enable  (bist_read_enable),
    .addr         (bist_addr),
    .wdata        (bist_wdata),
    .acc_rdata    (acc_rdata),
    .jones_rdata  (jones_rdata)
  );

  // accumulator port B: correlator while integrating, solver while solving, debug reads in cycles left free

  for (genvar macro = 0; macro < 4; macro++) begin : g_acc
    logic       b_read;
    logic [8:0] b_addr;

    assign acc_busy[macro] = corr_read_enable[macro] || solver_acc_read;
    assign b_read = acc_busy[macro] || debug_acc_read[macro];

    always_comb begin
      if (corr_read_enable[macro]) begin
        b_addr = corr_read_addr[macro];
      end else if (solver_acc_read) begin
        b_addr = solver_acc_rd_addr;
      end else begin
        b_addr = debug_addr;
      end
    end

    cal_sram_2p u_sram (
      .clk           (clk),
      .a_enable      (corr_write_enable[macro]),
      .a_write       (corr_write_enable[macro]),
      .a_read        (1'b0),
      .a_addr        (corr_write_addr[macro]),
      .a_wdata       (corr_write_data[macro]),
      .a_mask        ('1),
      .b_enable      (b_read),
      .b_write       (1'b0),
      .b_read        (b_read),
      .b_addr        (b_addr),
      .b_wdata       ('0),
      .b_mask        ('0),
      .b_rdata       (acc_rdata[macro]),
      .a_bist_en     (bist_en),
      .a_bist_enable (bist_write_enable[macro]),
      .a_bist_write  (bist_write_enable[macro]),
      .a_bist_read   (1'b0),
      .a_bist_addr   (bist_addr),
      .a_bist_wdata  (bist_wdata[31:0]),
      .a_bist_mask   ('1),
      .b_bist_en     (bist_en),
      .b_bist_enable (bist_read_enable[macro]),
      .b_bist_write  (1'b0),
      .b_bist_read   (bist_read_enable[macro]),
      .b_bist_addr   (bist_addr),
      .b_bist_wdata  ('0),
      .b_bist_mask   ('0)
    );
  end

  // Jones store: solver first, debug reads in cycles it leaves free
  logic       jones_enable;
  logic       jones_write;
  logic [7:0] jones_addr;

  assign jones_busy = solver_jones_access;
  assign jones_enable = solver_jones_access || debug_jones_read;
  assign jones_write = solver_jones_access && solver_jones_we;
  assign jones_addr = solver_jones_access ? solver_jones_addr : debug_addr[7:0];

  cal_sram_1p u_jones_sram (
    .clk         (clk),
    .enable      (jones_enable),
    .write       (jones_write),
    .read        (!jones_write),
    .addr        (jones_addr),
    .wdata       (solver_jones_wdata),
    .mask        ('1),
    .rdata       (jones_rdata),
    .bist_en     (bist_en),
    .bist_enable (bist_write_enable[4] || bist_read_enable[4]),
    .bist_write  (bist_write_enable[4]),
    .bist_read   (bist_read_enable[4]),
    .bist_addr   (bist_addr[7:0]),
    .bist_wdata  (bist_wdata),
    .bist_mask   ('1)
  );

endmodule
