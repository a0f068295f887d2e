`timescale 1ns/1ps

module ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] ring_in_data,
  output logic        ring_in_valid,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_valid
);

  import tb_pkg::*;

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_TAKEN,
    SLOT_FORWARD,
    SLOT_MAYBE
  } slot_t;

  localparam int SETTLE_CYCLES = 4;

  bit checking;
  bit lenient;
  int replies_seen;
  int forwarded;
  logic [3:0] next_tag;

  // transmit queue, one entry per clk_ring cycle
  logic [16:0] transmit [$];
  bit driven_forward;
  slot_t driven_slot;

  // monitor history: 0 is the current cycle, 4 the one due now
  slot_t slot_history [5];
  logic [15:0] data_history [5];
  int since_reset;

  // reply parser
  int reply_length;
  int reply_count;
  logic [15:0] reply_flits [4];
  bit outstanding [16];
  logic [15:0] outstanding_address [16];
  reply_t replies [int];

  initial begin
    checking = 0;
    lenient = 0;
    replies_seen = 0;
    forwarded = 0;
    next_tag = '0;
    driven_forward = 0;
    driven_slot = SLOT_IDLE;
    since_reset = 0;
    reply_length = 0;
    reply_count = 0;
    for (int i = 0; i < 5; i++) begin
      slot_history[i] = SLOT_IDLE;
      data_history[i] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      outstanding[i] = 0;
      outstanding_address[i] = '0;
    end
    for (int i = 0; i < 4; i++)
      reply_flits[i] = '0;
    ring_in_data = '0;
    ring_in_valid = 0;
    held_by_test = 0;
  end

  function automatic logic [15:0] header(logic [1:0] kind, logic [5:0] node, logic [3:0] tag, logic [3:0] status);
    return {kind, node, tag, status};
  endfunction

  // drive; a test may take the input over with held_by_test
  bit held_by_test;

  always @(posedge clk) begin
    #2;
    if (held_by_test) begin
    end else if (transmit.size() > 0) begin
      logic [16:0] flit;
      flit = transmit.pop_front();
      if (flit[16] && !ring_in_valid)
        driven_forward = !(flit[15:14] <= KIND_WRITE && flit[13:8] == NODE_ID);
      ring_in_valid = flit[16];
      ring_in_data = flit[16] ? flit[15:0] : 16'(ring_in_data + 16'h1357);
    end else begin
      ring_in_valid = 0;
      ring_in_data = 16'(ring_in_data + 16'h1357);
    end
    if (!ring_in_valid)
      driven_slot = SLOT_IDLE;
    else if (!rst_n || since_reset <= SETTLE_CYCLES)
      driven_slot = driven_forward ? SLOT_MAYBE : SLOT_TAKEN;
    else
      driven_slot = driven_forward ? SLOT_FORWARD : SLOT_TAKEN;
  end

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++)
      transmit.push_back(17'h0);
  endtask

  // with close cleared, the next packet follows without an idle cycle
  task automatic push_packet(logic [15:0] flits [$], bit close = 1);
    foreach (flits[i])
      transmit.push_back({1'b1, flits[i]});
    if (close)
      transmit.push_back(17'h0);
  endtask

  task automatic wait_sent();
    while (transmit.size() > 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  // start a request and return its tag without waiting for the reply
  task automatic send_request(logic [1:0] kind, logic [15:0] address, logic [31:0] data, output logic [3:0] tag,
                              input bit close = 1);
    logic [15:0] flits [$];
    tag = next_tag;
    next_tag++;
    flits.push_back(header(kind, NODE_ID, tag, 4'd0));
    flits.push_back(address);
    if (kind == KIND_WRITE) begin
      flits.push_back(data[31:16]);
      flits.push_back(data[15:0]);
    end
    replies.delete(int'(tag));
    outstanding[tag] = 1;
    outstanding_address[tag] = address;
    push_packet(flits, close);
  endtask

  task automatic wait_reply(logic [3:0] tag, realtime timeout_ns, output reply_t reply, output bit got);
    realtime start;
    start = $realtime;
    got = 0;
    reply = '0;
    while (!replies.exists(int'(tag)) && $realtime - start < timeout_ns)
      @(posedge clk);
    if (replies.exists(int'(tag))) begin
      got = 1;
      reply = replies[int'(tag)];
      replies.delete(int'(tag));
    end
    outstanding[tag] = 0;
  endtask

  task automatic access(logic [1:0] kind, logic [15:0] address, logic [31:0] data, output reply_t reply, output bit got);
    logic [3:0] tag;
    send_request(kind, address, data, tag);
    wait_reply(tag, 20000.0, reply, got);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, output logic [3:0] status);
    reply_t reply;
    bit got;
    access(KIND_READ, address, '0, reply, got);
    if (!got)
      fail($sformatf("no reply to read of %04h", address));
    else if (reply.kind != KIND_READ_REPLY)
      fail($sformatf("read of %04h answered with kind %0d", address, reply.kind));
    data = reply.data;
    status = got ? reply.status : 4'hf;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data, output logic [3:0] status);
    reply_t reply;
    bit got;
    access(KIND_WRITE, address, data, reply, got);
    if (!got)
      fail($sformatf("no reply to write of %04h", address));
    else if (reply.kind != KIND_WRITE_REPLY)
      fail($sformatf("write of %04h answered with kind %0d", address, reply.kind));
    status = got ? reply.status : 4'hf;
  endtask

  task automatic read_ok(logic [15:0] address, output logic [31:0] data);
    logic [3:0] status;
    read(address, data, status);
    if (status != STATUS_DONE)
      fail($sformatf("read of %04h: status %0d", address, status));
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    logic [3:0] status;
    write(address, data, status);
    if (status != STATUS_DONE)
      fail($sformatf("write of %04h: status %0d", address, status));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected)
      fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // packets of other nodes, replies of this node included, with one idle cycle between them
  task automatic push_foreign(int packets);
    for (int n = 0; n < packets; n++) begin
      logic [15:0] flits [$];
      logic [1:0] kind;
      logic [5:0] node;
      int length;
      kind = 2'($urandom_range(0, 3));
      node = 6'($urandom_range(0, 63));
      if (kind <= KIND_WRITE && node == NODE_ID)
        node = 6'h2a;
      length = (kind == KIND_READ || kind == KIND_WRITE_REPLY) ? 2 : 4;
      flits.push_back(header(kind, node, 4'($urandom), 4'($urandom)));
      for (int i = 1; i < length; i++)
        flits.push_back(16'($urandom));
      push_packet(flits);
    end
  endtask

  function automatic void forget_outstanding();
    for (int i = 0; i < 16; i++)
      outstanding[i] = 0;
    replies.delete();
  endfunction

  // monitor
  always @(negedge clk) begin
    for (int i = 4; i > 0; i--) begin
      slot_history[i] = slot_history[i-1];
      data_history[i] = data_history[i-1];
    end
    slot_history[0] = driven_slot;
    data_history[0] = ring_in_data;
    if (!rst_n) begin
      since_reset = 0;
      if (checking && ring_out_valid)
        fail("ring_out_valid high during ring reset");
      reply_length = 0;
      reply_count = 0;
    end else begin
      if (since_reset < 1000)
        since_reset++;
      if (checking)
        monitor_output();
    end
  end

  function automatic void monitor_output();
    bit due;
    bit maybe;
    due = slot_history[4] == SLOT_FORWARD;
    maybe = slot_history[4] == SLOT_MAYBE && ring_out_valid && ring_out_data === data_history[4] && reply_length == 0;
    if (due) begin
      if (reply_length != 0)
        fail("reply overlaps a forwarded flit");
      if (!ring_out_valid)
        fail($sformatf("forwarded flit %04h lost", data_history[4]));
      else if (ring_out_data !== data_history[4])
        fail($sformatf("forwarded flit %04h, expected %04h four cycles after it arrived", ring_out_data, data_history[4]));
      else
        forwarded++;
      reply_length = 0;
      reply_count = 0;
    end else if (maybe) begin
      forwarded++;
    end else if (ring_out_valid) begin
      if (reply_length == 0) begin
        logic [1:0] kind;
        kind = ring_out_data[15:14];
        for (int i = 1; i <= 4; i++)
          if (slot_history[i] == SLOT_FORWARD)
            fail($sformatf("reply starts %0d cycles after a flit to forward arrived", i));
        if (kind != KIND_READ_REPLY && kind != KIND_WRITE_REPLY)
          fail($sformatf("flit %04h on ring_out is neither forwarded nor a reply", ring_out_data));
        else if (ring_out_data[13:8] != NODE_ID)
          fail($sformatf("reply header %04h names node %0d", ring_out_data, ring_out_data[13:8]));
        reply_length = kind == KIND_READ_REPLY ? 4 : 2;
        reply_count = 0;
      end
      reply_flits[reply_count] = ring_out_data;
      reply_count++;
      if (reply_count == reply_length)
        finish_reply();
    end else if (reply_length != 0) begin
      fail($sformatf("reply cut after %0d flits", reply_count));
      reply_length = 0;
      reply_count = 0;
    end
  endfunction

  function automatic void finish_reply();
    reply_t reply;
    reply.kind = reply_flits[0][15:14];
    reply.node = reply_flits[0][13:8];
    reply.tag = reply_flits[0][7:4];
    reply.status = reply_flits[0][3:0];
    reply.address = reply_flits[1];
    reply.data = reply_length == 4 ? {reply_flits[2], reply_flits[3]} : 32'h0;
    reply_length = 0;
    reply_count = 0;
    replies_seen++;
    if (!outstanding[reply.tag]) begin
      if (!lenient)
        fail($sformatf("reply with tag %0d that no request is waiting for", reply.tag));
    end else begin
      if (reply.address !== outstanding_address[reply.tag])
        fail($sformatf("reply tag %0d carries address %04h, request was %04h", reply.tag, reply.address,
                       outstanding_address[reply.tag]));
      if (replies.exists(int'(reply.tag)))
        fail($sformatf("second reply with tag %0d", reply.tag));
      replies[int'(reply.tag)] = reply;
    end
  endfunction

endmodule
