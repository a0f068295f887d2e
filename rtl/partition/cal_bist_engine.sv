module cal_bist_engine (
  input  logic             clk,
  input  logic             rst_n,

  // control
  input  logic             run,
  input  logic [4:0]       macro_select,
  output logic             idle,
  output logic             done,
  output logic [4:0]       fail,
  output logic [8:0]       fail_addr,

  // macro self-test ports: macros 0 to 3 write on port A and read on port B
  output logic             bist_en,
  output logic [4:0]       write_enable,
  output logic [4:0]       read_enable,
  output logic [8:0]       addr,
  output logic [63:0]      wdata,
  input  logic [3:0][31:0] acc_rdata,
  input  logic [63:0]      jones_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    ENABLE,
    MARCH,
    TRAIL,
    DISABLE,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] guard;
  logic [2:0] macro;
  logic [2:0] element;
  logic       phase;
  logic [8:0] address;
  logic       completed;
  logic       failed;

  // March C-: w0 up, (r0 w1) up, (r1 w0) up, (r0 w1) down, (r1 w0) down, r0 up
  logic       descending;
  logic       op_write;
  logic       op_read;
  logic       write_value;
  logic       read_value;
  logic [8:0] last_address;
  logic       element_end;
  logic       address_step;
  logic       selected;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || ((element != 3'd5) && phase);
  assign op_read = (element != 3'd0) && !phase;
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign last_address = (macro == 3'd4) ? 9'd255 : 9'd511;
  assign element_end = descending ? (address == 9'd0) : (address == last_address);
  assign address_step = (element == 3'd0) || (element == 3'd5) || phase;
  assign selected = macro_select[macro];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard <= '0;
      macro <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      completed <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= LEAD;
            completed <= 1'b0;
          end
        end
        LEAD: begin
          if (!run) begin
            state <= IDLE;
          end else begin
            state <= ENABLE;
            bist_en <= 1'b1;
            guard <= '0;
          end
        end
        ENABLE: begin
          guard <= guard + 2'd1;
          if (!run) begin
            state <= TRAIL;
            guard <= '0;
          end else if (guard == 2'd1) begin
            state <= MARCH;
            macro <= '0;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
          end
        end
        MARCH: begin
          if (!run) begin
            state <= TRAIL;
            guard <= '0;
          end else if (!selected || (address_step && element_end && (element == 3'd5))) begin
            element <= '0;
            phase <= 1'b0;
            address <= '0;
            if (macro == 3'd4) begin
              state <= TRAIL;
              guard <= '0;
              completed <= 1'b1;
            end else begin
              macro <= macro + 3'd1;
            end
          end else if (address_step && element_end) begin
            element <= element + 3'd1;
            phase <= 1'b0;
            address <= ((element == 3'd2) || (element == 3'd3)) ? last_address : 9'd0;
          end else begin
            phase <= !phase && !address_step;
            if (address_step) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end
          end
        end
        TRAIL: begin
          guard <= guard + 2'd1;
          if (guard == 2'd1) begin
            state <= DISABLE;
            bist_en <= 1'b0;
            guard <= '0;
          end
        end
        DISABLE: begin
          guard <= guard + 2'd1;
          if ((guard == 2'd1) && completed) begin
            state <= DONE;
          end else if (guard == 2'd1) begin
            state <= IDLE;
          end
        end
        DONE: begin
          if (!run) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // macro pins: every enable is low outside MARCH, so two quiet cycles surround each change of bist_en
  assign write_enable = (state == MARCH) && selected && op_write ? 5'(1 << macro) : 5'd0;
  assign read_enable = (state == MARCH) && selected && op_read ? 5'(1 << macro) : 5'd0;
  assign addr = address;
  assign wdata = {64{write_value}};

  // compare, two cycles after the read
  logic [1:0] check_valid;
  logic [1:0] check_value;
  logic [1:0][2:0] check_macro;
  logic [1:0][8:0] check_addr;
  logic       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[0], |read_enable};
    end
  end

  always_ff @(posedge clk) begin
    check_value <= {check_value[0], read_value};
    check_macro <= {check_macro[0], macro};
    check_addr <= {check_addr[0], address};
  end

  always_comb begin
    if (check_macro[1] == 3'd4) begin
      mismatch = jones_rdata != {64{check_value[1]}};
    end else begin
      mismatch = acc_rdata[check_macro[1][1:0]] != {32{check_value[1]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      fail_addr <= '0;
      failed <= 1'b0;
    end else if ((state == IDLE) && run) begin
      fail <= '0;
      fail_addr <= '0;
      failed <= 1'b0;
    end else if (check_valid[1] && mismatch) begin
      fail[check_macro[1]] <= 1'b1;
      if (!failed) begin
        fail_addr <= check_addr[1];
        failed <= 1'b1;
      end
    end
  end

  assign idle = state == IDLE;
  assign done = state == DONE;

endmodule
