`timescale 1ns / 1ps

module control_tb;

  localparam logic [5:0] NODE = 6'h05;
  localparam real CORE_HALF = 4.34;
  localparam real RING_HALF = 20.0;
  localparam real TCK_HALF = 25.0;
  localparam real RESET_NS = 200.0;

  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] CORE_IN_RESET = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] BAD_ADDRESS = 2'd3;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_REG_READ = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %t: %s", $realtime, text);
  endtask

  // clocks and reset pins
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic trst_n = 1'b0;

  always #(CORE_HALF) clk_core = !clk_core;
  initial begin
    #3.1;
    forever #(RING_HALF) clk_ring = !clk_ring;
  end
  initial begin
    #7.7;
    forever #(TCK_HALF) tck = !tck;
  end

  // domain resets as the block builds them
  logic core_rst_n;
  logic ring_rst_n;
  logic tap_rst_n;
  logic partition_rst_n;

  cal_reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_n), .test_mode(1'b0), .rst_out_n(core_rst_n));
  cal_reset_sync u_ring_reset (.clk(clk_ring), .rst_in_n(rst_ring_n), .test_mode(1'b0), .rst_out_n(ring_rst_n));
  cal_reset_sync u_tap_reset (.clk(tck), .rst_in_n(trst_n), .test_mode(1'b0), .rst_out_n(tap_rst_n));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) partition_rst_n <= 1'b0;
    else partition_rst_n <= 1'b1;
  end

  // ring pins
  logic [15:0] ring_in_data = 16'h0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_forward = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;

  // tap pins
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_oe;

  // weight merge inputs
  logic [3:0] merge_overflow = 4'b0;
  logic       weight_word_sent = 1'b0;

  // units under test
  logic             bridge_start;
  logic             bridge_write;
  logic [15:0]      bridge_address;
  logic [31:0]      bridge_wdata;
  logic             bridge_done;
  logic [1:0]       bridge_status;
  logic [31:0]      bridge_rdata;
  logic             bridge_busy;
  logic             core_in_reset;
  logic             request_toggle;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_wdata;
  logic             acknowledge_toggle;
  logic [31:0]      acknowledge_rdata;
  logic             reg_read_request;
  logic [15:0]      reg_read_address;
  logic             reg_read_ack;
  logic [31:0]      reg_read_data;
  logic             mbist_start_toggle;
  logic [4:0]       mbist_select;
  logic             mbist_status_toggle;
  logic [69:0]      mbist_status;
  logic             mbist_status_ack;
  logic [3:0]       csr_req;
  logic             csr_we;
  logic [7:0]       csr_addr;
  logic [31:0]      csr_wdata;
  logic [3:0]       csr_ack;
  logic [3:0][31:0] csr_rdata;
  logic             bist_start;
  logic [3:0]       bist_done;
  logic [3:0][4:0]  bist_fail;
  logic [3:0][8:0]  bist_fail_addr;

  cal_ring_node #(.NODE_ID(NODE)) u_node (
    .clk              (clk_ring),
    .rst_n            (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .bridge_start     (bridge_start),
    .bridge_write     (bridge_write),
    .bridge_address   (bridge_address),
    .bridge_wdata     (bridge_wdata),
    .bridge_done      (bridge_done),
    .bridge_status    (bridge_status),
    .bridge_rdata     (bridge_rdata),
    .bridge_busy      (bridge_busy),
    .core_in_reset    (core_in_reset),
    .reg_read_request (reg_read_request),
    .reg_read_address (reg_read_address),
    .reg_read_ack     (reg_read_ack),
    .reg_read_data    (reg_read_data)
  );

  cal_bridge_ring u_bridge_ring (
    .clk                (clk_ring),
    .rst_n              (ring_rst_n),
    .core_reset_pin_n   (rst_core_n),
    .access_start       (bridge_start),
    .access_write       (bridge_write),
    .access_address     (bridge_address),
    .access_wdata       (bridge_wdata),
    .access_done        (bridge_done),
    .access_status      (bridge_status),
    .access_rdata       (bridge_rdata),
    .busy               (bridge_busy),
    .core_in_reset      (core_in_reset),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata)
  );

  cal_bridge_core u_bridge_core (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .ring_reset_pin_n   (rst_ring_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .csr_req            (csr_req),
    .csr_we             (csr_we),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
    .merge_overflow     (merge_overflow),
    .weight_word_sent   (weight_word_sent)
  );

  cal_tap u_tap (
    .tck                 (tck),
    .rst_n               (tap_rst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_oe              (tdo_oe),
    .mbist_start_toggle  (mbist_start_toggle),
    .mbist_select        (mbist_select),
    .mbist_status_toggle (mbist_status_toggle),
    .mbist_status        (mbist_status),
    .mbist_status_ack    (mbist_status_ack),
    .reg_read_request    (reg_read_request),
    .reg_read_address    (reg_read_address),
    .reg_read_ack        (reg_read_ack),
    .reg_read_data       (reg_read_data)
  );

  cal_bist_seq u_bist (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .tap_reset_pin_n     (trst_n),
    .mbist_start_toggle  (mbist_start_toggle),
    .mbist_select        (mbist_select),
    .mbist_status_toggle (mbist_status_toggle),
    .mbist_status        (mbist_status),
    .mbist_status_ack    (mbist_status_ack),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_addr      (bist_fail_addr)
  );

  partition_stub #(.INDEX(0)) u_part0 (
    .clk(clk_core), .rst_n(partition_rst_n),
    .csr_req(csr_req[0]), .csr_we(csr_we), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[0]), .csr_rdata(csr_rdata[0]),
    .bist_start(bist_start), .bist_done(bist_done[0]), .bist_fail(bist_fail[0]), .bist_fail_addr(bist_fail_addr[0])
  );
  partition_stub #(.INDEX(1)) u_part1 (
    .clk(clk_core), .rst_n(partition_rst_n),
    .csr_req(csr_req[1]), .csr_we(csr_we), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[1]), .csr_rdata(csr_rdata[1]),
    .bist_start(bist_start), .bist_done(bist_done[1]), .bist_fail(bist_fail[1]), .bist_fail_addr(bist_fail_addr[1])
  );
  partition_stub #(.INDEX(2)) u_part2 (
    .clk(clk_core), .rst_n(partition_rst_n),
    .csr_req(csr_req[2]), .csr_we(csr_we), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[2]), .csr_rdata(csr_rdata[2]),
    .bist_start(bist_start), .bist_done(bist_done[2]), .bist_fail(bist_fail[2]), .bist_fail_addr(bist_fail_addr[2])
  );
  partition_stub #(.INDEX(3)) u_part3 (
    .clk(clk_core), .rst_n(partition_rst_n),
    .csr_req(csr_req[3]), .csr_we(csr_we), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[3]), .csr_rdata(csr_rdata[3]),
    .bist_start(bist_start), .bist_done(bist_done[3]), .bist_fail(bist_fail[3]), .bist_fail_addr(bist_fail_addr[3])
  );

  function automatic int total_writes();
    return u_part0.writes + u_part1.writes + u_part2.writes + u_part3.writes;
  endfunction

  function automatic int total_accesses();
    return total_writes() + u_part0.reads + u_part1.reads + u_part2.reads + u_part3.reads;
  endfunction

  // ring monitor: every forwarded flit exactly four cycles later, replies only in gaps
  typedef struct {
    logic [15:0] header;
    logic [15:0] address;
    logic [31:0] data;
    int          length;
    int          cycle;
  } reply_t;

  reply_t      replies[$];
  int          ring_cycle = 0;
  logic [15:0] expected [int];
  bit          forwarded_in [int];
  bit          out_was_valid = 1'b0;
  logic [15:0] reply_flits[$];
  int          reply_start = 0;
  int          forwarded_count = 0;
  int          reply_count = 0;
  int          adjacent_count = 0;
  bit          reply_ended = 1'b0;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      expected.delete();
      reply_flits.delete();
      out_was_valid = 1'b0;
    end else begin
      forwarded_in[ring_cycle] = ring_in_valid && ring_in_forward;
      if (ring_in_valid && ring_in_forward) expected[ring_cycle + 4] = ring_in_data;

      if (expected.exists(ring_cycle)) begin
        if (!ring_out_valid || ring_out_data !== expected[ring_cycle])
          fail($sformatf("flit %h not forwarded in cycle %0d", expected[ring_cycle], ring_cycle));
        else
          forwarded_count++;
        expected.delete(ring_cycle);
        if (reply_flits.size() != 0) fail("reply cut by a forwarded flit");
        if (!out_was_valid || reply_ended) adjacent_count += reply_ended;
      end else if (ring_out_valid) begin
        if (reply_flits.size() == 0) begin
          if (out_was_valid) fail("reply starts without an idle cycle before it");
          for (int k = 1; k <= 4; k++)
            if (forwarded_in.exists(ring_cycle - k) && forwarded_in[ring_cycle - k])
              fail($sformatf("reply starts in cycle %0d with a flit due from input cycle %0d", ring_cycle, ring_cycle - k));
          reply_start = ring_cycle;
        end
        reply_flits.push_back(ring_out_data);
      end else if (reply_flits.size() != 0) begin
        fail($sformatf("reply %h ends after %0d flits", reply_flits[0], reply_flits.size()));
        reply_flits.delete();
      end

      // replies are framed by the length of their kind
      reply_ended = 1'b0;
      if (reply_flits.size() != 0 && reply_flits.size() == (reply_flits[0][15:14] == 2'd2 ? 4 : 2)) begin
        reply_t r;
        r.header = reply_flits[0];
        r.address = reply_flits[1];
        r.data = reply_flits.size() == 4 ? {reply_flits[2], reply_flits[3]} : 32'h0;
        r.length = reply_flits.size();
        r.cycle = reply_start;
        if (r.header[13:8] != NODE || r.header[15:14] < 2)
          fail($sformatf("unexpected packet %h on the ring output", r.header));
        replies.push_back(r);
        reply_count++;
        reply_flits.delete();
        reply_ended = 1'b1;
      end
      out_was_valid = ring_out_valid;
      if (forwarded_in.exists(ring_cycle - 16)) forwarded_in.delete(ring_cycle - 16);
    end
  end

  // ring driver
  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_forward = 1'b0;
      ring_in_data = 16'h0;
    end
  endtask

  task automatic ring_send(input logic [15:0] flits[$], input bit forward);
    foreach (flits[i]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_forward = forward;
      ring_in_data = flits[i];
    end
    ring_idle(1);
  endtask

  function automatic logic [15:0] header(input logic [1:0] kind, input logic [5:0] node, input logic [3:0] tag);
    return {kind, node, tag, 4'h0};
  endfunction

  task automatic send_read(input logic [15:0] address, input logic [3:0] tag);
    ring_send('{header(2'd0, NODE, tag), address}, 1'b0);
  endtask

  task automatic send_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] tag);
    ring_send('{header(2'd1, NODE, tag), address, data[31:16], data[15:0]}, 1'b0);
  endtask

  task automatic wait_reply(input logic [3:0] tag, input int timeout_cycles, output bit found, output reply_t r);
    found = 1'b0;
    for (int t = 0; t < timeout_cycles && !found; t++) begin
      foreach (replies[i]) begin
        if (!found && replies[i].header[7:4] == tag) begin
          r = replies[i];
          replies.delete(i);
          found = 1'b1;
        end
      end
      if (!found) @(posedge clk_ring);
    end
  endtask

  task automatic ring_read(input logic [15:0] address, input logic [3:0] tag,
                           output logic [1:0] status, output logic [31:0] data);
    bit found;
    reply_t r;
    send_read(address, tag);
    wait_reply(tag, 400, found, r);
    if (!found) begin
      fail($sformatf("no reply to the read of %h", address));
      status = 2'bxx;
      data = 32'hx;
    end else begin
      if (r.header[15:14] != 2'd2 || r.address != address) fail($sformatf("bad read reply %h %h", r.header, r.address));
      status = r.header[1:0];
      data = r.data;
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] tag,
                            output logic [1:0] status);
    bit found;
    reply_t r;
    send_write(address, data, tag);
    wait_reply(tag, 400, found, r);
    if (!found) begin
      fail($sformatf("no reply to the write of %h", address));
      status = 2'bxx;
    end else begin
      if (r.header[15:14] != 2'd3 || r.address != address) fail($sformatf("bad write reply %h %h", r.header, r.address));
      status = r.header[1:0];
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [1:0] status, input logic [31:0] data);
    logic [1:0] got_status;
    logic [31:0] got_data;
    ring_read(address, 4'h3, got_status, got_data);
    if (got_status !== status || got_data !== data)
      fail($sformatf("read %h: status %0d data %h, expected %0d %h", address, got_status, got_data, status, data));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] status);
    logic [1:0] got_status;
    ring_write(address, data, 4'h4, got_status);
    if (got_status !== status) fail($sformatf("write %h: status %0d, expected %0d", address, got_status, status));
  endtask

  // other nodes' traffic, all forwarded
  task automatic send_foreign(input int packets, input int min_gap, input int max_gap);
    for (int p = 0; p < packets; p++) begin
      logic [1:0] kind;
      logic [5:0] node;
      logic [15:0] flits[$];
      kind = 2'($urandom_range(0, 3));
      node = 6'($urandom_range(0, 63));
      if (kind < 2 && node == NODE) node = NODE + 6'd1;
      flits.push_back(header(kind, node, 4'($urandom)));
      flits.push_back(16'($urandom));
      if (kind == 2'd1 || kind == 2'd2) begin
        flits.push_back(16'($urandom));
        flits.push_back(16'($urandom));
      end
      ring_send(flits, 1'b1);
      ring_idle($urandom_range(min_gap, max_gap) - 1);
    end
  endtask

  // tap driver; tdo is sampled on the rising edge after the falling edge that drove it
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (6) tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic bit_out;
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, value[i], bit_out);
      captured[i] = bit_out;
      if (tdo_oe !== 1'b1) fail("tdo_oe low in Shift-IR");
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_scan_dr(input logic [127:0] value, input int length, output logic [127:0] captured);
    logic bit_out;
    logic unused;
    captured = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
      if (tdo_oe !== 1'b1) fail("tdo_oe low in Shift-DR");
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    if (tdo_oe !== 1'b0) fail("tdo_oe high outside shift");
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_scan_ir(instruction, captured);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b", captured));
  endtask

  task automatic read_mbist_status(output logic [69:0] status);
    logic [127:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr('0, 70, captured);
    status = captured[69:0];
  endtask

  // test sections
  task automatic test_tap_basic();
    logic [127:0] captured;
    logic [127:0] pattern;
    tap_reset();
    tap_scan_dr('0, 32, captured);
    if (captured[31:0] !== 32'h1CA1_0001) fail($sformatf("IDCODE after reset %h", captured[31:0]));
    tap_instruction(IR_IDCODE);
    tap_scan_dr('0, 32, captured);
    if (captured[31:0] !== 32'h1CA1_0001) fail($sformatf("IDCODE %h", captured[31:0]));
    pattern = 128'h0000_0000_0000_0000_0000_0000_0000_B5E3;
    foreach (IR_LIST[i]) begin
      tap_instruction(IR_LIST[i]);
      tap_scan_dr(pattern, 17, captured);
      if (captured[16:0] !== {pattern[15:0], 1'b0}) fail($sformatf("bypass %b gives %h", IR_LIST[i], captured[16:0]));
    end
    $display("tap: IDCODE, IR capture and BYPASS checked");
  endtask

  localparam logic [3:0] IR_LIST [3] = '{IR_BYPASS, 4'b0101, 4'b0000};

  task automatic test_ring_registers();
    expect_read(16'h0000, DONE, {16'hCA10, 2'b00, NODE, 8'h01});
    expect_read(16'h0001, DONE, 32'h0);
    expect_write(16'h0001, 32'h1234_5678, DONE);
    expect_read(16'h0001, DONE, 32'h1234_5678);
    expect_write(16'h0000, 32'hFFFF_FFFF, DONE);
    expect_read(16'h0000, DONE, {16'hCA10, 2'b00, NODE, 8'h01});
    expect_read(16'h0002, DONE, 32'h0);
    expect_read(16'h00F7, DONE, 32'h0);
    expect_read(16'h7000, BAD_ADDRESS, 32'h0);
    expect_write(16'h0100, 32'h1, BAD_ADDRESS);
    expect_read(16'h1100, BAD_ADDRESS, 32'h0);
    expect_read(16'h0001, DONE, 32'h1234_5678);
    $display("ring: NODE_INFO, SCRATCH, RING_STATUS and bad addresses checked");
  endtask

  task automatic test_core_registers();
    int count_before;
    expect_read(16'h1000, DONE, 32'h0);
    @(negedge clk_core);
    merge_overflow = 4'b0100;
    @(negedge clk_core);
    merge_overflow = 4'b0000;
    repeat (37) begin
      @(negedge clk_core);
      weight_word_sent = 1'b1;
      @(negedge clk_core);
      weight_word_sent = 1'b0;
    end
    expect_read(16'h1000, DONE, 32'h4);
    expect_read(16'h1001, DONE, 32'd37);
    expect_write(16'h1001, 32'd5, DONE);
    expect_read(16'h1001, DONE, 32'd37);
    expect_read(16'h1080, DONE, 32'h0);
    for (int k = 0; k < 4; k++) begin
      logic [15:0] base = 16'h2000 + 16'(k) * 16'h1000;
      count_before = total_writes();
      expect_write(base + 16'h0011, 32'hA000_0000 + 32'(k), DONE);
      if (total_writes() != count_before + 1) fail("partition write not done exactly once");
      expect_read(base + 16'h0011, DONE, (32'hA000_0000 + 32'(k)) ^ (32'h1000_0000 * k));
    end
    count_before = total_writes();
    expect_write(16'h6022, 32'h5A5A_0F0F, DONE);
    if (total_writes() != count_before + 4) fail("broadcast write not done in all four partitions");
    if (u_part0.registers[8'h22] !== 32'h5A5A_0F0F || u_part1.registers[8'h22] !== 32'h5A5A_0F0F ||
        u_part2.registers[8'h22] !== 32'h5A5A_0F0F || u_part3.registers[8'h22] !== 32'h5A5A_0F0F)
      fail("broadcast write data");
    expect_read(16'h6022, DONE, 32'h5A5A_0F0F);
    expect_read(16'h3022, DONE, 32'h5A5A_0F0F ^ 32'h1000_0000);
    $display("core: TOP_STATUS, WEIGHT_WORDS, partition and broadcast access checked");
  endtask

  task automatic test_busy();
    bit found;
    reply_t r;
    logic [31:0] status_word;
    logic [1:0] status;
    logic [7:0] errors_before;
    ring_read(16'h0002, 4'h1, status, status_word);
    errors_before = status_word[15:8];
    u_part1.max_latency = 60;
    expect_write(16'h0001, 32'h0000_00AA, DONE);
    // a slow core read, then two more requests while it is outstanding
    ring_send('{header(2'd0, NODE, 4'h7), 16'h3011}, 1'b0);
    ring_send('{header(2'd1, NODE, 4'h8), 16'h0001, 16'hDEAD, 16'hBEEF}, 1'b0);
    // a foreign packet keeps the ring from giving a gap, so the busy reply is still held
    ring_send('{header(2'd2, 6'h11, 4'h0), 16'h1234, 16'h5678, 16'h9ABC}, 1'b1);
    ring_send('{header(2'd0, NODE, 4'h9), 16'h0000}, 1'b0);
    wait_reply(4'h8, 400, found, r);
    if (!found || r.header[1:0] != BUSY || r.length != 2) fail("no busy reply to the second request");
    wait_reply(4'h7, 400, found, r);
    if (!found || r.header[1:0] != DONE || r.data !== ((32'hA000_0001) ^ 32'h1000_0000))
      fail($sformatf("slow read reply %h %h", r.header, r.data));
    wait_reply(4'h9, 60, found, r);
    if (found) fail("a request that found both slots full got a reply");
    u_part1.max_latency = 12;
    expect_read(16'h0001, DONE, 32'h0000_00AA);
    ring_read(16'h0002, 4'h1, status, status_word);
    if (status_word[15:8] != errors_before + 8'd2) fail($sformatf("error count %0d, expected %0d", status_word[15:8], errors_before + 2));
    $display("ring: busy reply, dropped request and error count checked");
  endtask

  task automatic test_forwarding();
    bit found;
    reply_t r;
    int count_before = forwarded_count;
    send_foreign(60, 1, 8);
    // a request followed by short gaps only: its reply must wait for a gap of four
    send_read(16'h0001, 4'hB);
    send_foreign(20, 1, 4);
    if (replies.size() != 0) fail("reply sent without a gap of four idle cycles");
    wait_reply(4'hB, 100, found, r);
    if (!found || r.data !== 32'h0000_00AA) fail("reply after the gap");
    // requests mixed into foreign traffic, replies leave while it runs
    for (int i = 0; i < 120; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      int partition = $urandom_range(0, 4);
      address = partition == 4 ? 16'h0000 : 16'h2011 + 16'(partition) * 16'h1000;
      data = partition == 4 ? {16'hCA10, 2'b00, NODE, 8'h01} : (32'hA000_0000 + 32'(partition)) ^ (32'h1000_0000 * partition);
      send_foreign($urandom_range(0, 2), 1, 6);
      send_read(address, 4'hC);
      fork
        send_foreign($urandom_range(2, 12), 1, 6);
        wait_reply(4'hC, 400, found, r);
      join
      if (!found || r.data !== data) fail($sformatf("reply inside foreign traffic %h", r.data));
    end
    ring_idle(8);
    if (expected.size() != 0) fail("forwarded flits missing");
    $display("ring: %0d flits forwarded with a delay of four, replies in gaps, %0d replies followed at once by a forwarded flit",
             forwarded_count - count_before, adjacent_count);
  endtask

  int outcome [3][3][2];
  int serial = 0;

  function automatic int times_written(input logic [31:0] value);
    int count = 0;
    foreach (u_part1.write_log[i]) count += u_part1.write_log[i] == value;
    return count;
  endfunction

  // one reset alone at a given offset into a ring-to-core write
  task automatic reset_during_access(input int which, input int offset_steps, input real step_ns);
    bit found;
    bit accepted;
    int first_outcome;
    reply_t r;
    logic [31:0] value;
    logic [31:0] next_value;
    int count_before;
    value = 32'hC000_0000 + 32'(serial);
    next_value = 32'hB000_0000 + 32'(serial);
    serial++;
    replies.delete();
    fork
      send_write(16'h3033, value, 4'hD);
      begin
        #(offset_steps * step_ns + 1.3);
        case (which)
          0: rst_core_n = 1'b0;
          1: rst_ring_n = 1'b0;
          default: trst_n = 1'b0;
        endcase
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        trst_n = 1'b1;
      end
    join

    // a ring reset ends the node's memory of the write, so its reply has either left already or never will
    if (which == 1) wait_reply(4'hD, 1, found, r);
    else wait_reply(4'hD, 200, found, r);
    if (which != 1 && !found) fail($sformatf("reset %0d at step %0d: no reply", which, offset_steps));
    if (found && r.header[1:0] == DONE && times_written(value) != 1)
      fail($sformatf("reset %0d at step %0d: done without the write", which, offset_steps));
    if (found && !(r.header[1:0] inside {DONE, CORE_IN_RESET}))
      fail($sformatf("reset %0d at step %0d: status %0d", which, offset_steps, r.header[1:0]));
    if (which == 2 && !(found && r.header[1:0] == DONE)) fail("tap reset disturbed a ring access");
    first_outcome = !found ? 2 : r.header[1:0] == DONE ? 0 : 1;

    // next write from the first ring cycles after the reset pin rises, repeated until the core takes it
    ring_idle(offset_steps % 4);
    accepted = 1'b0;
    for (int attempt = 0; attempt < 8 && !accepted; attempt++) begin
      replies.delete();
      send_write(16'h3033, next_value, 4'hE);
      wait_reply(4'hE, 60, found, r);
      accepted = found && r.header[1:0] == DONE;
      if (accepted && times_written(next_value) != 1) fail($sformatf("reset %0d at step %0d: next write done without the write", which, offset_steps));
      if (found && r.header[1:0] == CORE_IN_RESET && times_written(next_value) != 0) fail("a refused write reached the core");
      if (found && !(r.header[1:0] inside {DONE, CORE_IN_RESET})) fail("next write status");
      if (!found && times_written(next_value) != 0) fail("a write with no reply reached the core");
    end
    if (!accepted) fail($sformatf("reset %0d at step %0d: no access after the reset", which, offset_steps));
    count_before = total_accesses();
    expect_read(16'h3033, DONE, next_value ^ 32'h1000_0000);
    ring_idle(40);
    if (total_accesses() != count_before + 1) fail("an access was invented after the reset");
    if (times_written(value) > 1 || times_written(next_value) != 1)
      fail($sformatf("reset %0d at step %0d: writes repeated", which, offset_steps));
    outcome[which][first_outcome][times_written(value)]++;
  endtask


  task automatic test_resets();
    foreach (outcome[i, j, k]) outcome[i][j][k] = 0;
    for (int which = 0; which < 3; which++) begin
      int steps = which == 2 ? 16 : 80;
      real step = which == 2 ? 8.68 * 5.0 : 8.68;
      for (int offset = 0; offset < steps; offset++) reset_during_access(which, offset, step);
    end
    // partition answers late, so the core access outlasts the reset
    u_part1.min_latency = 50;
    u_part1.max_latency = 60;
    for (int which = 0; which < 2; which++)
      for (int offset = 0; offset < 60; offset++) reset_during_access(which, offset, 8.68 * 2.0);
    u_part1.min_latency = 0;
    u_part1.max_latency = 12;
    if (u_part0.protocol_errors + u_part1.protocol_errors + u_part2.protocol_errors + u_part3.protocol_errors != 0)
      fail("register bus protocol broken");
    foreach (outcome[which])
      $display("resets: %s reset alone, reply done %0d/%0d, core in reset %0d/%0d, no reply %0d/%0d (write not done/done)",
               which == 0 ? "core" : which == 1 ? "ring" : "tap",
               outcome[which][0][0], outcome[which][0][1], outcome[which][1][0], outcome[which][1][1],
               outcome[which][2][0], outcome[which][2][1]);
  endtask

  task automatic test_reg_read();
    logic [127:0] captured;
    tap_reset();
    tap_instruction(IR_REG_READ);
    tap_scan_dr('0, 49, captured);
    if (captured[48] !== 1'b0) fail("REG_READ valid count_before any read");
    expect_write(16'h0001, 32'hDEAD_BEEF, DONE);
    tap_scan_dr(128'h0001, 49, captured);
    tap_idle(6);
    tap_scan_dr(128'h0000, 49, captured);
    if (captured[48:0] !== {1'b1, 32'hDEAD_BEEF, 16'h0001}) fail($sformatf("REG_READ SCRATCH %h", captured[48:0]));
    tap_idle(6);
    tap_scan_dr(128'h0000, 49, captured);
    if (captured[48:0] !== {1'b1, 16'hCA10, 2'b00, NODE, 8'h01, 16'h0000}) fail($sformatf("REG_READ NODE_INFO %h", captured[48:0]));
    tap_idle(6);
    tap_scan_dr(128'h1000, 49, captured);
    tap_idle(6);
    tap_scan_dr(128'h0000, 49, captured);
    if (captured[48:0] !== {1'b1, 32'h0, 16'h1000}) fail($sformatf("REG_READ outside the ring file %h", captured[48:0]));
    $display("tap: REG_READ checked");
  endtask

  function automatic logic [69:0] expected_status(input logic [4:0] mask);
    logic [69:0] s = '0;
    logic [4:0] f [4];
    logic [8:0] a [4];
    f[0] = u_part0.fail_pattern; a[0] = u_part0.fail_address;
    f[1] = u_part1.fail_pattern; a[1] = u_part1.fail_address;
    f[2] = u_part2.fail_pattern; a[2] = u_part2.fail_address;
    f[3] = u_part3.fail_pattern; a[3] = u_part3.fail_address;
    s[0] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      logic [4:0] masked = f[k] & mask;
      int first = 7;
      int first_all = 7;
      for (int m = 4; m >= 0; m--) begin
        if (masked[m]) first = m;
        if (f[k][m]) first_all = m;
      end
      s[2 + 5 * k +: 5] = masked;
      s[22 + 12 * k +: 12] = {3'(first), first != 7 && first == first_all ? a[k] : 9'd0};
    end
    return s;
  endfunction

  task automatic run_mbist(input logic [4:0] select, input logic [4:0] mask);
    logic [127:0] captured;
    logic [69:0] status;
    int runs_before = u_part2.bist_runs;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan_dr({120'h0, 2'b00, select, 1'b1}, 8, captured);
    tap_idle(4);
    read_mbist_status(status);
    if (status[1:0] !== 2'b10) fail($sformatf("MBIST_STATUS while running %b", status[1:0]));
    tap_instruction(IR_MBIST_CTRL);
    tap_scan_dr({120'h0, 2'b00, select, 1'b1}, 8, captured);
    if (captured[7:0] !== {2'b00, select, 1'b0}) fail($sformatf("MBIST_CTRL capture %h", captured[7:0]));
    for (int poll = 0; poll < 40 && status[0] !== 1'b1; poll++) begin
      tap_idle(20);
      read_mbist_status(status);
    end
    if (status !== expected_status(mask)) fail($sformatf("MBIST_STATUS %h, expected %h", status, expected_status(mask)));
    if (u_part2.bist_runs != runs_before + 1) fail("a start while running was not ignored");
  endtask

  task automatic test_mbist();
    u_part0.busy_cycles = 40;
    u_part1.busy_cycles = 0;
    u_part2.busy_cycles = 700;
    u_part3.busy_cycles = 10;
    u_part1.fail_pattern = 5'b00100;
    u_part1.fail_address = 9'h012;
    u_part2.fail_pattern = 5'b10010;
    u_part2.fail_address = 9'h1FF;
    u_part3.fail_pattern = 5'b10000;
    u_part3.fail_address = 9'h033;
    tap_reset();
    run_mbist(5'b00000, 5'b11111);
    run_mbist(5'b10000, 5'b10000);
    if (bist_start !== 1'b0) fail("bist_start still high after the test");
    $display("tap: MBIST_CTRL start and MBIST_STATUS checked");
  endtask

  task automatic test_trst_abort();
    logic [127:0] captured;
    logic [69:0] status;
    int aborts_before = u_part0.bist_aborts;
    u_part0.bist_cycles = 20000;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan_dr({120'h0, 8'h01}, 8, captured);
    tap_idle(30);
    if (bist_start !== 1'b1) fail("BIST did not start");
    #13.0;
    trst_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #1.0;
    if (bist_start !== 1'b0) fail("trst_n did not drop bist_start");
    #(RESET_NS);
    trst_n = 1'b1;
    repeat (10) @(posedge clk_core);
    if (u_part0.bist_aborts != aborts_before + 1) fail("partition test not aborted");
    tap_reset();
    read_mbist_status(status);
    if (status[1:0] !== 2'b00) fail($sformatf("MBIST_STATUS after abort %b", status[1:0]));
    if (bist_start !== 1'b0) fail("bist_start after abort");
    u_part0.bist_cycles = 300;

    // results survive a tap reset and are cleared by a core reset
    run_mbist(5'b00000, 5'b11111);
    trst_n = 1'b0;
    #(RESET_NS);
    trst_n = 1'b1;
    tap_reset();
    read_mbist_status(status);
    if (status !== expected_status(5'b11111)) fail($sformatf("MBIST_STATUS after a tap reset %h", status));
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    tap_idle(10);
    read_mbist_status(status);
    if (status !== {{4{3'd7, 9'd0}}, 22'd0}) fail($sformatf("MBIST_STATUS after a core reset %h", status));
    if (bist_start !== 1'b0) fail("bist_start after the resets");
    $display("tap: trst_n abort and MBIST_STATUS across resets checked");
  endtask

  // watchdog
  initial begin
    #20ms;
    fail("watchdog");
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    #(RESET_NS + 13.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    trst_n = 1'b1;
    ring_idle(8);
    if (ring_out_valid !== 1'b0 || bist_start !== 1'b0 || csr_req !== 4'b0 || tdo_oe !== 1'b0)
      fail("outputs active after reset");
    test_tap_basic();
    test_ring_registers();
    test_core_registers();
    test_busy();
    test_forwarding();
    test_reg_read();
    test_mbist();
    test_trst_abort();
    test_resets();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
