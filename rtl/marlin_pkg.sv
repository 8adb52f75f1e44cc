// Widths, codes and interface types shared by the marlin-cas units.
package marlin_pkg;

  // SIZES
  localparam int ADDR_W = 64;
  localparam int WORD_W = 64;
  localparam int TXN_ID_W = 32;
  localparam int COUNT_W = 4;
  localparam int NUM_CTX = 64;
  localparam int CTX_W = 6;
  localparam int MAX_TARGETS = 8;
  localparam int TGT_W = 3;
  localparam int EID_W = 4;                  // engine number, also the AXI ID
  localparam int MAX_ENGINES = 9;

  // LOCKS
  localparam int NUM_BANKS = 8;
  localparam int BANK_W = 3;
  localparam int LOCK_IDX_W = 8;
  localparam int LOCK_TAG_W = 29;
  localparam int LOCK_ENTRY_W = LOCK_TAG_W + EID_W + 1;   // {tag, owner, valid}
  localparam int CLEAR_CYCLES = 256;

  // COMPLETION STATUS
  typedef enum logic [3:0] {
    ST_COMMITTED     = 4'd0,
    ST_COMPARE_FAIL  = 4'd1,
    ST_LOCK_TIMEOUT  = 4'd2,
    ST_DUPLICATE     = 4'd3,
    ST_MALFORMED     = 4'd4,
    ST_READ_ERROR    = 4'd5,
    ST_WRITE_ERROR   = 4'd6,
    ST_RESTORE_ERROR = 4'd7
  } status_e;

  localparam int CPL_W = 46;                 // width of the completion queue macro

  typedef struct packed {
    logic [2:0]          spare;              // stored as 0
    logic [TGT_W-1:0]    index;
    status_e             status;
    logic [COUNT_W-1:0]  count;
    logic [TXN_ID_W-1:0] txn_id;
  } cpl_t;

  // CONTEXT STORE
  typedef struct packed {
    logic [WORD_W-1:0] new_value;
    logic [WORD_W-1:0] expected;
    logic [ADDR_W-1:0] addr;
  } target_t;

  typedef struct packed {
    logic [COUNT_W-1:0]  count;
    logic [TXN_ID_W-1:0] txn_id;
  } header_t;

  // LOCK REQUESTS AND RESPONSES
  typedef enum logic {
    LOCK_ACQUIRE = 1'b0,
    LOCK_RELEASE = 1'b1
  } lock_op_e;

  typedef struct packed {
    lock_op_e              op;
    logic [BANK_W-1:0]     bank;
    logic [LOCK_IDX_W-1:0] index;
    logic [LOCK_TAG_W-1:0] tag;
  } lock_req_t;

  typedef struct packed {
    lock_op_e op;
    logic     granted;                       // acquire granted, or release matched
  } lock_rsp_t;

  // Stripe fold: t = s[39:0] ^ s[57:40], bank t[2:0], index t[10:3], tag t[39:11]
  function automatic lock_req_t stripe_fold(input logic [ADDR_W-1:0] addr, input lock_op_e op);
    logic [57:0] stripe;
    logic [39:0] folded;
    lock_req_t   req;
    stripe = addr[63:6];
    folded = stripe[39:0] ^ {22'b0, stripe[57:40]};
    req.op = op;
    req.bank = folded[2:0];
    req.index = folded[10:3];
    req.tag = folded[39:11];
    return req;
  endfunction

  // MEMORY BIST
  localparam int NUM_MACROS = 17;
  localparam int MACRO_W = 5;

  typedef struct packed {
    logic               active;              // BIST owns the macros
    logic [MACRO_W-1:0] select;              // macro under test
    logic               enable;              // an operation in this cycle
    logic               write;               // 1 write, 0 read and compare
    logic [7:0]         addr;
    logic               data;                // background: every bit written or expected
  } bist_cmd_t;

  localparam int BIST_LATENCY = 3;           // command register, macro read, compare register

  // CONFIGURATION SEEN BY THE CORE
  typedef struct packed {
    logic [MAX_ENGINES-1:0] engine_en;
    logic [15:0]            lock_timeout;
  } core_cfg_t;

  localparam int NUM_COUNTERS = 7;

endpackage
