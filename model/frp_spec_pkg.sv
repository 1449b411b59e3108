// Bungalow-FRP interface encodings
package frp_spec_pkg;

  // Values are typed in from doc/interface.rst, never taken from the RTL
  // package, so that a wrong encoding in the design fails against the bench.

  // ingest beat and port memory
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int PORT_WORDS = 2048;
  localparam int VENUE_BITS = 5;

  // records and requests
  localparam int MIN_DATA_BYTES = 60;
  localparam int MAX_DATA_BYTES = 1518;
  localparam int MAX_RECORD_LINES = 96;
  localparam int MIN_REQUEST_LINES = 32;
  localparam int MAX_OPEN_REQUESTS = 8;

  // header lane
  localparam int HDR_TIMESTAMP_LSB = 0;
  localparam int HDR_LENGTH_LSB = 48;
  localparam int HDR_PORT_LSB = 64;
  localparam int HDR_VENUE_LSB = 67;
  localparam int HDR_TYPE_LSB = 72;
  localparam int HDR_END_OF_GRANT = 76;

  // record types
  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_CONFIG = 4'd2;
  localparam logic [3:0] TYPE_MARKER = 4'd3;
  localparam logic [3:0] TYPE_FLUSH = 4'd4;

  // config access lane
  localparam int CFG_DATA_LSB = 0;
  localparam int CFG_ADDRESS_LSB = 32;
  localparam int CFG_WRITE = 40;
  localparam int CFG_TARGET_LSB = 41;
  localparam logic [3:0] TARGET_TOP = 4'd8;

  // prefetch message kinds
  localparam logic [3:0] KIND_REQUEST = 4'd1;
  localparam logic [3:0] KIND_RESPONSE = 4'd2;
  localparam logic [3:0] KIND_FLUSH = 4'd3;

  // port registers
  localparam logic [7:0] PREG_INFO = 8'h00;
  localparam logic [7:0] PREG_RATIO = 8'h01;
  localparam logic [7:0] PREG_MIN_GAP = 8'h02;
  localparam logic [7:0] PREG_BURST_WINDOW = 8'h03;
  localparam logic [7:0] PREG_BUCKET_RATE = 8'h04;
  localparam logic [7:0] PREG_BUCKET_DEPTH = 8'h05;
  localparam logic [7:0] PREG_CONTROL = 8'h06;
  localparam logic [7:0] PREG_STATUS = 8'h07;
  localparam logic [7:0] PREG_RELEASED = 8'h08;
  localparam logic [7:0] PREG_LATE = 8'h09;
  localparam logic [7:0] PREG_BEATS = 8'h0A;
  localparam logic [7:0] PREG_REQUESTS = 8'h0B;
  localparam logic [7:0] PREG_EMPTY_GRANTS = 8'h0C;
  localparam logic [7:0] PREG_ORIGIN_LO = 8'h40;
  localparam logic [7:0] PREG_ORIGIN_HI = 8'h60;

  // port register reset values
  localparam logic [15:0] RATIO_RESET = 16'h0110;
  localparam logic [15:0] BUCKET_RATE_RESET = 16'h1000;
  localparam logic [19:0] BUCKET_DEPTH_RESET = 20'h04000;

  // top registers
  localparam logic [7:0] TREG_INFO = 8'h00;
  localparam logic [7:0] TREG_TB_CONTROL = 8'h01;
  localparam logic [7:0] TREG_TB_STATUS = 8'h02;
  localparam logic [7:0] TREG_TIME_LO = 8'h03;
  localparam logic [7:0] TREG_TIME_HI = 8'h04;
  localparam logic [7:0] TREG_DROP_WEST = 8'h05;
  localparam logic [7:0] TREG_DROP_EAST = 8'h06;
  localparam logic [7:0] TREG_CONFIG_ERRORS = 8'h07;
  localparam logic [7:0] TREG_GRANTS_WEST = 8'h08;
  localparam logic [7:0] TREG_GRANTS_EAST = 8'h09;
  localparam logic [7:0] TREG_SPINE_BEATS_WEST = 8'h0A;
  localparam logic [7:0] TREG_SPINE_BEATS_EAST = 8'h0B;
  localparam logic [7:0] TREG_SPLIT_BEATS_WEST = 8'h0C;
  localparam logic [7:0] TREG_SPLIT_BEATS_EAST = 8'h0D;

  // time base states in TB_STATUS
  localparam logic [1:0] TB_STOPPED = 2'd0;
  localparam logic [1:0] TB_RUNNING = 2'd1;
  localparam logic [1:0] TB_PAUSED = 2'd2;

  // ring of one venue, in words
  function automatic int ring_words(input int venues);
    return PORT_WORDS / venues / 8 * 8;
  endfunction

endpackage
