module cal_bist_seq (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tap_reset_pin_n,

  // control from the tap (tck domain)
  input  logic            mbist_start_toggle,
  input  logic [4:0]      mbist_select,
  output logic            mbist_status_toggle,
  output logic [69:0]     mbist_status,
  input  logic            mbist_status_ack,

  // partitions
  output logic            bist_start,
  input  logic [3:0]      bist_done,
  input  logic [3:0][4:0] bist_fail,
  input  logic [3:0][8:0] bist_fail_addr
);

  logic             tap_up;
  logic             tap_down;
  logic             start_sync;
  logic             start_seen;
  logic             status_ack_sync;
  logic             start_event;
  logic             armed;
  logic             complete;
  logic [4:0]       macro_mask;
  logic             done;
  logic [3:0][4:0]  fail;
  logic [3:0][11:0] first_fail;
  logic [3:0][4:0]  masked_fail;
  logic [3:0][11:0] first_fail_next;
  logic [69:0]      status_live;
  logic             refresh;
  logic             publish;

  // tap reset flag: the pin clears it at once, release comes through two flops
  cal_sync2 u_tap_up (
    .clk   (clk),
    .rst_n (tap_reset_pin_n),
    .d     (1'b1),
    .q     (tap_up)
  );

  // toggle synchronizers have no reset, so they are valid in the first cycle after a core reset
  cal_sync2 u_start (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_start_toggle),
    .q     (start_sync)
  );

  cal_sync2 u_status_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_status_ack),
    .q     (status_ack_sync)
  );

  // tap_down also reads 1 in the first cycle after a core reset, so the record below reloads then too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_down <= 1'b1;
    end else begin
      tap_down <= !tap_up;
    end
  end

  // start request: the record follows the toggle while either side is in reset
  assign start_event = !tap_down && start_sync != start_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else if (tap_down || start_event) begin
      start_seen <= start_sync;
    end
  end

  // results of each partition: fail bits of the selected macros and the first of them
  for (genvar k = 0; k < 4; k++) begin : g_result
    logic [4:0] failed;
    logic [4:0] selected;
    logic [4:0] lowest_failed;
    logic [4:0] lowest_selected;
    logic [2:0] first_macro;

    assign failed = bist_fail[k];
    assign selected = failed & macro_mask;
    assign lowest_failed = failed & ~(failed - 5'd1);
    assign lowest_selected = selected & ~(selected - 5'd1);

    always_comb begin
      case (lowest_selected)
        5'b00001: first_macro = 3'd0;
        5'b00010: first_macro = 3'd1;
        5'b00100: first_macro = 3'd2;
        5'b01000: first_macro = 3'd3;
        5'b10000: first_macro = 3'd4;
        default: first_macro = 3'd7;
      endcase
    end

    // the partition reports the address of its lowest failing macro only
    assign masked_fail[k] = selected;
    assign first_fail_next[k] = {first_macro, (selected != 5'b00000 && lowest_selected == lowest_failed) ? bist_fail_addr[k] : 9'd0};
  end

  // test sequence; bist_done is used only after it has been seen low in this test
  assign complete = bist_start && armed && bist_done == 4'b1111;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      armed <= 1'b0;
      macro_mask <= 5'b11111;
      done <= 1'b0;
      fail <= '0;
      first_fail <= {4{3'd7, 9'd0}};
    end else if (tap_down) begin
      bist_start <= 1'b0;
      armed <= 1'b0;
    end else if (start_event && !bist_start) begin
      bist_start <= 1'b1;
      armed <= 1'b0;
      macro_mask <= mbist_select == 5'b00000 ? 5'b11111 : mbist_select;
      done <= 1'b0;
      fail <= '0;
      first_fail <= {4{3'd7, 9'd0}};
    end else if (complete) begin
      bist_start <= 1'b0;
      armed <= 1'b0;
      done <= 1'b1;
      fail <= masked_fail;
      first_fail <= first_fail_next;
    end else if (bist_start && bist_done == 4'b0000) begin
      armed <= 1'b1;
    end
  end

  // status to the tap, one word per handshake
  assign status_live = {first_fail[3], first_fail[2], first_fail[1], first_fail[0],
                        fail[3], fail[2], fail[1], fail[0], bist_start, done};

  assign publish = status_ack_sync == mbist_status_toggle && (refresh || status_live != mbist_status);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_status_toggle <= 1'b0;
      mbist_status <= {{4{3'd7, 9'd0}}, 22'd0};
      refresh <= 1'b1;
    end else begin
      if (publish) begin
        mbist_status_toggle <= !mbist_status_toggle;
        mbist_status <= status_live;
      end
      // a tap reset clears its copy, so the word is sent again afterwards
      if (tap_down) begin
        refresh <= 1'b1;
      end else if (publish) begin
        refresh <= 1'b0;
      end
    end
  end

endmodule
