package cal_solver_pkg;

  // datapath operations, one issued per cycle
  typedef enum logic [3:0] {
    OP_IDLE   = 4'd0,
    OP_Z      = 4'd1,
    OP_N      = 4'd2,
    OP_G      = 4'd3,
    OP_DET    = 4'd4,
    OP_M      = 4'd5,
    OP_FINAL  = 4'd6,
    OP_JDET   = 4'd7,
    OP_Q      = 4'd8,
    OP_P      = 4'd9,
    OP_WFINAL = 4'd10
  } op_kind_t;

  // reciprocal steps, issued beside an operation
  typedef enum logic [1:0] {
    NR_IDLE  = 2'd0,
    NR_LOAD  = 2'd1,
    NR_MUL_D = 2'd2,
    NR_MUL_E = 2'd3
  } nr_step_t;

  typedef struct packed {
    op_kind_t   kind;
    logic [3:0] index;
    logic       clear;
    logic       last;
    logic       transpose;
    nr_step_t   nr;
    logic       nr_from_acc;
  } solver_op_t;

  localparam solver_op_t OP_NONE = '{kind: OP_IDLE, index: 4'd0, clear: 1'b0, last: 1'b0, transpose: 1'b0,
                                     nr: NR_IDLE, nr_from_acc: 1'b0};

  // accumulator bank
  localparam int ACC_WIDTH = 40;
  localparam int ACCS = 12;
  localparam int ACC_G00 = 8;
  localparam int ACC_G11 = 9;
  localparam int ACC_G01_RE = 10;
  localparam int ACC_G01_IM = 11;

  localparam int PRODUCT_WIDTH = 34;
  localparam int SUM_WIDTH = 36;
  localparam int LANE_WIDTH = 56;

endpackage
