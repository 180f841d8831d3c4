module drs_link_scheduler
  import drs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       event_available,
  input  logic [LANES-1:0][7:0]  read_base,
  output logic [LANES-1:0]       read_enable,
  output logic [LANES-1:0][7:0]  read_address,
  input  logic [LANES-1:0][31:0] read_data,
  output logic [LANES-1:0]       release_valid,
  output logic [LANES-1:0][3:0]  release_words,
  output logic [LINKS-1:0]       fb_write_enable,
  output logic [LINKS-1:0][7:0]  fb_write_address,
  output logic [LINKS-1:0][15:0] fb_write_data,
  output logic [LINKS-1:0][8:0]  fb_write_pointer,
  input  logic [LINKS-1:0][8:0]  fb_read_pointer,
  input  logic [LINKS-1:0]       tx_running,
  output logic [LINKS-1:0]       frame_sent,
  output logic                   tx_reset_seen
);

  typedef enum logic [3:0] {
    SELECT,
    READ_H1,
    READ_H0,
    COUNT,
    LENGTH,
    CHECK,
    WAIT_CREDIT,
    FRAME,
    PUBLISH
  } state_t;

  state_t state;

  logic [1:0]       lane;
  logic [LANES-1:0] lane_select;
  logic [1:0]       last_lane;
  logic [7:0]       word_address;
  logic [31:0]      word;
  logic [3:0]       words;
  logic [4:0]       entry;
  logic             crc_entry;
  logic [15:0]      crc;
  logic             link;
  logic             dropped;

  logic [LINKS-1:0]      fb_enable;
  logic [7:0]            fb_address;
  logic [15:0]           fb_data;
  logic [LINKS-1:0][8:0] local_pointer;

  // uplink state sampled on the 1:3 crossing
  logic [LINKS-1:0]      tx_running_sampled;
  logic [LINKS-1:0][8:0] read_pointer_sampled;
  logic                  tx_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_running_sampled <= '0;
      read_pointer_sampled <= '0;
      tx_reset_seen <= 1'b0;
    end else begin
      tx_running_sampled <= tx_running;
      read_pointer_sampled <= fb_read_pointer;
      tx_reset_seen <= tx_running_sampled[0] && !tx_running[0];
    end
  end

  assign tx_ok = &tx_running_sampled;

  // credit in entries, then the larger link and whether each can take the frame
  logic [4:0]            frame_entries;
  logic [LINKS-1:0][8:0] credit;
  logic                  best_link;
  logic [LINKS-1:0]      credit_enough;

  assign frame_entries = {words, 1'b0} + 5'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      best_link <= 1'b0;
      credit_enough <= '0;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        // 256 - (write - read) in 9 bits, where adding 256 only flips the top bit
        if (tx_ok) begin
          credit[l] <= (read_pointer_sampled[l] - local_pointer[l]) ^ 9'h100;
        end else begin
          credit[l] <= '0;
        end
        credit_enough[l] <= credit[l] >= 9'(frame_entries);
      end
      best_link <= credit[1] > credit[0];
    end
  end

  // a lane event stays on the link of the previous event of its lane until that one has started to leave
  logic [LANES-1:0]      previous_link;
  logic [LANES-1:0][8:0] previous_start;
  logic [LANES-1:0]      previous_waiting;
  logic [LANES-1:0]      previous_started;
  logic                  hold_active;
  logic                  hold_link;

  // started once the read pointer has passed the first entry of that frame
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      previous_started[j] = 9'(read_pointer_sampled[previous_link[j]] - previous_start[j] - 9'd1) < 9'd256;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_active <= 1'b0;
      hold_link <= 1'b0;
    end else begin
      hold_active <= previous_waiting[lane];
      hold_link <= previous_link[lane];
    end
  end

  logic chosen_link;
  logic start;

  assign chosen_link = hold_active ? hold_link : best_link;
  assign start = state == WAIT_CREDIT && tx_ok && credit_enough[chosen_link];

  // round robin from the lane after the last one served
  logic       candidate_found;
  logic [1:0] candidate;

  always_comb begin
    candidate_found = 1'b0;
    candidate = last_lane;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (event_available[last_lane + 2'(offset)]) begin
        candidate_found = 1'b1;
        candidate = last_lane + 2'(offset);
      end
    end
  end

  // event length from H1, counted in one cycle and rounded in the next
  logic [4:0] map_sum;
  logic [4:0] map_count;
  logic       error_event;
  logic [3:0] length;

  always_comb begin
    map_sum = '0;
    for (int b = 0; b < 24; b++) begin
      map_sum = map_sum + 5'(word[b]);
    end
  end

  assign length = error_event ? 4'd2 : 4'd2 + 4'(map_count[4:2]) + 4'(map_count[1:0] != 2'b00);

  // frame entries and their CRC, which leaves out the start byte
  logic [7:0]  descriptor;
  logic [15:0] half;
  logic [15:0] entry_data;
  logic [15:0] crc_descriptor;
  logic [15:0] crc_low;
  logic [15:0] crc_high;
  logic        read_next;
  logic        next_is_crc;

  assign descriptor = {lane, 2'b00, words};
  assign half = entry[0] ? word[15:0] : word[31:16];
  assign read_next = !entry[0] && entry[4:1] + 4'd1 < words;
  assign next_is_crc = entry + 5'd1 == frame_entries - 5'd1;

  always_comb begin
    if (state == WAIT_CREDIT) begin
      entry_data = {descriptor, START_BYTE};
    end else if (crc_entry) begin
      entry_data = {crc[7:0], crc[15:8]};
    end else begin
      entry_data = half;
    end
  end

  drs_crc16 u_crc_descriptor (
    .crc_in(16'hFFFF),
    .data(descriptor),
    .crc_out(crc_descriptor)
  );

  drs_crc16 u_crc_low (
    .crc_in(crc),
    .data(half[7:0]),
    .crc_out(crc_low)
  );

  drs_crc16 u_crc_high (
    .crc_in(crc_low),
    .data(half[15:8]),
    .crc_out(crc_high)
  );

  // derandomizer data are late, so only the lane select stands in front of the capture
  logic [31:0] lane_data;

  always_comb begin
    lane_data = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_data = lane_data | (read_data[j] & {32{lane_select[j]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= lane_data;
    end
  end

  // frame buffer pointers, cleared by an uplink reset
  logic [LINKS-1:0] advance;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      advance[l] = (start && chosen_link == 1'(l)) || (state == FRAME && link == 1'(l) && tx_ok && !dropped);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_pointer <= '0;
      fb_write_pointer <= '0;
      frame_sent <= '0;
      previous_waiting <= '0;
    end else begin
      frame_sent <= '0;
      for (int l = 0; l < LINKS; l++) begin
        if (!tx_ok) begin
          local_pointer[l] <= '0;
          fb_write_pointer[l] <= '0;
        end else begin
          if (advance[l]) begin
            local_pointer[l] <= local_pointer[l] + 9'd1;
          end
          if (state == PUBLISH && link == 1'(l) && !dropped) begin
            fb_write_pointer[l] <= local_pointer[l];
            frame_sent[l] <= 1'b1;
          end
        end
      end
      for (int j = 0; j < LANES; j++) begin
        if (!tx_ok) begin
          previous_waiting[j] <= 1'b0;
        end else if (state == PUBLISH && lane == 2'(j) && !dropped) begin
          previous_waiting[j] <= 1'b1;
        end else if (previous_started[j]) begin
          previous_waiting[j] <= 1'b0;
        end
      end
    end
  end

  // frame buffer write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_enable <= '0;
      fb_address <= '0;
      fb_data <= '0;
    end else begin
      fb_enable <= advance;
      fb_address <= start ? local_pointer[chosen_link][7:0] : local_pointer[link][7:0];
      fb_data <= entry_data;
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SELECT;
      lane <= '0;
      lane_select <= '0;
      last_lane <= 2'(LANES - 1);
      read_enable <= '0;
      word_address <= '0;
      map_count <= '0;
      error_event <= 1'b0;
      words <= '0;
      entry <= '0;
      crc_entry <= 1'b0;
      crc <= '0;
      link <= 1'b0;
      dropped <= 1'b0;
      previous_link <= '0;
      previous_start <= '0;
      release_valid <= '0;
    end else begin
      read_enable <= '0;
      release_valid <= '0;

      case (state)
        SELECT: begin
          if (candidate_found) begin
            lane <= candidate;
            lane_select <= LANES'(1) << candidate;
            last_lane <= candidate;
            read_enable <= LANES'(1) << candidate;
            word_address <= read_base[candidate] + 8'd1;
            state <= READ_H1;
          end
        end

        READ_H1: begin
          read_enable <= lane_select;
          word_address <= read_base[lane];
          state <= READ_H0;
        end

        READ_H0: begin
          state <= COUNT;
        end

        COUNT: begin
          map_count <= map_sum;
          error_event <= word[27];
          state <= LENGTH;
        end

        LENGTH: begin
          words <= length;
          state <= CHECK;
        end

        // the credit comparison takes the new length in this cycle
        CHECK: begin
          state <= WAIT_CREDIT;
        end

        WAIT_CREDIT: begin
          if (start) begin
            link <= chosen_link;
            dropped <= 1'b0;
            previous_link[lane] <= chosen_link;
            previous_start[lane] <= local_pointer[chosen_link];
            crc <= crc_descriptor;
            entry <= 5'd1;
            crc_entry <= 1'b0;
            read_enable <= lane_select;
            word_address <= word_address + 8'd1;
            state <= FRAME;
          end
        end

        FRAME: begin
          crc <= crc_high;
          entry <= entry + 5'd1;
          crc_entry <= next_is_crc;
          if (read_next) begin
            read_enable <= lane_select;
            word_address <= word_address + 8'd1;
          end
          if (next_is_crc) begin
            release_valid <= lane_select;
          end
          if (crc_entry) begin
            state <= PUBLISH;
          end
        end

        PUBLISH: begin
          state <= SELECT;
        end

        default: begin
          state <= SELECT;
        end
      endcase

      // a frame in progress when an uplink reset is seen is dropped, and its event still released
      if (!tx_ok && (state == FRAME || state == PUBLISH)) begin
        dropped <= 1'b1;
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_ports
    assign read_address[j] = word_address;
    assign release_words[j] = words;
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_link_ports
    assign fb_write_enable[l] = fb_enable[l];
    assign fb_write_address[l] = fb_address;
    assign fb_write_data[l] = fb_data;
  end

endmodule
