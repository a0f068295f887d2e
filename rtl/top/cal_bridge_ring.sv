module cal_bridge_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_pin_n,

  // access from the ring node
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [31:0] access_rdata,
  output logic        busy,
  output logic        core_in_reset,

  // toggle pair to the core side
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_rdata
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_CORE_IN_RESET = 2'd1;

  logic core_up;
  logic core_down;
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic waiting;

  // core reset flag: the pin clears it at once, release comes through two flops
  cal_sync2 u_core_up (
    .clk   (clk),
    .rst_n (core_reset_pin_n),
    .d     (1'b1),
    .q     (core_up)
  );

  // the acknowledge synchronizer has no reset, so it still follows the core side while the ring is in reset
  cal_sync2 u_acknowledge (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // core_up falls asynchronously, so it is sampled once more before any decision uses it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= !core_up;
    end
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      acknowledge_seen <= 1'b0;
      request_toggle <= 1'b0;
      access_done <= 1'b0;
      access_status <= STATUS_DONE;
    end else begin
      access_done <= 1'b0;
      if (!waiting) begin
        acknowledge_seen <= acknowledge_sync;
        if (access_start) begin
          if (core_down) begin
            access_done <= 1'b1;
            access_status <= STATUS_CORE_IN_RESET;
          end else begin
            request_toggle <= !request_toggle;
            waiting <= 1'b1;
          end
        end
      end else if (core_down) begin
        waiting <= 1'b0;
        access_done <= 1'b1;
        access_status <= STATUS_CORE_IN_RESET;
      end else if (acknowledge_sync != acknowledge_seen) begin
        acknowledge_seen <= acknowledge_sync;
        waiting <= 1'b0;
        access_done <= 1'b1;
        access_status <= STATUS_DONE;
      end
    end
  end

  // held request, no reset: a ring reset must not change it under a core-side sample
  always_ff @(posedge clk) begin
    if (access_start && !waiting && !core_down) begin
      request_write <= access_write;
      request_address <= access_address;
      request_wdata <= access_wdata;
    end
  end

  // read data, taken with the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else if (waiting && !core_down && acknowledge_sync != acknowledge_seen) begin
      access_rdata <= acknowledge_rdata;
    end else if (access_start && !waiting) begin
      access_rdata <= '0;
    end
  end

  assign busy = waiting;
  assign core_in_reset = core_down;

endmodule
