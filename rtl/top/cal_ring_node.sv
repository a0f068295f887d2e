module cal_ring_node #(
  parameter logic [5:0] NODE_ID = 6'h01
) (
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // register bridge, ring side
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [1:0]  bridge_status,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_busy,
  input  logic        core_in_reset,

  // register read from the tap (tck domain request)
  input  logic        reg_read_request,
  input  logic [15:0] reg_read_address,
  output logic        reg_read_ack,
  output logic [31:0] reg_read_data
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ_REPLY = 2'd2;
  localparam logic [1:0] KIND_WRITE_REPLY = 2'd3;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;
  localparam logic [7:0] REG_NODE_INFO = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_RING_STATUS = 8'h02;

  // packet parse on the input pins
  logic [1:0]  flit_index;
  logic [1:0]  last_index;
  logic        taking;
  logic        framed;
  logic        header;
  logic        header_ours;
  logic        consume;
  logic        forward;
  logic [1:0]  header_last;

  // request taken from the ring
  logic        request_write;
  logic [3:0]  request_tag;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        request_complete;
  logic        request_truncated;

  // forwarding pipeline; the output register is the fourth stage
  logic [2:0]  stage_valid;
  logic [15:0] stage_data [3];

  // reply slots: one for the request in service, one for a busy reply
  logic        outstanding;
  logic        main_valid;
  logic        main_read;
  logic [3:0]  main_tag;
  logic [1:0]  main_status;
  logic [15:0] main_address;
  logic [31:0] main_data;
  logic        spare_valid;
  logic        spare_read;
  logic [3:0]  spare_tag;
  logic [15:0] spare_address;
  logic        sending;
  logic        sending_main;
  logic        choose_main;
  logic        send_start;
  logic [1:0]  send_index;
  logic        send_last;
  logic        gap;
  logic        send_read;
  logic [3:0]  send_tag;
  logic [1:0]  send_status;
  logic [15:0] send_address;
  logic [31:0] send_data;
  logic [15:0] send_flit;

  // register file
  logic [31:0] scratch;
  logic [7:0]  errors;
  logic [1:0]  error_events;
  logic [8:0]  errors_sum;
  logic [31:0] request_read_data;
  logic        in_ring_range;
  logic        in_core_range;
  logic        read_request_sync;

  function automatic logic [31:0] ring_register(input logic [15:0] address, input logic [31:0] scratch_value,
                                                input logic [7:0] error_count, input logic bridge_busy_now,
                                                input logic core_in_reset_now);
    ring_register = 32'h0;
    if (address[15:8] == 8'h00) begin
      case (address[7:0])
        REG_NODE_INFO: ring_register = {16'hCA10, 2'b00, NODE_ID, 8'h01};
        REG_SCRATCH: ring_register = scratch_value;
        REG_RING_STATUS: ring_register = {16'h0, error_count, 6'h0, bridge_busy_now, core_in_reset_now};
        default: ring_register = 32'h0;
      endcase
    end
  endfunction

  // packet framing: a packet ends after the length its kind gives, or where valid falls
  assign header = ring_in_valid && framed && flit_index == 2'd0;
  assign header_ours = (ring_in_data[15:14] == KIND_READ || ring_in_data[15:14] == KIND_WRITE) && ring_in_data[13:8] == NODE_ID;
  assign header_last = (ring_in_data[15:14] == KIND_WRITE || ring_in_data[15:14] == KIND_READ_REPLY) ? 2'd3 : 2'd1;
  assign consume = header ? header_ours : taking;
  assign forward = ring_in_valid && framed && !consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_index <= 2'd0;
      last_index <= 2'd1;
      taking <= 1'b0;
      framed <= 1'b0;
      request_complete <= 1'b0;
      request_truncated <= 1'b0;
    end else begin
      request_complete <= 1'b0;
      request_truncated <= 1'b0;
      // the rest of a packet that was running when the reset ended is dropped
      if (!ring_in_valid) begin
        framed <= 1'b1;
      end
      if (!ring_in_valid || !framed) begin
        request_truncated <= taking && flit_index != 2'd0;
        flit_index <= 2'd0;
        taking <= 1'b0;
      end else if (header) begin
        flit_index <= 2'd1;
        last_index <= header_last;
        taking <= header_ours;
      end else begin
        if (flit_index == last_index) begin
          flit_index <= 2'd0;
          taking <= 1'b0;
          request_complete <= taking;
        end else begin
          flit_index <= flit_index + 2'd1;
        end
      end
    end
  end

  // request fields, loaded from the pins while a packet for this node passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_tag <= 4'h0;
      request_address <= 16'h0;
      request_wdata <= 32'h0;
    end else if (ring_in_valid && consume) begin
      case (flit_index)
        2'd0: begin
          request_write <= ring_in_data[15:14] == KIND_WRITE;
          request_tag <= ring_in_data[7:4];
          request_wdata <= 32'h0;
        end
        2'd1: request_address <= ring_in_data;
        2'd2: request_wdata[31:16] <= ring_in_data;
        default: request_wdata[15:0] <= ring_in_data;
      endcase
    end
  end

  // forwarding: exactly four cycles from pin to pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
      stage_data[0] <= 16'h0;
      stage_data[1] <= 16'h0;
      stage_data[2] <= 16'h0;
    end else begin
      stage_valid <= {stage_valid[1:0], forward};
      stage_data[0] <= forward ? ring_in_data : 16'h0;
      stage_data[1] <= stage_data[0];
      stage_data[2] <= stage_data[1];
    end
  end

  // a reply starts only after four input cycles with nothing to forward and an idle output cycle
  assign gap = stage_valid == 3'b000 && !forward && !ring_out_valid;

  assign send_start = !sending && gap && (main_valid || spare_valid);
  assign choose_main = sending ? sending_main : main_valid;
  assign send_read = choose_main ? main_read : spare_read;
  assign send_tag = choose_main ? main_tag : spare_tag;
  assign send_status = choose_main ? main_status : STATUS_BUSY;
  assign send_address = choose_main ? main_address : spare_address;
  assign send_data = choose_main ? main_data : 32'h0;
  assign send_last = send_index == (send_read ? 2'd3 : 2'd1);

  assign send_flit = send_index == 2'd0 ? {send_read ? KIND_READ_REPLY : KIND_WRITE_REPLY, NODE_ID, send_tag, 2'b00, send_status} :
                     send_index == 2'd1 ? send_address :
                     send_index == 2'd2 ? send_data[31:16] :
                     send_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      sending_main <= 1'b0;
      send_index <= 2'd0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'h0;
    end else if (sending || send_start) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= send_flit;
      if (send_start) begin
        sending_main <= main_valid;
      end
      if (send_last) begin
        sending <= 1'b0;
        send_index <= 2'd0;
      end else begin
        sending <= 1'b1;
        send_index <= send_index + 2'd1;
      end
    end else if (stage_valid[2]) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= stage_data[2];
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'h0;
    end
  end

  // request service
  assign in_ring_range = request_address[15:8] == 8'h00;
  assign in_core_range = request_address[11:8] == 4'h0 && request_address[15:12] >= 4'h1 && request_address[15:12] <= 4'h6;
  assign request_read_data = ring_register(request_address, scratch, errors, bridge_busy, core_in_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      main_valid <= 1'b0;
      main_read <= 1'b0;
      main_tag <= 4'h0;
      main_status <= STATUS_DONE;
      main_address <= 16'h0;
      main_data <= 32'h0;
      spare_valid <= 1'b0;
      spare_read <= 1'b0;
      spare_tag <= 4'h0;
      spare_address <= 16'h0;
      scratch <= 32'h0;
      bridge_start <= 1'b0;
      bridge_write <= 1'b0;
      bridge_address <= 16'h0;
      bridge_wdata <= 32'h0;
      error_events <= 2'd0;
    end else begin
      bridge_start <= 1'b0;
      error_events <= 2'd0;

      // a slot is freed when its last flit leaves
      if (sending && send_last) begin
        if (sending_main) begin
          main_valid <= 1'b0;
          outstanding <= 1'b0;
        end else begin
          spare_valid <= 1'b0;
        end
      end

      if (request_complete) begin
        if (outstanding) begin
          if (!spare_valid) begin
            spare_valid <= 1'b1;
            spare_read <= !request_write;
            spare_tag <= request_tag;
            spare_address <= request_address;
          end
          error_events[0] <= 1'b1;
        end else begin
          outstanding <= 1'b1;
          main_read <= !request_write;
          main_tag <= request_tag;
          main_address <= request_address;
          main_data <= 32'h0;
          if (in_ring_range) begin
            main_valid <= 1'b1;
            main_status <= STATUS_DONE;
            if (request_write) begin
              if (request_address[7:0] == REG_SCRATCH) begin
                scratch <= request_wdata;
              end
            end else begin
              main_data <= request_read_data;
            end
          end else if (in_core_range) begin
            bridge_start <= 1'b1;
            bridge_write <= request_write;
            bridge_address <= request_address;
            bridge_wdata <= request_wdata;
          end else begin
            main_valid <= 1'b1;
            main_status <= STATUS_BAD_ADDRESS;
          end
        end
      end else if (request_truncated) begin
        error_events[0] <= 1'b1;
      end

      if (bridge_done) begin
        main_valid <= 1'b1;
        main_status <= bridge_status;
        main_data <= main_read ? bridge_rdata : 32'h0;
        error_events[1] <= bridge_status != STATUS_DONE;
      end
    end
  end

  // error count: busy replies, dropped and truncated requests, core in reset; saturating
  assign errors_sum = {1'b0, errors} + {8'h0, error_events[0]} + {8'h0, error_events[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 8'h0;
    end else if (error_events != 2'd0) begin
      errors <= errors_sum[8] ? 8'hFF : errors_sum[7:0];
    end
  end

  // register read for the tap; a read is repeated harmlessly after a ring reset
  cal_sync2 u_read_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_read_request),
    .q     (read_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_ack <= 1'b0;
    end else if (read_request_sync != reg_read_ack) begin
      reg_read_ack <= read_request_sync;
    end
  end

  // held read data, no reset: a ring reset must not change it under a tck-side sample
  always_ff @(posedge clk) begin
    if (read_request_sync != reg_read_ack) begin
      reg_read_data <= ring_register(reg_read_address, scratch, errors, bridge_busy, core_in_reset);
    end
  end

endmodule
