`timescale 1ns/1ps

module vector_source (
  input  logic         clk,
  output logic [511:0] vec_data,
  output logic         vec_valid,
  output logic         vec_sof
);

  import tb_pkg::*;

  localparam int MAX_LINES = 16384;

  // a case stream line is {repeat[15:0], flags[3:0] (sof, valid), vector[511:0]}
  logic [531:0] lines [MAX_LINES];
  int line_count;

  bit running;
  bit stream_request;
  bit in_case;
  int line_index;
  int line_repeat;
  int gap_percent;
  int cycle_count;
  int step;
  int rounds;
  realtime stream_start_ns;
  realtime stream_end_ns;

  // sampler as the specification describes it
  bit sampling;
  int valid_since_sof;
  int samples_taken;
  int last_sample_cycle;
  int previous_sample_cycle;

  // accumulators expected from the driven vectors: {re, im} per partition, macro and address
  logic [31:0] accumulator [4][4][448];
  logic [15:0] written_mask [4];
  logic [15:0] saturated_mask [4];

  initial begin
    line_count = 0;
    running = 0;
    stream_request = 0;
    in_case = 0;
    line_index = 0;
    line_repeat = 0;
    gap_percent = 0;
    cycle_count = 0;
    step = 29;
    rounds = 1;
    stream_start_ns = 0;
    stream_end_ns = 0;
    sampling = 0;
    valid_since_sof = 0;
    samples_taken = 0;
    last_sample_cycle = 0;
    previous_sample_cycle = 0;
    for (int k = 0; k < 4; k++) begin
      written_mask[k] = '0;
      saturated_mask[k] = '0;
    end
    vec_data = '0;
    vec_valid = 0;
    vec_sof = 0;
  end

  function automatic int load(string path);
    for (int i = 0; i < MAX_LINES; i++)
      lines[i] = '0;
    $readmemh(path, lines);
    line_count = 0;
    while (line_count < MAX_LINES && lines[line_count][531:516] != 0)
      line_count++;
    return line_count;
  endfunction

  function automatic logic [511:0] random_vector();
    logic [511:0] v;
    for (int w = 0; w < 16; w++)
      v[32*w +: 32] = $urandom;
    return v;
  endfunction

  function automatic int signal_re(logic [511:0] v, int k, int n);
    return int'($signed(v[128*k + 8*n + 4 +: 4]));
  endfunction

  function automatic int signal_im(logic [511:0] v, int k, int n);
    return int'($signed(v[128*k + 8*n +: 4]));
  endfunction

  function automatic int clamp16(int value, ref bit saturated);
    if (value > 32767) begin
      saturated = 1;
      return 32767;
    end
    if (value < -32768) begin
      saturated = 1;
      return -32768;
    end
    return value;
  endfunction

  // coherency products of one sample
  function automatic void accumulate(logic [511:0] v, int channel);
    int subband;
    subband = channel / 4;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 8; p++)
        for (int q = p + 1; q < 8; q++)
          for (int m = 0; m < 4; m++) begin
            int pr;
            int pi;
            int qr;
            int qi;
            int re;
            int im;
            int address;
            bit saturated;
            pr = signal_re(v, k, 2 * p + m / 2);
            pi = signal_im(v, k, 2 * p + m / 2);
            qr = signal_re(v, k, 2 * q + m % 2);
            qi = signal_im(v, k, 2 * q + m % 2);
            re = pr * qr + pi * qi;
            im = pi * qr - pr * qi;
            address = 28 * subband + pair_index(p, q);
            saturated = 0;
            if (written_mask[k][subband]) begin
              re = clamp16(re + int'($signed(accumulator[k][m][address][31:16])), saturated);
              im = clamp16(im + int'($signed(accumulator[k][m][address][15:0])), saturated);
            end
            if (saturated)
              saturated_mask[k][subband] = 1;
            accumulator[k][m][address] = {16'(re), 16'(im)};
          end
      written_mask[k][subband] = 1;
    end
  endfunction

  // play the loaded case stream from the next cycle, then random frames
  task automatic start_stream(int integration_rounds, int sample_step, int gaps);
    rounds = integration_rounds < 1 ? 1 : integration_rounds;
    step = sample_step;
    gap_percent = gaps;
    for (int k = 0; k < 4; k++) begin
      written_mask[k] = '0;
      saturated_mask[k] = '0;
    end
    sampling = 0;
    samples_taken = 0;
    stream_request = 1;
    @(posedge clk);
    while (stream_request)
      @(posedge clk);
  endtask

  task automatic pause();
    running = 0;
    @(posedge clk);
    #1;
  endtask

  function automatic bit samples_done();
    return samples_taken >= 64 * rounds;
  endfunction

  function automatic bit case_done();
    return !in_case;
  endfunction

  // drive
  always @(posedge clk) begin
    logic [511:0] v;
    logic valid;
    logic sof;
    #1;
    if (stream_request) begin
      stream_request = 0;
      running = 1;
      in_case = line_count > 0;
      line_index = 0;
      line_repeat = 0;
      cycle_count = 0;
      stream_start_ns = $realtime;
    end
    v = random_vector();
    valid = 0;
    sof = 0;
    if (running && in_case && gap_percent > 0 && int'($urandom_range(0, 99)) < gap_percent) begin
      valid = 0;
    end else if (running && in_case) begin
      v = lines[line_index][511:0];
      valid = lines[line_index][512];
      sof = lines[line_index][513];
      line_repeat++;
      if (line_repeat >= int'(lines[line_index][531:516])) begin
        line_repeat = 0;
        line_index++;
        if (line_index >= line_count) begin
          in_case = 0;
          stream_end_ns = $realtime;
        end
      end
    end else if (running) begin
      valid = 1;
      sof = valid_since_sof % 64 == 0;
    end
    vec_data = v;
    vec_valid = valid;
    vec_sof = sof;
    if (running)
      cycle_count++;

    if (valid && sof && !sampling && samples_taken == 0) begin
      sampling = 1;
      valid_since_sof = 0;
    end
    if (valid && sampling) begin
      if (valid_since_sof % step == 0) begin
        accumulate(v, valid_since_sof % 64);
        previous_sample_cycle = last_sample_cycle;
        last_sample_cycle = cycle_count;
        samples_taken++;
        if (samples_taken >= 64 * rounds)
          sampling = 0;
      end
    end
    if (valid)
      valid_since_sof++;
  end

endmodule
