  // sustained integration with every correlator busy, then solve and weights
  task automatic test_workload();
    logic [31:0] data;
    int words;
    realtime start;
    bring_up();
    load_case("workload");
    write_case_config();
    u_beam.valid_percent = 90;
    words = 0;
    for (int n = 0; n < case_integrations(); n++) begin
      load_integration(n);
      expect_case_weights(n);
      start = $realtime;
      start_integration(case_rounds(), 0);
      if (n == 0)
        $display("FIGURE integration_start_ns %0d", int'(u_vectors.stream_start_ns));
      wait_integration_done(3.0e6, $sformatf("workload integration %0d", n));
      if (n == 0)
        $display("FIGURE integration_end_ns %0d", int'(u_vectors.stream_end_ns));
      check_case_layout(n);
      check_case_status(n, 1, $sformatf("workload integration %0d", n));
      words += int'(case_header[8 + 4 * n + 3]);
    end
    u_ring.read_ok(partition_address(0, STEP_CYCLES), data);
    $display("FIGURE vector_step_cycles %0d", data[7:0]);
    $display("FIGURE correlator_lanes %0d", lanes);
    check_top_counters(words, "workload");
    for (int k = 0; k < 4; k++)
      u_ring.read_expect(partition_address(k, INTEGRATIONS), 32'(case_integrations()), "workload");
    check_jones(case_integrations() - 1, 0, "workload");
    check(u_beam.passed > 1000, $sformatf("only %0d beam words passed", u_beam.passed));
  endtask

  // each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_reset_alone();
    logic [31:0] data;
    logic [3:0] status;
    logic [3:0] tag;
    reply_t reply;
    bit got;
    bring_up();
    u_ring.write_ok(SCRATCH, 32'h5EED_0001);
    load_case("r1");
    write_case_config();

    // core reset while weights leave, with a ring access to a core register in flight
    load_integration(0);
    expect_case_weights(0);
    start_integration(case_rounds(), 0);
    while (u_weights.received < 40)
      core_cycles(1);
    u_ring.send_request(KIND_READ, partition_address(1, ROUNDS), '0, tag);
    ring_cycles(3);
    pulse_core_with_first_access(tag);
    u_ring.read_expect(SCRATCH, 32'h5EED_0001, "SCRATCH across a core reset");
    for (int k = 0; k < 4; k++)
      check_partition_defaults(k, "after core reset alone");
    check_top_counters(0, "after core reset alone");

    // the interrupted integration again: every subband starts from identity
    write_case_config();
    run_case_integration(0, 0, "r1 integration 0 after core reset");

    // ring reset while the next integration runs
    load_integration(1);
    u_ring.write_ok(BROADCAST | 16'(CTRL), 32'h4);
    expect_case_weights(1);
    start_integration(case_rounds(), 0);
    core_cycles(300);
    u_ring.send_request(KIND_WRITE, partition_address(2, MEM_SELECT), 32'h0000_0123, tag);
    ring_cycles(2);
    pulse_ring_with_first_access();
    u_ring.read_expect(SCRATCH, 32'h0, "SCRATCH after ring reset");
    u_ring.read_expect(RING_STATUS, 32'h0, "RING_STATUS after ring reset");
    u_ring.read_ok(partition_address(2, MEM_SELECT), data);
    check(data == 32'h0 || data == 32'h123, $sformatf("MEM_SELECT %08h after a ring reset during its write", data));

    // trst_n in the middle of a data register scan, while the solve runs
    fork
      begin
        logic [127:0] out;
        u_tap.instruction(IR_MBIST_STATUS);
        u_tap.shift_dr(70, '0, out);
      end
      begin
        #(tck_period * 19.3);
        trst_n = 0;
      end
    join
    pulse_tap_with_first_access();
    wait_integration_done(3.0e6, "r1 integration 1 across ring and TAP resets");
    check_case_status(1, 1, "r1 integration 1 across ring and TAP resets");
  endtask

  // core reset with a beam word and a ring access in the first cycle after it
  task automatic pulse_core_with_first_access(logic [3:0] in_flight);
    logic [3:0] tag;
    reply_t reply;
    bit got;
    logic [31:0] data;
    logic [3:0] status_scratch;
    rst_core_n = 0;
    u_weights.flush();
    u_ring.wait_reply(in_flight, 20000.0, reply, got);
    check(got && (reply.status == STATUS_CORE_RESET || reply.status == STATUS_DONE),
          $sformatf("read in flight over a core reset: got %0d status %0d", got, reply.status));
    u_ring.read(partition_address(0, ROUNDS), data, status_scratch);
    check(status_scratch == STATUS_CORE_RESET, $sformatf("core register read during core reset: status %0d",
                                                         status_scratch));
    u_ring.read_ok(RING_STATUS, data);
    check(data[0] == 1'b1, $sformatf("RING_STATUS %08h during core reset", data));
    u_tap.read_idcode("during core reset");
    #(250.0);
    u_beam.valid_percent = 100;
    @(posedge clk_ring);
    u_ring.send_request(KIND_READ, partition_address(2, ROUNDS), '0, tag);
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1;
    core_cycles(4);
    u_beam.valid_percent = 70;
    u_ring.wait_reply(tag, 20000.0, reply, got);
    check(got, "no reply to a read sent in the first cycle after core reset");
    check(reply.status == STATUS_CORE_RESET || (reply.status == STATUS_DONE && reply.data == RESET_ROUNDS),
          $sformatf("read in the first cycle after core reset: status %0d data %08h", reply.status, reply.data));
    u_ring.read_expect(partition_address(2, ROUNDS), RESET_ROUNDS, "second read after core reset");
  endtask

  // ring reset with a read request in the first ring cycle after it; it is served whole or ignored
  task automatic pulse_ring_with_first_access();
    logic [3:0] tag;
    reply_t reply;
    bit got;
    rst_ring_n = 0;
    u_ring.forget_outstanding();
    #(250.0);
    @(posedge clk_ring);
    u_ring.send_request(KIND_READ, SCRATCH, '0, tag);
    #(2.0 + ring_period * $urandom_range(5, 80) / 100.0);
    rst_ring_n = 1;
    u_ring.wait_reply(tag, 2000.0, reply, got);
    check(!got || (reply.status == STATUS_DONE && reply.data == 32'h0),
          $sformatf("read in the first cycle after ring reset: status %0d data %08h", reply.status, reply.data));
  endtask

  // trst_n with TMS low from the first tck edge after it; the controller may hold Test-Logic-Reset for two
  // more edges while its reset synchronizer releases
  task automatic pulse_tap_with_first_access();
    trst_n = 0;
    #(250.0);
    @(posedge tck);
    #(tck_period * $urandom_range(5, 40) / 100.0);
    trst_n = 1;
    u_tap.idle(3);
    u_tap.read_idcode("first access after trst_n");
    u_tap.instruction(IR_IDCODE);
    u_tap.read_idcode("IDCODE instruction after trst_n");
  endtask

  // resets of exactly the minimum length, from a random start
  task automatic test_reset_min();
    logic [31:0] data;
    int handshake;
    enable_checks(0);
    u_ring.push_foreign(3);
    #0.01;
    pulse_resets(1, 1, 1, 200.0);
    ring_cycles(6);
    enable_checks(1);
    u_tap.reset_logic();
    u_tap.read_idcode("after all resets at minimum length");
    check_identity();
    for (int k = 0; k < 4; k++)
      check_partition_defaults(k, "after all resets at minimum length");
    u_ring.read_expect(SCRATCH, 32'h0, "SCRATCH after reset");

    // each alone
    u_ring.write_ok(SCRATCH, 32'hC0DE_0001);
    u_ring.write_ok(BROADCAST | 16'(TOLERANCE), 32'h77);
    pulse_resets(1, 0, 0, 200.0);
    ring_cycles(8);
    u_ring.read_expect(SCRATCH, 32'hC0DE_0001, "SCRATCH after core reset at minimum length");
    u_ring.read_expect(partition_address(3, TOLERANCE), RESET_TOLERANCE, "core reset at minimum length");
    u_ring.write_ok(BROADCAST | 16'(TOLERANCE), 32'h78);
    pulse_resets(0, 1, 0, 200.0);
    ring_cycles(8);
    u_ring.read_expect(SCRATCH, 32'h0, "SCRATCH after ring reset at minimum length");
    u_ring.read_expect(partition_address(3, TOLERANCE), 32'h78, "ring reset at minimum length");
    pulse_resets(0, 0, 1, 200.0);
    u_tap.idle(3);
    u_tap.read_idcode("after trst_n at minimum length");

    // each reset in each core cycle of a ring-to-core write
    measure_handshake(handshake);
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay <= handshake + 4; delay++)
        reset_during_write(kind == 0 || kind == 2, kind == 1 || kind == 2, delay, 200.0);

    // function after it all
    load_case("singular");
    write_case_config();
    run_case_integration(0, 0, "singular after minimum resets");
  endtask

  // core cycles from the first flit of a write request to its reply
  task automatic measure_handshake(output int cycles);
    realtime start;
    logic [3:0] tag;
    reply_t reply;
    bit got;
    @(posedge clk_ring);
    start = $realtime;
    u_ring.send_request(KIND_WRITE, partition_address(1, ROUNDS), 32'd3, tag);
    u_ring.wait_reply(tag, 20000.0, reply, got);
    check(got && reply.status == STATUS_DONE, "write for the handshake measurement");
    cycles = int'(($realtime - start) / core_period) + 1;
    $display("ring write: %0d clk_core cycles from the first flit to the reply", cycles);
  endtask

  // a write to a core register with resets starting delay core cycles after its first flit
  task automatic reset_during_write(bit core, bit ring, int delay, realtime length_ns);
    logic [3:0] tag;
    reply_t reply;
    bit got;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    int k;
    k = delay % 4;
    u_ring.read_ok(partition_address(k, ROUNDS), previous);
    value = 32'(8'($urandom_range(2, 255)));
    @(posedge clk_ring);
    u_ring.send_request(KIND_WRITE, partition_address(k, ROUNDS), value, tag);
    #(2.0 + core_period * delay);
    fork
      pulse_resets(core, ring, 0, length_ns);
      if (!ring) u_ring.wait_reply(tag, 20000.0, reply, got);
    join
    if (!ring)
      check(got && (reply.status == STATUS_DONE || reply.status == STATUS_CORE_RESET),
            $sformatf("write with core reset %0d cycles in: got %0d status %0d", delay, got, reply.status));
    ring_cycles(8);
    u_ring.read_ok(partition_address(k, ROUNDS), data);
    if (core)
      check(data == RESET_ROUNDS, $sformatf("ROUNDS %08h after core reset %0d cycles into its write (ring reset %0d)",
                                            data, delay, ring));
    else
      check(data == previous || data == value, $sformatf("ROUNDS %08h after ring reset %0d cycles into a write of %08h over %08h",
                                                       data, delay, value, previous));
    if (ring)
      u_ring.read_expect(SCRATCH, 32'h0, "SCRATCH after ring reset");
  endtask

  bit stalls_done;

  // random back-pressure on the weight port and gaps in the vectors; the band channel map case
  task automatic test_backpressure();
    int words;
    bring_up();
    load_case("channel_map");
    write_case_config();
    stalls_done = 0;
    fork
      begin
        while (!stalls_done) begin
          u_weights.ready_percent = 100 * int'($urandom_range(0, 4)) / 4;
          core_cycles($urandom_range(20, 200));
        end
      end
      begin
        run_case_integration(0, 12, "channel map under back-pressure");
        stalls_done = 1;
      end
    join
    u_weights.ready_percent = 100;
    words = int'(case_header[11]);
    check(u_weights.received == words, $sformatf("%0d weight words received, expected %0d", u_weights.received, words));
    check_top_counters(words, "back-pressure");
  endtask

  // ring node, register file and bridge
  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] errors_before;
    logic [3:0] status;
    logic [3:0] first;
    logic [3:0] second;
    reply_t reply;
    bit got;
    bring_up();

    // ring node registers
    u_ring.read_expect(SCRATCH, 32'h0, "SCRATCH after reset");
    u_ring.read_expect(RING_STATUS, 32'h0, "RING_STATUS after reset");
    foreach (scratch_patterns[i]) begin
      u_ring.write_ok(SCRATCH, scratch_patterns[i]);
      u_ring.read_expect(SCRATCH, scratch_patterns[i], "SCRATCH");
    end
    u_ring.read(16'h7123, data, status);
    check(status == STATUS_BAD_ADDRESS, $sformatf("read of 7123: status %0d", status));
    u_ring.write(16'hF000, 32'h1, status);
    check(status == STATUS_BAD_ADDRESS, $sformatf("write of F000: status %0d", status));

    // partition and top registers
    u_ring.read_expect(TOP_STATUS, 32'h0, "TOP_STATUS");
    u_ring.read_expect(WEIGHT_WORDS, 32'h0, "WEIGHT_WORDS");
    for (int k = 0; k < 4; k++)
      check_partition_defaults(k, "after reset");
    for (int k = 0; k < 4; k++) begin
      u_ring.write_ok(partition_address(k, ROUNDS), 32'hFFFF_FF00 | 32'(k + 5));
      u_ring.write_ok(partition_address(k, MAX_ITER), 32'hFFFF_FFE0 | 32'(k + 1));
      u_ring.write_ok(partition_address(k, TOLERANCE), 32'hABCD_0000 | 32'(k * 16'h1111));
      u_ring.write_ok(partition_address(k, FLOOR_G), 32'h8000_0001 + 32'(k));
      u_ring.write_ok(partition_address(k, FLOOR_J), 32'h0102_0304 + 32'(k));
      u_ring.write_ok(partition_address(k, B_XX), 32'h5555_2000 + 32'(k));
      u_ring.write_ok(partition_address(k, B_YY), 32'hAAAA_1000 + 32'(k));
      u_ring.write_ok(partition_address(k, B_XY), 32'hF00D_0BAD + 32'(k));
      u_ring.write_ok(partition_address(k, MEM_SELECT), 32'hFFFF_F000 | 32'(k * 16'h321));
      u_ring.write_ok(partition_address(k, STATUS), 32'hFFFF_FFFF);
      u_ring.write_ok(partition_address(k, 8'hFF), 32'hFFFF_FFFF);
    end
    for (int k = 0; k < 4; k++) begin
      u_ring.read_expect(partition_address(k, ROUNDS), 32'(k + 5), "ROUNDS field");
      u_ring.read_expect(partition_address(k, MAX_ITER), 32'(k + 1), "MAX_ITER field");
      u_ring.read_expect(partition_address(k, TOLERANCE), 32'(k * 16'h1111), "TOLERANCE field");
      u_ring.read_expect(partition_address(k, FLOOR_G), 32'h8000_0001 + 32'(k), "FLOOR_G");
      u_ring.read_expect(partition_address(k, FLOOR_J), 32'h0102_0304 + 32'(k), "FLOOR_J");
      u_ring.read_expect(partition_address(k, B_XX), 32'h2000 + 32'(k), "B_XX field");
      u_ring.read_expect(partition_address(k, B_YY), 32'h1000 + 32'(k), "B_YY field");
      u_ring.read_expect(partition_address(k, B_XY), 32'hF00D_0BAD + 32'(k), "B_XY");
      u_ring.read_expect(partition_address(k, MEM_SELECT), 32'(k * 16'h321) & 32'hFFF, "MEM_SELECT field");
      u_ring.read_expect(partition_address(k, STATUS), 32'h0, "STATUS after a write");
      u_ring.read_expect(partition_address(k, 8'hFF), 32'h0, "unused partition address");
      u_ring.read_expect(partition_address(k, CTRL), 32'h0, "CTRL");
    end
    u_ring.read_expect(BROADCAST | 16'(B_XY), 32'hF00D_0BAD, "broadcast read");
    u_ring.write_ok(BROADCAST | 16'(TOLERANCE), 32'h0000_4321);
    for (int k = 0; k < 4; k++)
      u_ring.read_expect(partition_address(k, TOLERANCE), 32'h4321, "broadcast write");

    // a second request before the first is answered gets busy and is not performed
    u_ring.read_ok(RING_STATUS, data);
    errors_before = data;
    u_ring.write_ok(SCRATCH, 32'h1111_2222);
    u_ring.send_request(KIND_READ, partition_address(3, TOLERANCE), '0, first);
    u_ring.send_request(KIND_WRITE, SCRATCH, 32'h3333_4444, second);
    u_ring.wait_reply(second, 20000.0, reply, got);
    check(got && reply.kind == KIND_WRITE_REPLY && reply.status == STATUS_BUSY,
          $sformatf("second request back to back: got %0d kind %0d status %0d", got, reply.kind, reply.status));
    u_ring.wait_reply(first, 20000.0, reply, got);
    check(got && reply.status == STATUS_DONE && reply.data == 32'h4321,
          $sformatf("first request back to back: got %0d status %0d data %08h", got, reply.status, reply.data));
    u_ring.read_expect(SCRATCH, 32'h1111_2222, "SCRATCH after a busy write");
    u_ring.send_request(KIND_WRITE, partition_address(0, TOLERANCE), 32'h99, first);
    u_ring.send_request(KIND_READ, partition_address(1, TOLERANCE), '0, second);
    u_ring.wait_reply(second, 20000.0, reply, got);
    check(got && reply.kind == KIND_READ_REPLY && reply.status == STATUS_BUSY,
          $sformatf("read after a write back to back: got %0d kind %0d status %0d", got, reply.kind, reply.status));
    u_ring.wait_reply(first, 20000.0, reply, got);
    check(got && reply.status == STATUS_DONE, "write answered after a busy reply");
    u_ring.read_expect(partition_address(0, TOLERANCE), 32'h99, "write before a busy request");
    u_ring.read_ok(RING_STATUS, data);
    check(data[15:8] == errors_before[15:8] + 8'd2 && data[1:0] == 2'b00,
          $sformatf("RING_STATUS %08h after two busy replies, was %08h", data, errors_before));

    // forwarding among own requests
    for (int i = 0; i < 6; i++) begin
      u_ring.push_foreign(5);
      u_ring.read_expect(partition_address(i % 4, TOLERANCE), i % 4 == 0 ? 32'h99 : 32'h4321, "read among forwarded packets");
      u_ring.push_foreign(3);
      u_ring.write_ok(SCRATCH, 32'(i));
    end
    u_ring.wait_sent();
    ring_cycles(8);
    check(u_ring.forwarded > 100, $sformatf("only %0d flits forwarded", u_ring.forwarded));

    // a reply waits for a gap of four cycles
    u_ring.send_request(KIND_READ, partition_address(2, B_XY), '0, first);
    u_ring.push_foreign(60);
    u_ring.wait_reply(first, 40000.0, reply, got);
    check(got && reply.status == STATUS_DONE && reply.data == 32'hF00D_0BAF,
          $sformatf("read held behind forwarded traffic: got %0d status %0d data %08h", got, reply.status, reply.data));
    check(u_ring.transmit.size() == 0, "reply left before the forwarded traffic ended");

    // REG_READ of the TAP meets ring accesses of the same register
    fork
      begin
        logic [31:0] tap_data;
        bit valid;
        u_tap.reg_read(SCRATCH, tap_data, valid);
        check(valid && (tap_data == 32'd5 || tap_data[31:4] == 28'hFACE_000),
              $sformatf("REG_READ of SCRATCH during ring writes: valid %0d data %08h", valid, tap_data));
      end
      begin
        #(2800.0);
        for (int i = 0; i < 8; i++)
          u_ring.write_ok(SCRATCH, 32'hFACE_0000 + 32'(i));
      end
    join
    u_ring.read_expect(SCRATCH, 32'hFACE_0007, "SCRATCH after REG_READ");
    ring_refusals();

    // core reset during a register access ends it with status core in reset, without a hang
    for (int delay = 0; delay < 60; delay += 3)
      reset_during_write(1, 0, delay, 300.0);
    for (int delay = 1; delay < 60; delay += 3)
      reset_during_write(0, 1, delay, 300.0);
    u_ring.read_ok(RING_STATUS, data);
    check(data[0] == 1'b0, $sformatf("RING_STATUS %08h after the core left reset", data));

    // the error count saturates, and a ring reset clears it
    for (int i = 0; i < 256; i++)
      push_cut(KIND_READ, 4'(i), SCRATCH, 1);
    u_ring.wait_sent();
    u_ring.read_ok(RING_STATUS, data);
    check(data[15:8] == 8'hFF, $sformatf("RING_STATUS %08h after 256 cut requests", data));
    odd_access_ring_reset();
    u_ring.read_expect(RING_STATUS, 32'h0, "RING_STATUS after ring reset");
  endtask

  // a request of this node cut after length flits
  task automatic push_cut(logic [1:0] kind, logic [3:0] tag, logic [15:0] address, int length);
    logic [15:0] flits [$];
    flits.push_back(u_ring.header(kind, NODE_ID, tag, 4'd0));
    if (length > 1)
      flits.push_back(address);
    if (length > 2)
      flits.push_back(16'h0BAD);
    u_ring.push_packet(flits);
  endtask

  // unused node addresses, requests cut short, and a request that finds both reply slots full
  task automatic ring_refusals();
    logic [31:0] earlier;
    logic [31:0] data;
    logic [3:0] first;
    logic [3:0] second;
    logic [3:0] third;
    reply_t reply;
    bit got;

    // read-only and unused addresses of the node
    u_ring.write_ok(SCRATCH, 32'h600D_CAFE);
    u_ring.read_ok(RING_STATUS, earlier);
    u_ring.read_expect(16'h0003, 32'h0, "unused ring node address");
    u_ring.read_expect(16'h00FF, 32'h0, "unused ring node address");
    u_ring.write_ok(NODE_INFO, 32'hFFFF_FFFF);
    u_ring.write_ok(RING_STATUS, 32'hFFFF_FFFF);
    u_ring.write_ok(16'h0040, 32'hFFFF_FFFF);
    u_ring.read_expect(NODE_INFO, {16'hCA10, 2'b00, NODE_ID, 8'h01}, "NODE_INFO after a write");
    u_ring.read_expect(RING_STATUS, earlier, "RING_STATUS after a write");
    u_ring.read_expect(SCRATCH, 32'h600D_CAFE, "SCRATCH after writes to other node addresses");

    // A cut request gets no reply; the monitor fails on any reply whose tag nobody waits for.
    push_cut(KIND_WRITE, 4'hE, SCRATCH, 3);
    push_cut(KIND_READ, 4'hF, SCRATCH, 1);
    push_cut(KIND_WRITE, 4'hD, partition_address(1, TOLERANCE), 2);
    u_ring.idle(40);
    u_ring.wait_sent();
    u_ring.read_expect(SCRATCH, 32'h600D_CAFE, "SCRATCH after a cut write");
    u_ring.read_expect(partition_address(1, TOLERANCE), 32'h4321, "TOLERANCE after a cut write");
    u_ring.read_ok(RING_STATUS, data);
    check(data[15:8] == earlier[15:8] + 8'd3, $sformatf("RING_STATUS %08h after three cut requests, was %08h", data,
                                                       earlier));

    // the second request gets busy, the third finds both reply slots full and is dropped
    earlier = data;
    u_ring.send_request(KIND_READ, partition_address(2, TOLERANCE), '0, first);
    u_ring.send_request(KIND_READ, SCRATCH, '0, second, 0);
    u_ring.send_request(KIND_READ, NODE_INFO, '0, third);
    u_ring.wait_reply(second, 20000.0, reply, got);
    check(got && reply.kind == KIND_READ_REPLY && reply.status == STATUS_BUSY && reply.data == 32'h0,
          $sformatf("second of three requests: got %0d kind %0d status %0d data %08h", got, reply.kind, reply.status,
                    reply.data));
    u_ring.wait_reply(first, 20000.0, reply, got);
    check(got && reply.status == STATUS_DONE && reply.data == 32'h4321,
          $sformatf("first of three requests: got %0d status %0d data %08h", got, reply.status, reply.data));
    u_ring.wait_reply(third, 2000.0, reply, got);
    check(!got, $sformatf("third request answered with status %0d although both reply slots were full",
                          reply.status));
    u_ring.read_ok(RING_STATUS, data);
    check(data[15:8] == earlier[15:8] + 8'd2, $sformatf("RING_STATUS %08h after a busy and a dropped request, was %08h",
                                                       data, earlier));
  endtask

  logic [31:0] scratch_patterns [4] = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000};

  // a ring reset after an odd number of bridge accesses, the last a start; nothing may be repeated
  task automatic odd_access_ring_reset();
    logic [31:0] data;
    pulse_resets(0, 1, 0, 300.0);
    ring_cycles(8);
    u_vectors.pause();
    u_ring.write_ok(partition_address(0, MAX_ITER), 32'd1);
    u_ring.write_ok(partition_address(0, ROUNDS), 32'd1);
    u_ring.write_ok(partition_address(0, CTRL), 32'h2);
    pulse_resets(0, 1, 0, 300.0);
    ring_cycles(8);
    read_state(0, data);
    check(data[2:0] == 3'd1, $sformatf("partition 0 STATUS %08h, expected waiting for sof", data));
    read_state(1, data);
    check(data[2:0] == 3'd0, $sformatf("partition 1 STATUS %08h, expected idle", data));
    u_ring.read_expect(partition_address(0, MAX_ITER), 32'd1, "after odd accesses and ring reset");
    u_ring.read_expect(partition_address(0, ROUNDS), 32'd1, "after odd accesses and ring reset");
    u_weights.accept_any = 1;
    u_vectors.line_count = 0;
    u_vectors.start_stream(1, step, 0);
    while (!u_vectors.samples_done())
      core_cycles(64);
    do begin
      ring_cycles(50);
      read_state(0, data);
    end while (data[2:0] != 3'd0);
    core_cycles(4000);
    read_state(0, data);
    check(data[2:0] == 3'd0, $sformatf("partition 0 STATUS %08h: a start was repeated after the ring reset", data));
    u_ring.read_expect(partition_address(0, INTEGRATIONS), 32'd1, "integrations after odd accesses and ring reset");
    u_ring.read_expect(partition_address(1, INTEGRATIONS), 32'd0, "partition 1 integrations");
    u_weights.accept_any = 0;
    note_inversion(4'b0001);
  endtask

  // TAP, memory self-test and identity restart
  task automatic test_bist();
    logic [127:0] out;
    logic [69:0] status;
    logic [31:0] data;
    logic [3:0] captured;
    bit valid;
    watchdog_ns = 6.0e6;
    bring_up();

    // TAP basics
    u_tap.read_idcode("after Test-Logic-Reset");
    u_tap.instruction(IR_BYPASS);
    u_tap.shift_dr(16, 128'h0000_0000_0000_0000_0000_0000_0000_B5C3, out);
    check(out[15:0] == 16'h6B86, $sformatf("BYPASS shifted out %04h, expected 6B86", out[15:0]));
    u_tap.instruction(4'b0101);
    u_tap.shift_dr(8, 128'hA6, out);
    check(out[7:0] == 8'h4C, $sformatf("unused instruction shifted out %02h, expected BYPASS", out[7:0]));
    u_tap.instruction(IR_IDCODE);
    u_tap.read_idcode("IDCODE instruction");

    // scans through Pause, and Capture to Update without a shift
    u_tap.instruction(IR_BYPASS);
    u_tap.shift_paused(1, 4, {124'h0, IR_IDCODE}, 2, 3, 1, out);
    check(out[3:0] == 4'b0001, $sformatf("instruction register captured %04b through Pause-IR", out[3:0]));
    u_tap.shift_paused(0, 32, '0, 13, 4, 1, out);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE %08h through Pause-DR", out[31:0]));
    u_tap.shift_paused(0, 32, '0, 31, 1, 0, out);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE %08h with Pause-DR before its last bit", out[31:0]));
    u_tap.instruction(IR_BYPASS);
    u_tap.capture_only(1);
    u_tap.read_idcode("instruction 0001 captured and updated without a shift");
    u_tap.capture_only(0);
    u_tap.read_idcode("IDCODE after Capture-DR to Update-DR");
    u_ring.write_ok(SCRATCH, 32'h1234_5678);
    u_tap.reg_read(SCRATCH, data, valid);
    check(valid && data == 32'h1234_5678, $sformatf("REG_READ SCRATCH: valid %0d data %08h", valid, data));
    u_tap.reg_read(NODE_INFO, data, valid);
    check(valid && data == {16'hCA10, 2'b00, NODE_ID, 8'h01}, $sformatf("REG_READ NODE_INFO: valid %0d data %08h", valid, data));
    u_tap.mbist_control(8'b0000_0110);
    u_tap.shift_dr(8, 128'h06, out);
    check(out[7:0] == 8'h06, $sformatf("MBIST_CTRL captured %02h, expected 06", out[7:0]));
    u_tap.mbist_control(8'b0000_0000);
    u_tap.mbist_status(status);
    check(status[1:0] == 2'b00 && status[21:2] == '0, $sformatf("MBIST_STATUS %018h before any test", status));

    // start requested during an integration is held until every partition is idle
    load_case("r2");
    write_case_config();
    load_integration(0);
    expect_case_weights(0);
    start_integration(case_rounds(), 0);
    core_cycles(500);
    u_tap.mbist_control(8'b0000_0001);
    while (u_weights.pending() > 0 && $realtime < watchdog_ns) begin
      logic [31:0] partition_status;
      read_state(int'($urandom_range(0, 3)), partition_status);
      if (u_weights.pending() > 0)
        check(partition_status[2:0] != 3'd5 && partition_status[4] == 1'b0,
              $sformatf("BIST running with weights still to send, STATUS %08h", partition_status));
    end
    check_case_status(0, 1, "r2 with BIST requested");
    wait_bist_done("BIST after the integration");
    u_tap.mbist_control(8'b0000_0000);

    // a second test right after the first: its start clears done, and busy stays up until it ends
    u_tap.mbist_control(8'b0000_0001);
    u_tap.mbist_status(status);
    check(status[1:0] == 2'b10, $sformatf("MBIST_STATUS %018h at a start right after a completed test: busy and not done expected",
                                          status));
    read_state(1, data);
    check(data[2:0] == 3'd5 && data[4], $sformatf("partition 1 STATUS %08h in the second test", data));
    wait_bist_done("second BIST right after the first");
    u_tap.mbist_control(8'b0000_0000);

    // identity after BIST
    run_case_integration(0, 0, "r2 after BIST");

    // a test aborted by trst_n also restarts from identity; started after a completed test, it clears done
    // and shows busy until it ends
    u_tap.mbist_control(8'b0000_0001);
    core_cycles(400);
    read_state(2, data);
    check(data[2:0] == 3'd5 && data[4], $sformatf("partition 2 STATUS %08h during BIST", data));
    u_tap.mbist_status(status);
    check(status[1:0] == 2'b10, $sformatf("MBIST_STATUS %018h during a second test: busy and not done expected",
                                          status));
    u_ring.write_ok(partition_address(2, MEM_SELECT), 32'h0000_0005);
    u_ring.read_expect(partition_address(2, MEM_DATA_LO), 32'h0, "MEM_DATA_LO during BIST");
    pulse_resets(0, 0, 1, 300.0);
    u_tap.reset_logic();
    u_tap.mbist_status(status);
    check(status[1] == 1'b0, $sformatf("MBIST_STATUS %018h after trst_n", status));
    core_cycles(50);
    read_state(2, data);
    check(data[2:0] == 3'd0 && !data[4], $sformatf("partition 2 STATUS %08h after BIST aborted", data));
    run_case_integration(0, 0, "r2 after BIST aborted by trst_n");

    // trst_n from zero to six core cycles after the Update-DR, with other select and algorithm codes
    for (int i = 0; i < 24; i++) begin
      u_tap.mbist_control({2'(i), 5'(i % 31 + 1), 1'b1});
      #(core_period * i / 4.0);
      pulse_resets(0, 0, 1, 200.0);
      u_tap.reset_logic();
      core_cycles(30);
      read_state(i % 4, data);
      check(data[2:0] == 3'd0 && !data[4], $sformatf("partition %0d STATUS %08h after trst_n %0d quarter cycles into BIST",
                                                     i % 4, data, i));
    end
    u_tap.mbist_status(status);
    check(status[1:0] == 2'b00, $sformatf("MBIST_STATUS %018h after the aborted starts", status));
    read_meets_bist();
  endtask

  // A memory read that meets the start of BIST is answered with the word or with 0. The read leaves four tck
  // cycles before the Update-DR of MBIST_CTRL, about its lead over the start, and 1.6 ns later in each pass.
  task automatic read_meets_bist();
    logic [31:0] word;
    logic [31:0] data;
    logic [3:0] tag;
    reply_t reply;
    bit got;
    u_ring.write_ok(partition_address(0, MEM_SELECT), 32'h0000_0010);
    for (int i = 0; i < 24; i++) begin
      u_ring.read_ok(partition_address(0, MEM_DATA_LO), word);
      fork
        u_tap.mbist_control(8'b0000_0001);
        begin
          @(negedge tck);
          repeat (19) @(posedge tck);
          #(1.6 * i);
          u_ring.send_request(KIND_READ, partition_address(0, MEM_DATA_LO), '0, tag);
        end
      join
      u_ring.wait_reply(tag, 20000.0, reply, got);
      check(got && reply.status == STATUS_DONE && (reply.data == word || reply.data == 32'h0),
            $sformatf("memory read at the start of BIST: got %0d status %0d data %08h, word %08h", got, reply.status,
                      reply.data, word));
      pulse_resets(0, 0, 1, 200.0);
      u_tap.reset_logic();
      core_cycles(30);
      read_state(0, data);
      check(data[2:0] == 3'd0 && !data[4], $sformatf("partition 0 STATUS %08h after BIST aborted", data));
    end
  endtask

  task automatic wait_bist_done(string where);
    logic [69:0] status;
    realtime start;
    start = $realtime;
    do begin
      u_tap.idle(40);
      u_tap.mbist_status(status);
    end while (!status[0] && $realtime - start < 2.0e6);
    check(status[0] && !status[1], $sformatf("%s: MBIST_STATUS %018h, not done", where, status));
    check(status[21:2] == '0, $sformatf("%s: fail bits %05h", where, status[21:2]));
    for (int k = 0; k < 4; k++)
      check(status[22 + 12 * k +: 12] == 12'hE00, $sformatf("%s: partition %0d first failure %03h, expected E00", where,
                                                            k, status[22 + 12 * k +: 12]));
  endtask

  // saturating accumulators
  task automatic test_saturation();
    watchdog_ns = 8.0e6;
    bring_up();
    load_case("saturation");
    write_case_config();
    run_case_integration(0, 0, "saturation");
    check_accumulators(0, "", 0, 8, 0, "saturation");
  endtask

  // a singular element and an all-zero integration
  task automatic test_singular();
    watchdog_ns = 8.0e6;
    bring_up();
    load_case("singular");
    write_case_config();
    run_case_integration(0, 0, "singular");
    check_top_counters(int'(case_header[11]), "singular");
    load_case("zero_then_normal");
    write_case_config();
    u_ring.write_ok(BROADCAST | 16'(CTRL), 32'h4);
    run_case_integration(0, 0, "all-zero integration");
    run_case_integration(1, 0, "integration after the all-zero one");
    // TOLERANCE 0 ends no solve early: every subband runs MAX_ITER = 12 sweeps, past the eighth, which
    // the reset value of MAX_ITER and the other cases never reach (ITERATIONS 192 in every partition)
    load_case("long_solve");
    write_case_config();
    u_ring.write_ok(BROADCAST | 16'(CTRL), 32'h4);
    run_case_integration(0, 0, "twelve sweeps a subband");
  endtask

  // The smallest first-sweep change among the subbands of partition 0 in case r2 (subband 8). At this
  // TOLERANCE every subband still runs both sweeps, so the case's results hold, and a change that reads
  // low by a single step ends a solve one sweep early.
  localparam logic [31:0] R2_BOUNDARY_TOLERANCE = 32'h0000_3B25;

  // Words of one accumulator macro of partition 0, read while it solves, so that some reads wait behind a
  // read of the solver. The words stand still during a solve, so each must equal the case's.
  task automatic read_while_solving(int macro, string where);
    logic [31:0] status;
    logic [31:0] data;
    int address;
    int words_read;
    int mismatches;
    load_case_acc(0, 0, "");
    while (!u_vectors.samples_done() && $realtime < watchdog_ns)
      core_cycles(64);
    do
      read_state(0, status);
    while (status[2:0] != 3'd3 && status[2:0] != 3'd4 && $realtime < watchdog_ns);
    words_read = 0;
    mismatches = 0;
    address = 0;
    while (status[2:0] != 3'd0 && $realtime < watchdog_ns) begin
      address = (address + 37) % 448;
      u_ring.write_ok(partition_address(0, MEM_SELECT), {20'h0, 3'(macro), 9'(address)});
      for (int i = 0; i < 4; i++) begin
        u_ring.read_ok(partition_address(0, MEM_DATA_LO), data);
        words_read++;
        if (data !== case_acc[448 * macro + address]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: macro %0d address %0d reads %08h, expected %08h", where, macro, address, data,
                           case_acc[448 * macro + address]));
        end
      end
      read_state(0, status);
    end
    check(words_read > 40, $sformatf("%s: only %0d words read during the solve", where, words_read));
    $display("%s: %0d words of macro %0d read while solving, %0d of them differ", where, words_read, macro, mismatches);
  endtask

  // accumulator words after round 0 and after whole integrations
  task automatic test_accumulators();
    bring_up();
    load_case("r2");
    write_case_config();
    u_ring.write_ok(BROADCAST | 16'(ROUNDS), 32'd1);
    u_ring.write_ok(BROADCAST | 16'(MAX_ITER), 32'd0);
    load_integration(0);
    u_weights.accept_any = 1;
    start_integration(1, 0);
    wait_integration_done(3.0e6, "r2 stream with one round");
    note_inversion(4'b1111);
    u_weights.accept_any = 0;
    for (int k = 0; k < 4; k++)
      u_ring.read_expect(partition_address(k, ITERATIONS), 32'd16, "one sweep a subband with MAX_ITER 0");
    check_accumulators(0, "_round0", 0, 4, 16, "r2 after round 0");
    write_case_config();
    u_ring.write_ok(BROADCAST | 16'(CTRL), 32'h4);
    u_ring.write_ok(partition_address(0, TOLERANCE), R2_BOUNDARY_TOLERANCE);
    load_integration(0);
    expect_case_weights(0);
    start_integration(case_rounds(), 0);
    read_while_solving(1, "r2 solve");
    wait_integration_done(3.0e6, "r2");
    check_case_layout(0);
    check_case_status(0, 1, "r2 with partition 0 at its convergence boundary");
    u_ring.write_ok(partition_address(0, TOLERANCE), RESET_TOLERANCE);
    check_accumulators(0, "", 1, 4, 16, "r2");
    load_case("r1");
    write_case_config();
    u_ring.write_ok(BROADCAST | 16'(CTRL), 32'h4);
    run_case_integration(0, 0, "r1 integration 0");
    check_accumulators(0, "", 2, 8, 0, "r1 integration 0");
    run_case_integration(1, 0, "r1 integration 1");
    check_accumulators(1, "", 3, 8, 0, "r1 integration 1");
  endtask

  // In test mode the ring node runs on the top's shift clock. In capture all five gates pass every clk_core
  // edge, so flits of another node carrying a cycle count come out of the ring node with the count stepping
  // by one. In shift the top's flops take one edge in five, at one phase of the five-cycle round, and each
  // burst must start at the same phase, a capture between bursts included.
  task automatic forward_steps(int cycles, output int first_change, output int steps[$]);
    logic [15:0] last;
    int changes;
    first_change = -1;
    changes = 0;
    steps.delete();
    @(negedge clk_core);
    last = ring_out_data;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      u_ring.ring_in_valid = 1;
      u_ring.ring_in_data = {2'b10, 6'h3F, 8'(cycle)};
      @(posedge clk_core);
      #1;
      if (ring_out_data !== last) begin
        changes++;
        if (first_change < 0)
          first_change = cycle;
        // the first five changes empty the four-flit delay line and cross the restart of the count
        if (changes > 5)
          steps.push_back(int'(ring_out_data[7:0] - last[7:0]) & 255);
        last = ring_out_data;
      end
      @(negedge clk_core);
    end
  endtask

  // The ring node's output flops are scan flops (every flop but the phase counter is), so in a netlist with
  // chains they show chain data while scan_en is high, not forwarded flits. A shift burst is therefore judged
  // by when ring_out_data changes, not by what it holds: in the RTL, which has no chains, by the flits that
  // keep arriving; in a netlist, by the data that the last capture left in the chain shifting past, while
  // scan_in stays 0 (data shifted into a partition would reach its outputs, which the top's RTL reads in the
  // partition's own gate-level runs). Either way ring_out_data can change only on a pulse of the top's
  // shift clock. The cycles of the burst in which it changed are returned.
  task automatic shift_changes(int cycles, output int changed[$]);
    logic [15:0] last;
    changed.delete();
    @(negedge clk_core);
    last = ring_out_data;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      u_ring.ring_in_valid = 1;
      u_ring.ring_in_data = {2'b10, 6'h3F, 8'(cycle)};
      @(posedge clk_core);
      #1;
      if (ring_out_data !== last) begin
        changed.push_back(cycle);
        last = ring_out_data;
      end
      @(negedge clk_core);
    end
  endtask

  // The first change in the first round, every change at one phase of the five-cycle round, and somewhere
  // in the burst four changes in consecutive rounds (the top's clock pulses once in every round, not less
  // often; the flits that the delay line held from the capture can leave a round without a change at the
  // start of a burst); the phase is returned.
  function automatic int shift_phase(int changed[$], string burst);
    int phase;
    int run;
    int longest;
    check(changed.size() >= 4, $sformatf("%s: ring_out_data changed %0d times", burst, changed.size()));
    check(changed.size() > 0 && changed[0] <= 5, $sformatf("%s: first change in cycle %0d, not in the first round",
                                                         burst, changed.size() > 0 ? changed[0] : -1));
    phase = changed.size() > 0 ? changed[0] % 5 : -1;
    run = 0;
    longest = 0;
    foreach (changed[i]) begin
      check(changed[i] % 5 == phase, $sformatf("%s: ring_out_data changed in cycle %0d, off the phase of cycle %0d",
                                               burst, changed[i], changed[0]));
      run = i > 0 && changed[i] - changed[i - 1] == 5 ? run + 1 : 0;
      longest = run > longest ? run : longest;
    end
    check(longest >= 3, $sformatf("%s: at most %0d changes in consecutive rounds, not 4", burst, longest + 1));
    return phase;
  endfunction

  task automatic test_test_clocks();
    int first_capture;
    int steps[$];
    int changed[$];
    int first_phase;
    int second_phase;
    bring_up();
    enable_checks(0);
    u_ring.held_by_test = 1;
    u_ring.ring_in_valid = 0;
    test_mode = 1;
    scan_en = 0;
    core_cycles(40);

    forward_steps(40, first_capture, steps);
    check(first_capture > 0 && steps.size() > 25, $sformatf("capture: ring node forwarded %0d flits", steps.size()));
    foreach (steps[i])
      check(steps[i] == 1, $sformatf("capture: forwarded count steps by %0d, not every cycle", steps[i]));

    @(posedge clk_core);
    scan_en = 1;
    shift_changes(60, changed);
    first_phase = shift_phase(changed, "shift");

    // two capture pulses between bursts must not move the phase
    scan_en = 0;
    core_cycles(2);
    scan_en = 1;
    shift_changes(60, changed);
    second_phase = shift_phase(changed, "shift after a capture");
    check(second_phase == first_phase, $sformatf("shift: the second burst changes at phase %0d of the round, the first at %0d",
                                                 second_phase, first_phase));

    scan_en = 0;
    test_mode = 0;
    u_ring.held_by_test = 0;
    u_ring.ring_in_valid = 0;
  endtask

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "bist": test_bist();
      "saturation": test_saturation();
      "singular": test_singular();
      "accumulators": test_accumulators();
      "test_clocks": test_test_clocks();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask
