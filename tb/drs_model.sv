package drs_model_pkg;

  // sizes
  localparam int CHANNELS = 12;
  localparam int LANES = 4;
  localparam int LINKS = 2;
  localparam int ORBIT_BX = 3564;
  localparam int ROWS = 512;
  localparam int QUEUE_DEPTH = 28;
  localparam int LANE_WORDS = 256;
  localparam int FULL_EVENT_WORDS = 8;
  localparam int LATENCY_MIN = 5;
  localparam int LATENCY_MAX = 394;
  localparam int RESERVE_NONE = 255;
  localparam bit [7:0] IDLE_BYTE = 8'hBC;
  localparam bit [7:0] START_BYTE = 8'hFB;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_LATENCY = 12'h004;
  localparam bit [11:0] REG_WINDOW = 12'h008;
  localparam bit [11:0] REG_THROTTLE_RTT = 12'h00C;
  localparam bit [11:0] REG_RULE0 = 12'h010;
  localparam bit [11:0] REG_RX_STATUS = 12'h020;
  localparam bit [11:0] REG_QUEUE_LEVEL = 12'h024;
  localparam bit [11:0] REG_ACCEPTS = 12'h040;
  localparam bit [11:0] REG_ACCEPTS_LOST = 12'h044;
  localparam bit [11:0] REG_EVENTS_FLAGGED = 12'h048;
  localparam bit [11:0] REG_RX_RESTARTS = 12'h04C;
  localparam bit [11:0] REG_BX_RESET_SLIPS = 12'h050;
  localparam bit [11:0] REG_FRAMES_LINK0 = 12'h054;
  localparam bit [11:0] REG_FRAMES_LINK1 = 12'h058;
  localparam bit [11:0] REG_TX_RESETS = 12'h05C;
  localparam bit [11:0] REG_THROTTLE_CYCLES = 12'h060;

  localparam bit [31:0] ID_VALUE = 32'h4B445253;
  localparam int LATENCY_RESET = 100;
  localparam int WINDOW_RESET = 3;
  localparam int RTT_RESET = 255;
  localparam bit [31:0] RULE_RESET [4] = '{32'h80010003, 32'h80020019, 32'h80030064, 32'h800400F0};

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef bit [191:0] row_t;
  typedef bit [31:0] word_queue_t[$];
  typedef bit [7:0] byte_queue_t[$];

  // worst-case lane event size in words
  function automatic int event_charge(int window);
    return 2 + (6 * window + 3) / 4;
  endfunction

  function automatic int rule_count(bit [31:0] rule);
    return int'(rule[23:16]);
  endfunction

  function automatic int rule_span(bit [31:0] rule);
    return int'(rule[11:0]);
  endfunction

  // accepts that the rules allow within the round trip
  function automatic int reserve(bit [31:0] rule0, bit [31:0] rule1, bit [31:0] rule2, bit [31:0] rule3, int rtt);
    bit [31:0] rules [4];
    int result;
    rules = '{rule0, rule1, rule2, rule3};
    result = RESERVE_NONE;
    for (int i = 0; i < 4; i++) begin
      if (rules[i][31]) begin
        int span;
        int value;
        span = rule_span(rules[i]);
        value = rule_count(rules[i]) * ((rtt + span - 1) / span);
        if (value < result) result = value;
      end
    end
    return result;
  endfunction

  function automatic bit rule_valid(bit [31:0] value);
    return value[30:24] == 0 && value[15:12] == 0 && value[23:16] != 0 && value[11:0] != 0;
  endfunction

  // value check of a register write, as refused with SLVERR
  function automatic bit write_allowed(bit [11:0] address, bit [31:0] value, bit [3:0] strobe);
    if (strobe != 4'hF) return 0;
    case (address)
      REG_LATENCY: return value >= LATENCY_MIN && value <= LATENCY_MAX;
      REG_WINDOW: return value <= 3;
      REG_THROTTLE_RTT: return value <= 255;
      REG_RULE0, REG_RULE0 + 4, REG_RULE0 + 8, REG_RULE0 + 12: return rule_valid(value);
      default: return 0;
    endcase
  endfunction

  function automatic bit address_mapped(bit [11:0] address);
    if (address == REG_ID || address == REG_LATENCY || address == REG_WINDOW || address == REG_THROTTLE_RTT) return 1;
    if (address >= REG_RULE0 && address <= REG_RULE0 + 12 && address[1:0] == 0) return 1;
    if (address == REG_RX_STATUS || address == REG_QUEUE_LEVEL) return 1;
    if (address >= REG_ACCEPTS && address <= REG_THROTTLE_CYCLES && address[1:0] == 0) return 1;
    return 0;
  endfunction

  // crc-16 ccitt, no reflection
  function automatic bit [15:0] crc_byte(bit [15:0] crc, bit [7:0] data);
    crc = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      if (crc[15]) crc = {crc[14:0], 1'b0} ^ 16'h1021;
      else crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic bit [31:0] mix(bit [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [31:0] byte_hash(int seed, int crossing, int channel, int word, int salt);
    return mix(mix(crossing * 32'h9E3779B1 + seed) ^ (channel * 32'h85EBCA77) ^ (word * 32'hC2B2AE3D) ^ (salt * 32'h27D4EB2F));
  endfunction

  // never zero, and different for each crossing, channel and word
  function automatic bit [7:0] byte_tag(int seed, int crossing, int channel, int word);
    bit [31:0] h;
    h = byte_hash(seed, crossing, channel, word, 1);
    if (h[7:0] == 0) return h[15:8] | 8'h01;
    return h[7:0];
  endfunction

  // probability in 1/65536
  function automatic bit byte_chance(int seed, int crossing, int channel, int word, int salt, int probability);
    bit [31:0] h;
    h = byte_hash(seed, crossing, channel, word, salt);
    return int'(h[31:16]) < probability;
  endfunction

  // lane event words from the rows of a window
  function automatic word_queue_t lane_event(row_t rows [4], int window, int lane, bit [23:0] trigger,
                                             bit [11:0] bx_number, bit error);
    word_queue_t words;
    byte_queue_t kept;
    bit [23:0] map;
    map = 0;
    if (!error) begin
      for (int r = 0; r < window; r++) begin
        for (int b = 0; b < 6; b++) begin
          int channel;
          bit [7:0] value;
          channel = 3 * lane + b / 2;
          value = rows[r][16 * channel + 8 * (b % 2) +: 8];
          if (value != 0) begin
            map[6 * r + b] = 1'b1;
            kept.push_back(value);
          end
        end
      end
    end
    words.push_back({trigger, bx_number[11:4]});
    words.push_back({bx_number[3:0], error, 2'(window - 1), 1'b0, map});
    for (int i = 0; i < kept.size(); i += 4) begin
      bit [31:0] word;
      word = 0;
      for (int k = 0; k < 4; k++) begin
        if (i + k < kept.size()) word[8 * k +: 8] = kept[i + k];
      end
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic byte_queue_t frame_bytes(int lane, word_queue_t words);
    byte_queue_t bytes;
    bit [15:0] crc;
    bytes.push_back(START_BYTE);
    bytes.push_back({2'(lane), 2'b00, 4'(words.size())});
    foreach (words[i]) begin
      for (int k = 0; k < 4; k++) bytes.push_back(words[i][8 * k +: 8]);
    end
    crc = 16'hFFFF;
    for (int i = 1; i < bytes.size(); i++) crc = crc_byte(crc, bytes[i]);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
    return bytes;
  endfunction

  // xorshift generator, one state per process
  function automatic int unsigned next_random(ref longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return int'((state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(ref longint unsigned state, input int low, input int high);
    if (high <= low) return low;
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

endpackage

// predictor signals, filled only where a probe is bound into the RTL
package drs_probe_pkg;

  bit present = 0;
  longint cycles = 0;
  bit reset_n;
  bit push;
  bit [1:0] push_window_m1;
  bit pop;
  bit [3:0] done_valid;
  bit [3:0][3:0] done_words;
  bit [3:0][1:0] done_window_m1;
  bit [3:0] release_valid;
  bit [3:0][3:0] release_words;
  bit [3:0][9:0] occupancy;
  bit [5:0] level;
  bit [7:0] reserve;
  bit reserve_ready;
  bit receive_started;

endpackage
