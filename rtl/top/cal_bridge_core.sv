module cal_bridge_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_reset_pin_n,

  // toggle pair from the ring side
  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge_toggle,
  output logic [31:0]      acknowledge_rdata,

  // partition register buses
  output logic [3:0]       csr_req,
  output logic             csr_we,
  output logic [7:0]       csr_addr,
  output logic [31:0]      csr_wdata,
  input  logic [3:0]       csr_ack,
  input  logic [3:0][31:0] csr_rdata,

  // weight merge status
  input  logic [3:0]       merge_overflow,
  input  logic             weight_word_sent
);

  localparam logic [7:0] REG_TOP_STATUS = 8'h00;
  localparam logic [7:0] REG_WEIGHT_WORDS = 8'h01;

  logic        ring_up;
  logic        ring_down;
  logic        request_sync;
  logic        request_seen;
  logic        accept;
  logic [2:0]  region;
  logic [3:0]  targets;
  logic        busy;
  logic [3:0]  pending;
  logic        abandon;
  logic        finish;
  logic [31:0] read_data;
  logic [31:0] top_read_data;
  logic [31:0] partition_read_data;
  logic [3:0]  overflow_sticky;
  logic [31:0] weight_words;

  // ring reset flag: the pin clears it at once, release comes through two flops
  cal_sync2 u_ring_up (
    .clk   (clk),
    .rst_n (ring_reset_pin_n),
    .d     (1'b1),
    .q     (ring_up)
  );

  // the request synchronizer has no reset, so it is valid in the first cycle after a core reset
  cal_sync2 u_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // ring_down also reads 1 in the first cycle after a core reset, so the record below reloads then too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_down <= 1'b1;
    end else begin
      ring_down <= !ring_up;
    end
  end

  // request detection: the record follows the request toggle while either side is in reset
  assign accept = !ring_down && !busy && request_sync != request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else if (ring_down || accept) begin
      request_seen <= request_sync;
    end
  end

  // address decode, on held request fields
  assign region = request_address[14:12];

  always_comb begin
    targets = 4'b0000;
    case (region)
      3'd2: targets = 4'b0001;
      3'd3: targets = 4'b0010;
      3'd4: targets = 4'b0100;
      3'd5: targets = 4'b1000;
      3'd6: targets = request_write ? 4'b1111 : 4'b0001;
      default: targets = 4'b0000;
    endcase
  end

  // partition requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_req <= 4'b0000;
      csr_we <= 1'b0;
      csr_addr <= 8'h00;
      csr_wdata <= 32'h0;
    end else begin
      csr_req <= accept ? targets : 4'b0000;
      if (accept) begin
        csr_we <= request_write;
        csr_addr <= request_address[7:0];
        csr_wdata <= request_write ? request_wdata : 32'h0;
      end
    end
  end

  // top registers
  assign top_read_data = request_address[7:0] == REG_TOP_STATUS ? {28'h0, overflow_sticky} :
                         request_address[7:0] == REG_WEIGHT_WORDS ? weight_words :
                         32'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_sticky <= 4'b0000;
      weight_words <= 32'h0;
    end else begin
      overflow_sticky <= overflow_sticky | merge_overflow;
      if (weight_word_sent) begin
        weight_words <= weight_words + 32'd1;
      end
    end
  end

  // access in progress
  always_comb begin
    partition_read_data = 32'h0;
    for (int k = 0; k < 4; k++) begin
      if (pending[k] && csr_ack[k]) begin
        partition_read_data = partition_read_data | csr_rdata[k];
      end
    end
  end

  assign finish = busy && (pending & ~csr_ack) == 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pending <= 4'b0000;
      abandon <= 1'b0;
      read_data <= 32'h0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        pending <= targets;
        abandon <= 1'b0;
        read_data <= (targets == 4'b0000 && !request_write) ? top_read_data : 32'h0;
      end else if (busy) begin
        pending <= pending & ~csr_ack;
        if (!csr_we) begin
          read_data <= read_data | partition_read_data;
        end
        if (ring_down) begin
          abandon <= 1'b1;
        end
        if (finish) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // answer; an access that saw a ring reset is finished in the core but never acknowledged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (finish && !abandon && !ring_down) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // held read data, no reset: a core reset must not change it under a ring-side sample
  always_ff @(posedge clk) begin
    if (finish && !abandon && !ring_down) begin
      acknowledge_rdata <= read_data | (csr_we ? 32'h0 : partition_read_data);
    end
  end

endmodule
