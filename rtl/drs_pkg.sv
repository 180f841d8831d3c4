package drs_pkg;

  // sizes
  localparam int CHANNELS = 12;
  localparam int LANES = 4;
  localparam int LINKS = 2;
  localparam int ROW_BITS = 16 * CHANNELS;
  localparam int LANE_BITS = ROW_BITS / LANES;
  localparam int ACCEPT_DEPTH = 28;
  localparam int LEVEL_BITS = 6;

  // timing of the crossings
  localparam int ORBIT_BX = 3564;
  localparam int ROWS = 512;
  localparam int LATENCY_MIN = 5;
  localparam int LATENCY_MAX = 394;
  localparam int START_FILL = 2;

  // derandomizer budget in words
  localparam int DERANDOMIZER_WORDS = 256;
  localparam int FULL_EVENT_WORDS = 8;

  // uplink bytes
  localparam logic [7:0] IDLE_BYTE = 8'hBC;
  localparam logic [7:0] START_BYTE = 8'hFB;

  typedef struct packed {
    logic [8:0] row;
    logic [11:0] bx;
    logic [23:0] trigger;
    logic [1:0] window_m1;
    logic expired;
  } accept_entry_t;

  // first row age at which an entry of window W = window_m1 + 1 can no longer be read
  function automatic logic [8:0] expiry_age(input logic [1:0] window_m1);
    expiry_age = 9'(ROWS - 2) - 9'(window_m1);
  endfunction

  // worst-case lane event size for a window of W = window_m1 + 1 rows
  function automatic logic [3:0] event_charge(input logic [1:0] window_m1);
    case (window_m1)
      2'd0: event_charge = 4'd4;
      2'd1: event_charge = 4'd5;
      2'd2: event_charge = 4'd7;
      default: event_charge = 4'd8;
    endcase
  endfunction

endpackage
