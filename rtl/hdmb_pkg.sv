// Shared sizes, opcodes and request types of the bridge
package hdmb_pkg;

  // Sizes
  localparam int QUEUE_ENTRIES = 24;
  localparam int PAGE_BITS = 17;
  localparam int LINE_BITS = 6;
  localparam int ADDR_BITS = 46;
  localparam int WINDOW_BITS = 23;
  localparam int TAG_BITS = 16;
  localparam int LD_ID_BITS = 4;
  localparam int SLOT_BITS = 6;
  localparam int SLOTS = 64;
  localparam int LINES = 64;
  localparam int MASK_BITS = 64;
  localparam int DATA_BITS = 512;
  localparam int HEADER_FIFO_DEPTH = 8;
  localparam int RWD_RESERVE = 4;
  localparam int READ_TAGS = 64;
  localparam int H2D_RSP_CREDITS = 8;
  localparam int DEV_WAIT_LIMIT = 8;
  localparam int DRAIN_LIMIT = 64;
  localparam int STEAL_WAIT_LIMIT = 16;

  // Address fields, as bit positions within addr[51:6]
  localparam int LINE_LSB = 0;
  localparam int PAGE_LSB = 6;
  localparam int WINDOW_LSB = 23;

  // Opcodes
  localparam logic [3:0] M2S_RWD_MEMWRPTL = 4'b0010;
  localparam logic [4:0] D2H_RDOWNNODATA = 5'b00101;
  localparam logic [3:0] H2D_GO = 4'b0100;

  // Host request as it travels from the header FIFOs to the device-memory port
  typedef struct packed {
    logic                  write;
    logic [TAG_BITS-1:0]   tag;
    logic [LD_ID_BITS-1:0] ld_id;
    logic [ADDR_BITS-1:0]  addr;
    logic [SLOT_BITS-1:0]  slot;
    logic [MASK_BITS-1:0]  mask;
  } request_t;

  // Flip entry states
  typedef enum logic [2:0] {
    FLIP_FREE = 3'd0,
    FLIP_TD_ACTIVE = 3'd1,
    FLIP_TD_WAITWR = 3'd2,
    FLIP_TD_CANCEL = 3'd3,
    FLIP_TD_BIASWR = 3'd4,
    FLIP_TH_RECALL = 3'd5,
    FLIP_TH_BIASWR = 3'd6,
    FLIP_DRAIN = 3'd7
  } flip_state_t;

endpackage
