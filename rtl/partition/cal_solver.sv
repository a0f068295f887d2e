module cal_solver
  import cal_solver_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // sequencer
  input  logic          start,
  output logic          busy,
  output logic          done,
  input  logic          clear_valid,

  // configuration
  input  logic [4:0]    max_iter,
  input  logic [15:0]   tolerance,
  input  logic [31:0]   floor_g,
  input  logic [31:0]   floor_j,
  input  logic [15:0]   b_xx,
  input  logic [15:0]   b_yy,
  input  logic [31:0]   b_xy,

  // accumulator port B, data two cycles after the enable
  output logic          acc_rd_en,
  output logic [8:0]    acc_rd_addr,
  input  logic [127:0]  acc_rd_data,

  // Jones store, read data two cycles after the enable
  output logic          jones_en,
  output logic          jones_we,
  output logic [7:0]    jones_addr,
  output logic [63:0]   jones_wdata,
  input  logic [63:0]   jones_rdata,

  // weights
  output logic          wt_word_valid,
  output logic [127:0]  wt_word_data,
  output logic [6:0]    wt_word_tag,
  input  logic          wt_word_ready,

  // status
  output logic [15:0]   fail_mask,
  output logic [15:0]   iterations,
  output logic [7:0]    inv_cycles
);

  typedef enum logic [3:0] {
    ST_IDLE   = 4'd0,
    ST_SCAN   = 4'd1,
    ST_INIT   = 4'd2,
    ST_LEAD   = 4'd3,
    ST_TERMS  = 4'd4,
    ST_INVERT = 4'd5,
    ST_CHECK  = 4'd6,
    ST_WEIGHT = 4'd7,
    ST_SEND   = 4'd8,
    ST_NEXT   = 4'd9
  } state_t;

  // read data tags, two cycles behind the enable
  typedef enum logic [2:0] {
    RD_NONE   = 3'd0,
    RD_SCAN   = 3'd1,
    RD_V      = 3'd2,
    RD_JROW   = 3'd3,
    RD_ENTRY0 = 3'd4,
    RD_ENTRY1 = 3'd5
  } read_tag_t;

  localparam logic [63:0] IDENTITY_UPPER = 64'h4000_0000_0000_0000;
  localparam logic [63:0] IDENTITY_LOWER = 64'h0000_0000_4000_0000;
  localparam int TERM_SLOTS = 20;
  localparam int INVERT_STEPS = 32;
  localparam int CHECK_STEPS = 18;
  localparam int WEIGHT_STEPS = 44;

  state_t      state;
  logic [3:0]  subband;
  logic [2:0]  element;
  logic [4:0]  sweep;
  logic [2:0]  term;
  logic [5:0]  step;
  logic [15:0] valid;
  logic        failed;
  logic [3:0]  exponent;
  logic [14:0] scan_bits;
  logic        check_q;
  logic [7:0]  inv_count;

  solver_op_t  op_q;
  solver_op_t  op_stage1;
  solver_op_t  op_stage2;
  solver_op_t  op_stage3;
  solver_op_t  op_stage4;
  read_tag_t   jones_tag;
  read_tag_t   jones_tag_1;
  read_tag_t   jones_tag_2;
  read_tag_t   acc_tag;
  read_tag_t   acc_tag_1;
  read_tag_t   acc_tag_2;

  // datapath
  logic signed [PRODUCT_WIDTH-1:0] product [4];
  logic signed [SUM_WIDTH-1:0]     sum;
  logic [ACC_WIDTH-1:0]            read_value;
  logic [ACC_WIDTH-1:0]            acc_g00;
  logic [ACC_WIDTH-1:0]            acc_g11;
  logic [ACC_WIDTH-1:0]            acc_g01_im;
  logic [16*8-1:0]                 norm_n;
  logic [15:0]                     norm_a;
  logic [15:0]                     norm_d;
  logic [15:0]                     norm_c_re;
  logic [15:0]                     norm_c_im;
  logic [15:0]                     recip_d;
  logic [15:0]                     recip_r;
  logic [5:0]                      recip_length;
  logic [15:0]                     result;
  logic                            entry_write;
  logic [2:0]                      entry_index;
  logic [15:0]                     entry_data;
  logic [127:0]                    entries;
  logic [16:0]                     change;
  logic                            normalize;
  logic [2:0]                      normalize_pair;
  logic                            clear_change;

  // element pairs of the current term
  logic [2:0] partner;
  logic [2:0] next_partner;
  logic [2:0] low_element;
  logic [2:0] high_element;
  logic [4:0] pair;
  logic [4:0] sweep_limit;
  assign partner = (term >= element) ? term + 3'd1 : term;
  assign next_partner = (term + 3'd1 >= element) ? term + 3'd2 : term + 3'd1;
  assign low_element = (element < partner) ? element : partner;
  assign high_element = (element < partner) ? partner : element;
  assign pair = 5'((7'(low_element) * (7'd15 - 7'(low_element))) >> 1) + 5'(high_element - low_element - 3'd1);
  assign sweep_limit = (max_iter == 5'd0) ? 5'd1 : max_iter;

  // operation and memory requests of the next cycle
  solver_op_t next_op;
  logic       next_jones_read;
  logic [7:0] next_jones_addr;
  read_tag_t  next_jones_tag;
  logic       next_acc_read;
  logic [8:0] next_acc_addr;
  read_tag_t  next_acc_tag;
  logic       next_normalize;
  logic [2:0] next_normalize_pair;
  logic       next_check;
  logic [4:0] slot;
  logic [2:0] n_slot;
  assign slot = step[4:0];
  assign n_slot = 3'(slot - 5'd8);

  always_comb begin
    next_op = OP_NONE;
    next_jones_read = 1'b0;
    next_jones_addr = {subband, element, 1'b0};
    next_jones_tag = RD_NONE;
    next_acc_read = 1'b0;
    next_acc_addr = 9'(subband) * 9'd28 + {4'd0, pair};
    next_acc_tag = RD_NONE;
    next_normalize = 1'b0;
    next_normalize_pair = '0;
    next_check = 1'b0;
    case (state)
      ST_SCAN: begin
        if (step < 6'd28) begin
          next_acc_read = 1'b1;
          next_acc_addr = 9'(subband) * 9'd28 + 9'(step);
          next_acc_tag = RD_SCAN;
        end
      end
      ST_LEAD: begin
        next_jones_addr = {subband, partner, step[1]};
        if (step == 6'd0 || step == 6'd2) begin
          next_jones_read = 1'b1;
          next_jones_tag = RD_JROW;
        end
      end
      ST_TERMS: begin
        if (slot < 5'd8) begin
          next_op.kind = OP_Z;
          next_op.index = {1'b0, slot[2:0]};
        end else if (slot < 5'd16) begin
          next_op.kind = OP_N;
          next_op.index = {1'b0, n_slot[1], n_slot[2], n_slot[0]};
          next_op.clear = (term == 3'd0);
          next_op.last = (term == 3'd6);
          next_op.transpose = (element > partner);
        end else begin
          next_op.kind = OP_G;
          next_op.index = {2'b00, slot[1:0]};
          next_op.clear = (term == 3'd0);
          next_op.last = (term == 3'd6);
        end
        next_jones_addr = {subband, partner, slot[1]};
        if (slot == 5'd1 || slot == 5'd3) begin
          next_jones_read = 1'b1;
          next_jones_tag = RD_JROW;
        end
        if ((slot == 5'd17 || slot == 5'd19) && term != 3'd6) begin
          next_jones_addr = {subband, next_partner, slot[1]};
          next_jones_read = 1'b1;
          next_jones_tag = RD_JROW;
        end
        if (slot == 5'd4) begin
          next_acc_read = 1'b1;
          next_acc_tag = RD_V;
        end
      end
      ST_INVERT: begin
        // G pairs first for the determinant, then the rows of N
        case (step)
          6'd3: next_normalize_pair = 3'd4;
          6'd4: next_normalize_pair = 3'd5;
          6'd5: next_normalize_pair = 3'd0;
          6'd6: next_normalize_pair = 3'd1;
          6'd7: next_normalize_pair = 3'd2;
          6'd8: next_normalize_pair = 3'd3;
          default: begin
          end
        endcase
        next_normalize = (step >= 6'd3 && step <= 6'd8);

        // the candidate products use three multipliers, so they avoid the
        // steps of the reciprocal that take the upper two
        next_op.clear = 1'b1;
        case (step)
          6'd5: next_op.kind = OP_DET;
          6'd7, 6'd8, 6'd9, 6'd10, 6'd12, 6'd13, 6'd14, 6'd16: next_op.kind = OP_M;
          default: begin
          end
        endcase
        case (step)
          6'd8: next_op.index = 4'd1;
          6'd9: next_op.index = 4'd2;
          6'd10: next_op.index = 4'd3;
          6'd12: next_op.index = 4'd4;
          6'd13: next_op.index = 4'd5;
          6'd14: next_op.index = 4'd6;
          6'd16: next_op.index = 4'd7;
          default: begin
          end
        endcase
        if (step >= 6'd17 && step <= 6'd24) begin
          next_op.kind = OP_FINAL;
          next_op.index = 4'(step - 6'd17);
        end
        case (step)
          6'd8: next_op.nr = NR_LOAD;
          6'd9: next_op.nr = NR_MUL_D;
          6'd11: next_op.nr = NR_MUL_E;
          6'd13: next_op.nr = NR_MUL_D;
          6'd15: next_op.nr = NR_MUL_E;
          default: begin
          end
        endcase
        if (step == 6'd5 || step == 6'd7) begin
          next_jones_read = 1'b1;
          next_jones_addr = {subband, element, step[1]};
          next_jones_tag = step[1] ? RD_ENTRY1 : RD_ENTRY0;
        end
        if ((step == 6'd26 || step == 6'd30) && !failed) begin
          next_jones_addr = {subband, element, step[2]};
        end
      end
      ST_CHECK, ST_WEIGHT: begin
        next_jones_addr = {subband, element, step[0]};
        if (step == 6'd0 || step == 6'd1) begin
          next_jones_read = 1'b1;
          next_jones_tag = step[0] ? RD_ENTRY1 : RD_ENTRY0;
        end
        next_op.clear = 1'b1;
        case (step)
          6'd4: next_op.kind = OP_JDET;
          6'd5: next_op.kind = OP_JDET;
          6'd9: next_op.kind = OP_Q;
          6'd10: next_op.kind = OP_Q;
          6'd11: next_op.kind = OP_Q;
          default: begin
          end
        endcase
        case (step)
          6'd5: next_op.index = 4'd1;
          6'd10: next_op.index = 4'd1;
          6'd11: next_op.index = 4'd2;
          default: begin
          end
        endcase
        if (step == 6'd10 || step == 6'd11) begin
          next_op.clear = 1'b0;
        end
        if (state == ST_CHECK) begin
          next_check = (step == 6'd15);
        end else begin
          case (step)
            6'd15: next_op.nr = NR_LOAD;
            6'd16: next_op.nr = NR_MUL_D;
            6'd18: next_op.nr = NR_MUL_E;
            6'd21: next_op.nr = NR_MUL_D;
            6'd23: next_op.nr = NR_MUL_E;
            default: begin
            end
          endcase
          next_op.nr_from_acc = 1'b1;
          if (step >= 6'd12 && step < 6'd28) begin
            next_op.kind = OP_P;
            next_op.index = 4'(step - 6'd12);
            next_op.clear = !step[0];
          end
          if (step >= 6'd31 && step < 6'd39) begin
            next_op.kind = OP_WFINAL;
            next_op.index = 4'(step - 6'd31);
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Jones write-back of an updated element and identity start
  logic       next_jones_write;
  logic [63:0] next_jones_data;
  always_comb begin
    next_jones_write = 1'b0;
    next_jones_data = entries[127:64];
    if (state == ST_INIT) begin
      next_jones_write = 1'b1;
      next_jones_data = step[0] ? IDENTITY_LOWER : IDENTITY_UPPER;
    end
    if (state == ST_INVERT && !failed && (step == 6'd26 || step == 6'd30)) begin
      next_jones_write = 1'b1;
      next_jones_data = step[2] ? entries[63:0] : entries[127:64];
    end
  end

  // scan of the subband exponent
  logic [14:0] scan_next;
  logic [4:0]  scan_length;
  always_comb begin
    scan_next = scan_bits;
    for (int n = 0; n < 8; n++) begin
      logic [15:0] component;
      component = acc_rd_data[16*n +: 16];
      scan_next = scan_next | (component[15] ? ~component[14:0] : component[14:0]);
    end
    scan_length = '0;
    for (int b = 0; b < 15; b++) begin
      if (scan_bits[b]) begin
        scan_length = 5'(b + 1);
      end
    end
  end

  // floors
  logic det_fails;
  logic q_fails;
  assign det_fails = (sum <= 0) || (sum < $signed({4'd0, floor_g}));
  assign q_fails = (acc_g00 == '0) || (acc_g00 < {8'd0, floor_j});

  assign clear_change = (state == ST_LEAD) && (element == 3'd0) && (step == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      subband <= '0;
      element <= '0;
      sweep <= '0;
      term <= '0;
      step <= '0;
      valid <= '0;
      failed <= 1'b0;
      exponent <= '0;
      scan_bits <= '0;
      check_q <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail_mask <= '0;
      iterations <= '0;
      inv_cycles <= '0;
      inv_count <= '0;
      op_q <= OP_NONE;
      op_stage1 <= OP_NONE;
      op_stage2 <= OP_NONE;
      op_stage3 <= OP_NONE;
      op_stage4 <= OP_NONE;
      normalize <= 1'b0;
      normalize_pair <= '0;
      acc_rd_en <= 1'b0;
      acc_rd_addr <= '0;
      acc_tag <= RD_NONE;
      acc_tag_1 <= RD_NONE;
      acc_tag_2 <= RD_NONE;
      jones_en <= 1'b0;
      jones_we <= 1'b0;
      jones_addr <= '0;
      jones_wdata <= '0;
      jones_tag <= RD_NONE;
      jones_tag_1 <= RD_NONE;
      jones_tag_2 <= RD_NONE;
      wt_word_valid <= 1'b0;
    end else begin
      done <= 1'b0;

      // datapath pipeline
      op_q <= next_op;
      op_stage1 <= op_q;
      op_stage2 <= op_stage1;
      op_stage3 <= op_stage2;
      op_stage4 <= op_stage3;
      normalize <= next_normalize;
      normalize_pair <= next_normalize_pair;
      check_q <= next_check;

      // memory requests
      acc_rd_en <= next_acc_read;
      acc_rd_addr <= next_acc_addr;
      acc_tag <= next_acc_tag;
      acc_tag_1 <= acc_tag;
      acc_tag_2 <= acc_tag_1;
      jones_en <= next_jones_read || next_jones_write;
      jones_we <= next_jones_write;
      jones_addr <= next_jones_addr;
      jones_wdata <= next_jones_data;
      jones_tag <= next_jones_tag;
      jones_tag_1 <= jones_tag;
      jones_tag_2 <= jones_tag_1;
      if (state == ST_INIT) begin
        jones_addr <= {subband, step[3:0]};
      end

      // exponent scan
      if (acc_tag_2 == RD_SCAN) begin
        scan_bits <= scan_next;
      end

      // floors
      if (op_q.nr == NR_LOAD && !op_q.nr_from_acc && det_fails) begin
        failed <= 1'b1;
      end
      if (check_q && q_fails) begin
        failed <= 1'b1;
      end

      // inversion latency, from the last G term to the last candidate entry
      if (op_stage3.kind == OP_G && op_stage3.index[1:0] == 2'd3) begin
        inv_count <= '0;
      end else if (inv_count != 8'hff) begin
        inv_count <= inv_count + 8'd1;
      end
      if (op_stage3.kind == OP_FINAL && op_stage3.index[2:0] == 3'd7 && !failed
          && inv_count + 8'd1 > inv_cycles) begin
        inv_cycles <= inv_count + 8'd1;
      end

      // sequencing
      step <= step + 6'd1;
      case (state)
        ST_IDLE: begin
          step <= '0;
          if (start) begin
            busy <= 1'b1;
            subband <= '0;
            fail_mask <= '0;
            iterations <= '0;
            inv_cycles <= '0;
            scan_bits <= '0;
            state <= ST_SCAN;
          end
        end
        ST_SCAN: begin
          if (step == 6'd31) begin
            exponent <= 4'(5'd15 - scan_length);
            step <= '0;
            element <= '0;
            sweep <= '0;
            failed <= 1'b0;
            if (valid[subband]) begin
              state <= ST_LEAD;
              iterations <= iterations + 16'd1;
            end else begin
              state <= ST_INIT;
            end
          end
        end
        ST_INIT: begin
          if (step == 6'd15) begin
            step <= '0;
            state <= ST_LEAD;
            iterations <= iterations + 16'd1;
          end
        end
        ST_LEAD: begin
          if (step == 6'd2) begin
            step <= '0;
            state <= ST_TERMS;
          end
        end
        ST_TERMS: begin
          if (slot == 5'(TERM_SLOTS - 1)) begin
            step <= '0;
            if (term == 3'd6) begin
              term <= '0;
              state <= ST_INVERT;
            end else begin
              term <= term + 3'd1;
            end
          end
        end
        ST_INVERT: begin
          if (step == 6'(INVERT_STEPS - 1)) begin
            step <= '0;
            if (failed) begin
              state <= ST_NEXT;
            end else if (element != 3'd7) begin
              element <= element + 3'd1;
              state <= ST_LEAD;
            end else if (change < {1'b0, tolerance} || sweep + 5'd1 >= sweep_limit) begin
              element <= '0;
              state <= ST_CHECK;
            end else begin
              element <= '0;
              sweep <= sweep + 5'd1;
              iterations <= iterations + 16'd1;
              state <= ST_LEAD;
            end
          end
        end
        ST_CHECK: begin
          if (step == 6'(CHECK_STEPS - 1)) begin
            step <= '0;
            element <= element + 3'd1;
            if (element == 3'd7) begin
              state <= failed ? ST_NEXT : ST_WEIGHT;
            end
          end
        end
        ST_WEIGHT: begin
          if (step == 6'(WEIGHT_STEPS - 1)) begin
            wt_word_valid <= 1'b1;
            state <= ST_SEND;
          end
        end
        ST_SEND: begin
          step <= '0;
          if (wt_word_ready) begin
            wt_word_valid <= 1'b0;
            element <= element + 3'd1;
            state <= (element == 3'd7) ? ST_NEXT : ST_WEIGHT;
          end
        end
        default: begin
          step <= '0;
          if (failed) begin
            fail_mask[subband] <= 1'b1;
            valid[subband] <= 1'b0;
          end else begin
            valid[subband] <= 1'b1;
          end
          scan_bits <= '0;
          subband <= subband + 4'd1;
          if (subband == 4'd15) begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= ST_IDLE;
          end else begin
            state <= ST_SCAN;
          end
        end
      endcase

      if (clear_valid) begin
        valid <= '0;
      end
    end
  end

  assign wt_word_data = entries;
  assign wt_word_tag = {subband, element};

  cal_term_engine u_term_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .op           (op_q),
    .op_stage3    (op_stage3),
    .sum          (sum),
    .b_xx         (b_xx),
    .b_yy         (b_yy),
    .b_xy         (b_xy),
    .v_load       (acc_tag_2 == RD_V),
    .acc_rd_data  (acc_rd_data),
    .jrow_load    (jones_tag_2 == RD_JROW),
    .jones_load   (jones_tag_2 == RD_ENTRY0 || jones_tag_2 == RD_ENTRY1),
    .jones_row    (jones_tag_2 == RD_ENTRY1),
    .jones_rdata  (jones_rdata),
    .entry_write  (entry_write),
    .entry_index  (entry_index),
    .entry_data   (entry_data),
    .norm_n       (norm_n),
    .norm_a       (norm_a),
    .norm_d       (norm_d),
    .norm_c_re    (norm_c_re),
    .norm_c_im    (norm_c_im),
    .read_value   (read_value),
    .acc_g11      (acc_g11),
    .acc_g01_im   (acc_g01_im),
    .recip_d      (recip_d),
    .recip_r      (recip_r),
    .product      (product),
    .entries      (entries)
  );

  cal_normal_acc u_normal_acc (
    .clk            (clk),
    .rst_n          (rst_n),
    .product        (product),
    .op             (op_q),
    .op_stage1      (op_stage1),
    .op_stage3      (op_stage3),
    .exponent       (exponent),
    .normalize      (normalize),
    .normalize_pair (normalize_pair),
    .sum            (sum),
    .read_value     (read_value),
    .acc_g00        (acc_g00),
    .acc_g11        (acc_g11),
    .acc_g01_im     (acc_g01_im),
    .norm_n         (norm_n),
    .norm_a         (norm_a),
    .norm_d         (norm_d),
    .norm_c_re      (norm_c_re),
    .norm_c_im      (norm_c_im)
  );

  cal_reciprocal u_reciprocal (
    .clk          (clk),
    .rst_n        (rst_n),
    .op           (op_q),
    .op_stage2    (op_stage2),
    .sum          (sum),
    .acc_g00      (acc_g00),
    .product_high (product[2]),
    .product_low  (product[3]),
    .divisor      (recip_d),
    .estimate     (recip_r),
    .length       (recip_length)
  );

  cal_inverter u_inverter (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_stage2  (op_stage2),
    .product    (product),
    .length     (recip_length),
    .result     (result)
  );

  cal_update u_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_stage4    (op_stage4),
    .result       (result),
    .entries      (entries),
    .average      (sweep[0]),
    .clear_change (clear_change),
    .entry_write  (entry_write),
    .entry_index  (entry_index),
    .entry_data   (entry_data),
    .change       (change)
  );

endmodule
