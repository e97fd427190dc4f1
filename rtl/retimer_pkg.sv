package retimer_pkg;

  // register set
  localparam int CONFIG_BITS = 47;
  localparam int CFG_WIDTH_M1 = 0;
  localparam int CFG_MARGIN = 8;
  localparam int CFG_LEFT_EDGE = 12;
  localparam int CFG_RIGHT_EDGE = 13;
  localparam int CFG_HEIGHT = 14;
  localparam int CFG_PHASE = 24;
  localparam int CFG_COST_LIMIT = 30;
  localparam int CFG_CONF_LIMIT = 38;
  localparam int CFG_IGNORE_PAST_FLAGS = 46;

  // vector record
  localparam int REC_VX = 0;
  localparam int REC_VY = 11;
  localparam int REC_CONF = 20;
  localparam int REC_VALID = 28;
  localparam int REC_COVERED = 29;
  localparam int REC_UNCOVERED = 30;

  // lookup network
  localparam int BANKS = 6;
  localparam int TAG_BITS = 4;
  localparam int QUEUE_DEPTH = 2;
  localparam int INGEST_AGE_LIMIT = 8;

  // memory bist
  localparam int MACROS = 10;
  localparam int BIST_QUIET_CYCLES = 12;

endpackage
