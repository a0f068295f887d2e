module partition_stub #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  output logic [8:0]  bist_fail_addr
);

  // test controls, set by the bench through hierarchical names
  int          max_latency = 12;
  int          min_latency = 0;
  int          bist_cycles = 300;
  int          busy_cycles = 0;
  logic [4:0]  fail_pattern = 5'b00000;
  logic [8:0]  fail_address = 9'd0;

  // observations
  int          writes = 0;
  int          reads = 0;
  logic [31:0] last_wdata = 32'h0;
  logic [31:0] write_log[$];
  int          bist_runs = 0;
  int          bist_aborts = 0;
  int          protocol_errors = 0;

  logic [31:0] registers [256];
  logic        pending;
  int          countdown;
  logic        start_q;
  int          bist_count;
  logic        bist_running;

  // register port: registered at the pin, answer after a random latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= 32'h0;
      pending <= 1'b0;
      countdown <= 0;
      for (int i = 0; i < 256; i++) registers[i] <= 32'h0;
    end else begin
      csr_ack <= 1'b0;
      if (csr_req) begin
        if (pending) protocol_errors <= protocol_errors + 1;
        pending <= 1'b1;
        countdown <= 1 + $urandom_range(min_latency, max_latency);
        if (csr_we) begin
          registers[csr_addr] <= csr_wdata;
          writes <= writes + 1;
          last_wdata <= csr_wdata;
          write_log.push_back(csr_wdata);
          csr_rdata <= 32'h0;
        end else begin
          reads <= reads + 1;
          csr_rdata <= registers[csr_addr] ^ (32'h1000_0000 * INDEX);
        end
      end else if (pending) begin
        if (countdown == 0) begin
          csr_ack <= 1'b1;
          pending <= 1'b0;
        end else begin
          countdown <= countdown - 1;
        end
      end
    end
  end

  // memory self-test: waits until idle, then runs; bist_start falling clears or aborts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 5'b0;
      bist_fail_addr <= 9'd0;
      bist_count <= 0;
      bist_running <= 1'b0;
    end else begin
      start_q <= bist_start;
      if (!start_q) begin
        if (bist_running) bist_aborts <= bist_aborts + 1;
        bist_running <= 1'b0;
        bist_done <= 1'b0;
        bist_count <= 0;
      end else if (!bist_done) begin
        bist_running <= 1'b1;
        bist_count <= bist_count + 1;
        if (bist_count == busy_cycles + bist_cycles) begin
          bist_done <= 1'b1;
          bist_running <= 1'b0;
          bist_runs <= bist_runs + 1;
          bist_fail <= fail_pattern;
          bist_fail_addr <= fail_address;
        end
      end
    end
  end

endmodule
