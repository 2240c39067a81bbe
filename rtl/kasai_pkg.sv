package kasai_pkg;

  localparam int STREAMS = 16;
  localparam int MAX_FRAME_BYTES = 9600;
  localparam int MIN_HEADER_BYTES = 14;

  // one admitted frame, as it leaves the context unit
  typedef struct packed {
    logic [3:0]  stream;
    logic [1:0]  an;
    logic [63:0] pn;
    logic [13:0] length;
    logic [31:0] seed;
    logic        prbs;
    logic [7:0]  header_length;
  } frame_t;

  typedef enum logic [1:0] {
    BLOCK_KEYSTREAM = 2'd0,
    BLOCK_J0        = 2'd1,
    BLOCK_H         = 2'd2
  } block_kind_e;

endpackage
