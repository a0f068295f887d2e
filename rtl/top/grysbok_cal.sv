module grysbok_cal #(
  parameter logic [5:0] NODE_ID = 6'h01
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         tck,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         trst_n,

  // filterbank vectors
  input  logic [511:0] vec_data,
  input  logic         vec_valid,
  input  logic         vec_sof,

  // beam bus
  input  logic [255:0] beam_in_data,
  input  logic         beam_in_valid,
  output logic [255:0] beam_out_data,
  output logic         beam_out_valid,

  // weight port
  output logic         wt_valid,
  output logic [127:0] wt_data,
  output logic [8:0]   wt_tag,
  input  logic         wt_ready,

  // ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // test access port
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_oe,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks
  logic               clk_top;
  logic [3:0]         clk_part;
  logic               clk_ring_muxed;
  logic               tck_muxed;

  // resets
  logic               core_rst_n;
  logic               ring_rst_n;
  logic               tap_rst_n;
  logic [3:0]         part_rst_q;
  logic [3:0]         part_rst_n;

  // partition buses
  logic [511:0]       lane_data;
  logic [3:0]         lane_valid;
  logic [3:0]         lane_sof;
  logic [3:0]         part_wt_valid;
  logic [3:0][31:0]   part_wt_data;
  logic [3:0][6:0]    part_wt_tag;
  logic [3:0]         part_wt_last;
  logic [3:0]         part_wt_ready;
  logic [3:0]         csr_req;
  logic               csr_we;
  logic [7:0]         csr_addr;
  logic [31:0]        csr_wdata;
  logic [3:0]         csr_ack;
  logic [3:0][31:0]   csr_rdata;
  logic               bist_start;
  logic [3:0]         bist_done;
  logic [3:0][4:0]    bist_fail;
  logic [3:0][8:0]    bist_fail_addr;

  // weight merge status
  logic               weight_word_sent;
  logic [3:0]         merge_overflow;

  // ring node and bridge
  logic               bridge_start;
  logic               bridge_write;
  logic [15:0]        bridge_address;
  logic [31:0]        bridge_wdata;
  logic               bridge_done;
  logic [1:0]         bridge_status;
  logic [31:0]        bridge_rdata;
  logic               bridge_busy;
  logic               core_in_reset;
  logic               request_toggle;
  logic               request_write;
  logic [15:0]        request_address;
  logic [31:0]        request_wdata;
  logic               acknowledge_toggle;
  logic [31:0]        acknowledge_rdata;

  // tap crossings
  logic               mbist_start_toggle;
  logic [4:0]         mbist_select;
  logic               mbist_status_toggle;
  logic [69:0]        mbist_status;
  logic               mbist_status_ack;
  logic               reg_read_request;
  logic [15:0]        reg_read_address;
  logic               reg_read_ack;
  logic [31:0]        reg_read_data;

  // shift clocks
  cal_shift_clock_gen u_shift_clock (
    .clk_core      (clk_core),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_shift_p0  (clk_part[0]),
    .clk_shift_p1  (clk_part[1]),
    .clk_shift_p2  (clk_part[2]),
    .clk_shift_p3  (clk_part[3]),
    .clk_shift_top (clk_top)
  );

  // ring and tap flops shift with the top group
  cal_clock_mux u_ring_clock_mux (
    .clk_functional (clk_ring),
    .clk_test       (clk_top),
    .select_test    (test_mode),
    .clk_out        (clk_ring_muxed)
  );

  cal_clock_mux u_tck_clock_mux (
    .clk_functional (tck),
    .clk_test       (clk_top),
    .select_test    (test_mode),
    .clk_out        (tck_muxed)
  );

  // reset synchronizers
  cal_reset_sync u_core_reset_sync (
    .clk       (clk_top),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cal_reset_sync u_ring_reset_sync (
    .clk       (clk_ring_muxed),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  cal_reset_sync u_tap_reset_sync (
    .clk       (tck_muxed),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  // partition reset pipeline
  always_ff @(posedge clk_top or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_rst_q <= 4'b0000;
    end else begin
      part_rst_q <= 4'b1111;
    end
  end

  // scan: the pin drives the partition resets, so no scan flop can reset a loaded chain
  assign part_rst_n = test_mode ? {4{rst_core_n}} : part_rst_q;

  // datapath
  cal_vector_dealer u_vector_dealer (
    .clk        (clk_top),
    .rst_n      (core_rst_n),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_sof    (vec_sof),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_sof   (lane_sof)
  );

  cal_beam_pipe u_beam_pipe (
    .clk       (clk_top),
    .rst_n     (core_rst_n),
    .in_data   (beam_in_data),
    .in_valid  (beam_in_valid),
    .out_data  (beam_out_data),
    .out_valid (beam_out_valid)
  );

  cal_weight_merge u_weight_merge (
    .clk        (clk_top),
    .rst_n      (core_rst_n),
    .part_valid (part_wt_valid),
    .part_data  (part_wt_data),
    .part_tag   (part_wt_tag),
    .part_last  (part_wt_last),
    .part_ready (part_wt_ready),
    .wt_valid   (wt_valid),
    .wt_data    (wt_data),
    .wt_tag     (wt_tag),
    .wt_ready   (wt_ready),
    .word_sent  (weight_word_sent),
    .overflow   (merge_overflow)
  );

  // scan links into the partitions
  // Stitching puts a segment of the top's flops ahead of each partition chain. Every link into a partition
  // passes an AND with scan_en, so that outside shift the partition's scan input is 0 in the RTL and in
  // the stitched netlist alike, and no functional path ends there.
  logic [15:0] part_scan_in;

  for (genvar k = 0; k < 16; k++) begin : g_scan_link
    cal_scan_link u_link (
      .scan_data (scan_in[k]),
      .scan_en   (scan_en),
      .link      (part_scan_in[k])
    );
  end

  // partitions
  cal_partition u_part0 (
    .clk            (clk_part[0]),
    .rst_n          (part_rst_n[0]),
    .vec_data       (lane_data[127:0]),
    .vec_valid      (lane_valid[0]),
    .vec_sof        (lane_sof[0]),
    .wt_valid       (part_wt_valid[0]),
    .wt_data        (part_wt_data[0]),
    .wt_tag         (part_wt_tag[0]),
    .wt_last        (part_wt_last[0]),
    .wt_ready       (part_wt_ready[0]),
    .csr_req        (csr_req[0]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack[0]),
    .csr_rdata      (csr_rdata[0]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  cal_partition u_part1 (
    .clk            (clk_part[1]),
    .rst_n          (part_rst_n[1]),
    .vec_data       (lane_data[255:128]),
    .vec_valid      (lane_valid[1]),
    .vec_sof        (lane_sof[1]),
    .wt_valid       (part_wt_valid[1]),
    .wt_data        (part_wt_data[1]),
    .wt_tag         (part_wt_tag[1]),
    .wt_last        (part_wt_last[1]),
    .wt_ready       (part_wt_ready[1]),
    .csr_req        (csr_req[1]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack[1]),
    .csr_rdata      (csr_rdata[1]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  cal_partition u_part2 (
    .clk            (clk_part[2]),
    .rst_n          (part_rst_n[2]),
    .vec_data       (lane_data[383:256]),
    .vec_valid      (lane_valid[2]),
    .vec_sof        (lane_sof[2]),
    .wt_valid       (part_wt_valid[2]),
    .wt_data        (part_wt_data[2]),
    .wt_tag         (part_wt_tag[2]),
    .wt_last        (part_wt_last[2]),
    .wt_ready       (part_wt_ready[2]),
    .csr_req        (csr_req[2]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack[2]),
    .csr_rdata      (csr_rdata[2]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2]),
    .bist_fail_addr (bist_fail_addr[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  cal_partition u_part3 (
    .clk            (clk_part[3]),
    .rst_n          (part_rst_n[3]),
    .vec_data       (lane_data[511:384]),
    .vec_valid      (lane_valid[3]),
    .vec_sof        (lane_sof[3]),
    .wt_valid       (part_wt_valid[3]),
    .wt_data        (part_wt_data[3]),
    .wt_tag         (part_wt_tag[3]),
    .wt_last        (part_wt_last[3]),
    .wt_ready       (part_wt_ready[3]),
    .csr_req        (csr_req[3]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack[3]),
    .csr_rdata      (csr_rdata[3]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3]),
    .bist_fail_addr (bist_fail_addr[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // register bridge
  cal_bridge_core u_bridge_core (
    .clk                (clk_top),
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

  cal_bridge_ring u_bridge_ring (
    .clk                (clk_ring_muxed),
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

  // ring node
  cal_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .clk              (clk_ring_muxed),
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

  // test access port and memory self-test
  cal_tap u_tap (
    .tck                 (tck_muxed),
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

  cal_bist_seq u_bist_seq (
    .clk                 (clk_top),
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

endmodule
