package dsb_pkg;

  // parameter defaults
  localparam int TRACKER_DEPTH_DEFAULT = 32;
  localparam int CLUSTER_CREDITS_DEFAULT = 8;
  localparam int WB_DEPTH_DEFAULT = 64;
  localparam int SCAN_CHAINS_DEFAULT = 44;

  // sizes
  localparam int INDEX_WIDTH = 6;
  localparam int TAG_WIDTH = 12;
  localparam int LINE_WIDTH = 46;
  localparam int BEAT_WIDTH = 128;
  localparam int BEAT_BYTES = 16;

  // host snoop fields
  localparam int SNOOP_USED = 60;
  localparam int SNOOP_TAG_LSB = 2;
  localparam int SNOOP_LINE_LSB = 14;
  localparam logic [1:0] OPCODE_BISNP = 2'd1;
  localparam logic [1:0] OPCODE_RDSNP = 2'd2;

  // cluster request fields
  localparam int REQUEST_USED = 54;

  // upstream header fields, as captured without the data-error bit
  localparam int UP_LINE_LSB = 2;
  localparam int UP_BEAT_LSB = 48;
  localparam int UP_ENABLES_LSB = 50;
  localparam int UP_LAST_BIT = 66;
  localparam int UP_SECOND_VALID_BIT = 67;
  localparam int UP_SECOND_INDEX_LSB = 68;
  localparam int UP_CAPTURED = 74;
  localparam logic [1:0] UP_RSP = 2'd0;
  localparam logic [1:0] UP_RSPD = 2'd1;
  localparam logic [1:0] UP_WB = 2'd2;
  localparam logic [1:0] UP_UNKNOWN = 2'd3;

  // host response header
  localparam int RESPONSE_USED = 124;
  localparam logic [1:0] HOST_SRSP = 2'd0;
  localparam logic [1:0] HOST_SRSPD = 2'd1;
  localparam logic [1:0] HOST_HWB = 2'd2;

  // buffer select
  localparam logic BUFFER_SNOOP = 1'b0;
  localparam logic BUFFER_WB = 1'b1;

endpackage
