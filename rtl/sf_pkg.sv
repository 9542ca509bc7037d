package sf_pkg;

  // request fields
  localparam int TAG_BITS = 8;
  localparam int LINE_BITS = 46;
  localparam int AGENT_BITS = 4;
  localparam int OPCODE_BITS = 4;
  localparam int AGENTS = 16;
  localparam int PORTS = 4;
  localparam int LANES = 2;
  localparam int AGENTS_PER_PORT = 4;

  localparam int REQ_TAG_LSB = 0;
  localparam int REQ_LINE_LSB = 8;
  localparam int REQ_AGENT_LSB = 54;
  localparam int REQ_OPCODE_LSB = 58;

  // line address PA[51:6]: set is PA[18:11], line bits [12:5]
  localparam int SET_BITS = 8;
  localparam int SETS = 256;
  localparam int SET_LSB = 5;
  localparam int WAYS = 8;
  localparam int WAY_BITS = 3;

  // directory entry: tag PA[51:19] and PA[10:6], state, presence
  localparam int DIR_TAG_BITS = 38;
  localparam int DIR_DATA_BITS = 56;
  localparam int DIR_CODE_BITS = 64;

  localparam logic [OPCODE_BITS-1:0] OP_READ_SHARED = 4'd0;
  localparam logic [OPCODE_BITS-1:0] OP_READ_UNIQUE = 4'd1;
  localparam logic [OPCODE_BITS-1:0] OP_CLEAN_UNIQUE = 4'd2;
  localparam logic [OPCODE_BITS-1:0] OP_READ_ONCE = 4'd3;
  localparam logic [OPCODE_BITS-1:0] OP_EVICT = 4'd4;

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_UNIQUE = 2'd2;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_POISON = 2'd1;
  localparam logic [1:0] STATUS_LINK_ERROR = 2'd2;
  localparam logic [1:0] STATUS_OPCODE_ERROR = 2'd3;

  localparam logic [1:0] GRANT_NONE = 2'd0;
  localparam logic [1:0] GRANT_SHARED = 2'd1;
  localparam logic [1:0] GRANT_UNIQUE = 2'd2;

  localparam logic [1:0] SNP_INVALIDATE = 2'd0;
  localparam logic [1:0] SNP_TO_SHARED = 2'd1;
  localparam logic [1:0] SNP_ONCE = 2'd2;

  localparam logic [1:0] RSP_INVALID = 2'd0;
  localparam logic [1:0] RSP_SHARED = 2'd1;
  localparam logic [1:0] RSP_DATA = 2'd2;

  // tracker
  localparam int ENTRY_BITS = 6;

  // port message widths
  localparam int SNOOP_BITS = 80;
  localparam int RESPONSE_BITS = 24;
  localparam int COMPLETION_BITS = 32;
  localparam int RECORD_BITS = 32;

  localparam logic [3:0] RAS_CORRECTED = 4'd1;
  localparam logic [3:0] RAS_UNCORRECTED = 4'd2;
  localparam logic [3:0] RAS_LINK_FATAL = 4'd3;
  localparam logic [3:0] RAS_LOST_RESPONSE = 4'd4;
  localparam logic [3:0] RAS_PROTOCOL = 4'd5;
  localparam logic [3:0] RAS_POISON_CLEARED = 4'd6;
  localparam logic [3:0] RAS_INIT_DONE = 4'd7;

  localparam logic [3:0] PROTOCOL_CREDIT_OVERFLOW = 4'd1;
  localparam logic [3:0] PROTOCOL_STRAY_ACK = 4'd2;

  // registers
  localparam logic [31:0] ID_VALUE = 32'h5346_0001;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_INJECT = 12'h00C;
  localparam logic [11:0] ADDR_POISON_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_CREDIT_LIMIT = 12'h014;
  localparam logic [11:0] ADDR_RAS_DROPPED = 12'h018;
  localparam logic [11:0] ADDR_LOOKUPS = 12'h020;
  localparam logic [11:0] ADDR_UPDATES = 12'h024;
  localparam logic [11:0] ADDR_SNOOPS = 12'h028;
  localparam logic [11:0] ADDR_EVICTIONS = 12'h02C;
  localparam logic [11:0] ADDR_STALLS = 12'h030;
  localparam logic [11:0] ADDR_REPLAYS = 12'h034;
  localparam logic [11:0] ADDR_CORRECTED = 12'h038;
  localparam logic [11:0] ADDR_UNCORRECTED = 12'h03C;
  localparam logic [11:0] ADDR_POISON_BASE = 12'h040;
  localparam logic [31:0] CREDIT_LIMIT_RESET = 32'h8888_8888;

endpackage
