package otx_pkg;

  // verilator lint_off UNUSEDPARAM

  // sizing: four lanes bring the block nearest its planned instance count
  parameter int LANES = 4;
  parameter int LANE_BITS = 3;
  parameter int UPPER_FIRST = LANES / 2;

  // ingress store
  parameter int SLOTS = 12;
  parameter int SLOT_WORDS = 5;
  parameter int SLOT_FREE_MIN = 3;

  // descriptor store map
  parameter int DIR_WORDS = 16;
  parameter int DESC_FIRST = 16;
  parameter int SESSION_FIRST = 192;
  parameter int TEMPLATES = 32;

  // field types
  parameter logic [3:0] TYPE_NONE = 4'd0;
  parameter logic [3:0] TYPE_U8 = 4'd1;
  parameter logic [3:0] TYPE_U16 = 4'd2;
  parameter logic [3:0] TYPE_U32 = 4'd3;
  parameter logic [3:0] TYPE_U64 = 4'd4;
  parameter logic [3:0] TYPE_I8 = 4'd5;
  parameter logic [3:0] TYPE_I16 = 4'd6;
  parameter logic [3:0] TYPE_I32 = 4'd7;
  parameter logic [3:0] TYPE_I64 = 4'd8;
  parameter logic [3:0] TYPE_CHAR = 4'd9;
  parameter logic [3:0] TYPE_TEXT = 4'd10;
  parameter logic [3:0] TYPE_PRICE = 4'd11;
  parameter logic [3:0] TYPE_GROUP = 4'd12;

  // assembly
  parameter int BODY_MAX = 1900;
  parameter int BEAT_COUNT_BITS = 6;

  // egress protocol: cycles from a request at the lane's port to its beat
  parameter int LANE_RESP_LATENCY = 3;

  // merge
  parameter int TICKET_DEPTH = 128;
  parameter int OUT_FIFO_DEPTH = 12;

  // power sequence
  parameter int REGION_HOLD_CYCLES = 16;
  parameter int REGION_RELEASE_CYCLES = 4;

  // test
  parameter int SCAN_CHAINS = 40;

  // verilator lint_on UNUSEDPARAM

endpackage
