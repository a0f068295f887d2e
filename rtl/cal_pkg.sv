package cal_pkg;

  // correlator sizing
  localparam int CORR_LANES = 2;
  localparam int CROSS_PAIRS = 28;
  localparam int PRODUCTS_PER_VECTOR = 4 * CROSS_PAIRS;
  localparam int VECTOR_STEP = (PRODUCTS_PER_VECTOR + CORR_LANES - 1) / CORR_LANES + 1;

  // array and band
  localparam int ELEMENTS = 8;
  localparam int SIGNALS = 2 * ELEMENTS;
  localparam int PARTITIONS = 4;
  localparam int PART_CHANNELS = 64;
  localparam int SUBBANDS = 16;
  localparam int CHANNELS_PER_SUBBAND = 4;

  // number formats
  localparam int SAMPLE_BITS = 4;
  localparam int ACC_BITS = 16;
  localparam int JONES_BITS = 16;
  localparam int JONES_FRAC = 14;
  localparam int WEIGHT_BITS = 16;
  localparam int WEIGHT_FRAC = 12;

  // memories
  localparam int ACC_ADDR_BITS = 9;
  localparam int ACC_DATA_BITS = 32;
  localparam int JONES_ADDR_BITS = 8;
  localparam int JONES_DATA_BITS = 64;
  localparam int MACROS = 5;

  // partition register addresses
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_ROUNDS = 8'h01;
  localparam logic [7:0] REG_MAX_ITER = 8'h02;
  localparam logic [7:0] REG_TOLERANCE = 8'h03;
  localparam logic [7:0] REG_FLOOR_G = 8'h04;
  localparam logic [7:0] REG_FLOOR_J = 8'h05;
  localparam logic [7:0] REG_B_XX = 8'h06;
  localparam logic [7:0] REG_B_YY = 8'h07;
  localparam logic [7:0] REG_B_XY = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h09;
  localparam logic [7:0] REG_FAIL_MASK = 8'h0A;
  localparam logic [7:0] REG_SAT_MASK = 8'h0B;
  localparam logic [7:0] REG_ITERATIONS = 8'h0C;
  localparam logic [7:0] REG_INV_CYCLES = 8'h0D;
  localparam logic [7:0] REG_STEP_CYCLES = 8'h0E;
  localparam logic [7:0] REG_INFO = 8'h0F;
  localparam logic [7:0] REG_INTEGRATIONS = 8'h10;
  localparam logic [7:0] REG_MEM_SELECT = 8'h11;
  localparam logic [7:0] REG_MEM_DATA_LO = 8'h12;
  localparam logic [7:0] REG_MEM_DATA_HI = 8'h13;

endpackage
