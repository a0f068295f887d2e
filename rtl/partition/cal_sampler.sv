module cal_sampler
  import cal_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // sequencer
  input  logic         start,
  input  logic [7:0]   rounds,

  // registered lane
  input  logic [127:0] vec_data,
  input  logic         vec_valid,
  input  logic         vec_sof,

  // samples to the correlator
  output logic         sample_valid,
  output logic [127:0] sample_data,
  output logic [3:0]   sample_subband,
  output logic         sample_last,

  // status
  output logic [7:0]   step_cycles
);

  localparam int COUNT_BITS = $clog2(VECTOR_STEP);
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = COUNT_BITS'(VECTOR_STEP - 1);
  localparam logic [5:0] STEP = 6'(VECTOR_STEP);

  logic                  armed;
  logic                  running;
  logic [COUNT_BITS-1:0] valid_count;
  logic [5:0]            channel;
  logic [5:0]            sample_index;
  logic [7:0]            round;
  logic [7:0]            cycle_count;
  logic                  take_first;
  logic                  take_next;
  logic                  final_sample;

  assign take_first = armed && vec_valid && vec_sof;
  assign take_next = running && vec_valid && (valid_count == LAST_COUNT);
  assign final_sample = (sample_index == 6'd63) && (round >= rounds - 8'd1);

  // sample timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      valid_count <= '0;
      channel <= '0;
      sample_index <= '0;
      round <= '0;
    end else if (start) begin
      armed <= 1'b1;
      running <= 1'b0;
      valid_count <= '0;
      channel <= '0;
      sample_index <= '0;
      round <= '0;
    end else if (take_first) begin
      armed <= 1'b0;
      running <= 1'b1;
      valid_count <= '0;
      channel <= STEP;
      sample_index <= 6'd1;
    end else if (take_next) begin
      valid_count <= '0;
      channel <= channel + STEP;
      sample_index <= sample_index + 6'd1;
      if (sample_index == 6'd63) begin
        round <= round + 8'd1;
      end
      if (final_sample) begin
        running <= 1'b0;
      end
    end else if (running && vec_valid) begin
      valid_count <= valid_count + 1'b1;
    end
  end

  // sample handover
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_subband <= '0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= take_first || take_next;
      if (take_first) begin
        sample_subband <= 4'd0;
        sample_last <= 1'b0;
      end else if (take_next) begin
        sample_subband <= channel[5:2];
        sample_last <= final_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first || take_next) begin
      sample_data <= vec_data;
    end
  end

  // cycles between the last two samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      step_cycles <= '0;
    end else if (take_first) begin
      cycle_count <= 8'd1;
    end else if (take_next) begin
      cycle_count <= 8'd1;
      step_cycles <= cycle_count;
    end else if (cycle_count != 8'hFF) begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

endmodule
