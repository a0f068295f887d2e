module cal_correlator
  import cal_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // sequencer
  input  logic                 start,
  output logic                 finished,
  output logic [15:0]          sat_mask,

  // samples
  input  logic                 sample_valid,
  input  logic [127:0]         sample_data,
  input  logic [3:0]           sample_subband,
  input  logic                 sample_last,

  // accumulator read, port B
  output logic [3:0]           read_enable,
  output logic [3:0][8:0]      read_addr,
  input  logic [3:0][31:0]     read_data,

  // accumulator write, port A
  output logic [3:0]           write_enable,
  output logic [3:0][8:0]      write_addr,
  output logic [3:0][31:0]     write_data
);

  localparam int LANES = CORR_LANES;
  localparam logic [6:0] PRODUCTS = 7'(PRODUCTS_PER_VECTOR);
  localparam logic [6:0] LANE_STEP = 7'(LANES);

  // pair index to element numbers, pairs in ascending (p, q) order
  function automatic logic [5:0] pair_elements(input logic [4:0] pair);
    logic [5:0] elements;
    int index;
    elements = '0;
    index = 0;
    for (int p = 0; p < ELEMENTS - 1; p++) begin
      for (int q = p + 1; q < ELEMENTS; q++) begin
        if (int'(pair) == index) begin
          elements = {3'(p), 3'(q)};
        end
        index++;
      end
    end
    return elements;
  endfunction

  // sample walk
  logic            active;
  logic [6:0]      product_base;
  logic [3:0]      subband;
  logic [8:0]      addr_base;
  logic            first;
  logic            last_sample;
  logic [15:0]     written;
  logic            walk_end;

  assign walk_end = product_base >= (PRODUCTS - LANE_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      product_base <= '0;
      subband <= '0;
      addr_base <= '0;
      first <= 1'b0;
      last_sample <= 1'b0;
      written <= '0;
    end else if (start) begin
      active <= 1'b0;
      last_sample <= 1'b0;
      written <= '0;
    end else if (sample_valid) begin
      active <= 1'b1;
      product_base <= '0;
      subband <= sample_subband;
      // 28 s
      addr_base <= {1'b0, sample_subband, 4'b0} + {2'b0, sample_subband, 3'b0} + {3'b0, sample_subband, 2'b0};
      first <= !written[sample_subband];
      last_sample <= sample_last;
    end else if (active) begin
      product_base <= product_base + LANE_STEP;
      if (walk_end) begin
        active <= 1'b0;
        written[subband] <= 1'b1;
      end
    end
  end

  // lane pipeline: issue, read and multiply, read data, add, write
  // a word is read three cycles before its sum is written, and the same word is read again only by the
  // next sample, at least one vector step (29 cycles at four lanes) later, so no forwarding is needed
  logic [LANES-1:0]        issue_valid;
  logic [LANES-1:0][1:0]   issue_macro;
  logic [LANES-1:0][8:0]   issue_addr;
  logic [LANES-1:0][7:0]   issue_x;
  logic [LANES-1:0][7:0]   issue_y;

  logic [LANES-1:0]        s1_valid;
  logic [LANES-1:0][1:0]   s1_macro;
  logic [LANES-1:0][8:0]   s1_addr;
  logic [LANES-1:0][7:0]   s1_x;
  logic [LANES-1:0][7:0]   s1_y;
  logic                    s1_first;
  logic [3:0]              s1_subband;

  logic [LANES-1:0][8:0]   product_re;
  logic [LANES-1:0][8:0]   product_im;

  logic [LANES-1:0]        s2_valid;
  logic [LANES-1:0][1:0]   s2_macro;
  logic [LANES-1:0][8:0]   s2_addr;
  logic [LANES-1:0][8:0]   s2_re;
  logic [LANES-1:0][8:0]   s2_im;
  logic                    s2_first;
  logic [3:0]              s2_subband;

  logic [LANES-1:0]        s3_valid;
  logic [LANES-1:0][1:0]   s3_macro;
  logic [LANES-1:0][8:0]   s3_addr;
  logic [LANES-1:0][8:0]   s3_re;
  logic [LANES-1:0][8:0]   s3_im;
  logic                    s3_first;
  logic [3:0]              s3_subband;

  logic [LANES-1:0][31:0]  sum;
  logic [LANES-1:0]        saturated;

  logic [LANES-1:0]        s4_valid;
  logic [LANES-1:0][1:0]   s4_macro;
  logic [LANES-1:0][8:0]   s4_addr;
  logic [LANES-1:0][31:0]  s4_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0]  product;
    logic [4:0]  pair;
    logic [5:0]  elements;
    logic [3:0]  signal_x;
    logic [3:0]  signal_y;
    logic signed [3:0] x_re;
    logic signed [3:0] x_im;
    logic signed [3:0] y_re;
    logic signed [3:0] y_im;
    logic signed [7:0] re_re;
    logic signed [7:0] im_im;
    logic signed [7:0] im_re;
    logic signed [7:0] re_im;
    logic signed [8:0] re;
    logic signed [8:0] im;
    logic [31:0] old_word;
    logic [15:0] addend_re;
    logic [15:0] addend_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic        overflow_re;
    logic        overflow_im;
    logic [15:0] word_re;
    logic [15:0] word_im;

    // issue: product j is pair j / 4 with polarization pair j % 4
    assign product = product_base + 7'(lane);
    assign pair = product[6:2];
    assign elements = pair_elements(pair);
    assign signal_x = {elements[5:3], product[1]};
    assign signal_y = {elements[2:0], product[0]};
    assign issue_valid[lane] = active && (product < PRODUCTS);
    assign issue_macro[lane] = product[1:0];
    assign issue_addr[lane] = addr_base + {4'b0, pair};
    assign issue_x[lane] = sample_data[8 * signal_x +: 8];
    assign issue_y[lane] = sample_data[8 * signal_y +: 8];

    // x * conj(y)
    assign x_re = s1_x[lane][7:4];
    assign x_im = s1_x[lane][3:0];
    assign y_re = s1_y[lane][7:4];
    assign y_im = s1_y[lane][3:0];
    assign re_re = x_re * y_re;
    assign im_im = x_im * y_im;
    assign im_re = x_im * y_re;
    assign re_im = x_re * y_im;
    assign re = re_re + im_im;
    assign im = im_re - re_im;
    assign product_re[lane] = re;
    assign product_im[lane] = im;

    // saturating accumulate
    assign old_word = read_data[s3_macro[lane]];
    assign addend_re = {{7{s3_re[lane][8]}}, s3_re[lane]};
    assign addend_im = {{7{s3_im[lane][8]}}, s3_im[lane]};
    assign sum_re = $signed({old_word[31], old_word[31:16]}) + $signed({addend_re[15], addend_re});
    assign sum_im = $signed({old_word[15], old_word[15:0]}) + $signed({addend_im[15], addend_im});
    assign overflow_re = sum_re[16] != sum_re[15];
    assign overflow_im = sum_im[16] != sum_im[15];
    assign word_re = overflow_re ? {sum_re[16], {15{~sum_re[16]}}} : sum_re[15:0];
    assign word_im = overflow_im ? {sum_im[16], {15{~sum_im[16]}}} : sum_im[15:0];
    assign sum[lane] = s3_first ? {addend_re, addend_im} : {word_re, word_im};
    assign saturated[lane] = s3_valid[lane] && !s3_first && (overflow_re || overflow_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= '0;
      s2_valid <= '0;
      s3_valid <= '0;
      s4_valid <= '0;
    end else if (start) begin
      s1_valid <= '0;
      s2_valid <= '0;
      s3_valid <= '0;
      s4_valid <= '0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // at four lanes the macro fields are constant and equal to their reset value, so they vanish
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        s1_macro[lane] <= 2'(lane);
        s2_macro[lane] <= 2'(lane);
        s3_macro[lane] <= 2'(lane);
        s4_macro[lane] <= 2'(lane);
      end
    end else begin
      s1_macro <= issue_macro;
      s2_macro <= s1_macro;
      s3_macro <= s2_macro;
      s4_macro <= s3_macro;
    end
  end

  always_ff @(posedge clk) begin
    s1_addr <= issue_addr;
    s1_x <= issue_x;
    s1_y <= issue_y;
    s1_first <= first;
    s1_subband <= subband;

    s2_addr <= s1_addr;
    s2_re <= product_re;
    s2_im <= product_im;
    s2_first <= s1_first;
    s2_subband <= s1_subband;

    s3_addr <= s2_addr;
    s3_re <= s2_re;
    s3_im <= s2_im;
    s3_first <= s2_first;
    s3_subband <= s2_subband;

    s4_addr <= s3_addr;
    s4_data <= sum;
  end

  // macro ports: the lanes of one cycle hold consecutive products, so their macros always differ
  always_comb begin
    read_enable = '0;
    read_addr = '0;
    write_enable = '0;
    write_addr = '0;
    write_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (s1_macro[lane] == 2'(macro)) begin
          read_enable[macro] = s1_valid[lane];
          read_addr[macro] = s1_addr[lane];
        end
        if (s4_macro[lane] == 2'(macro)) begin
          write_enable[macro] = s4_valid[lane];
          write_addr[macro] = s4_addr[lane];
          write_data[macro] = s4_data[lane];
        end
      end
    end
  end

  // saturation and completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_mask <= '0;
      finished <= 1'b0;
    end else if (start) begin
      sat_mask <= '0;
      finished <= 1'b0;
    end else begin
      if (|saturated) begin
        sat_mask[s3_subband] <= 1'b1;
      end
      if (last_sample && !active && !sample_valid && !(|s1_valid) && !(|s2_valid) && !(|s3_valid) && !(|s4_valid)) begin
        finished <= 1'b1;
      end
    end
  end

endmodule
