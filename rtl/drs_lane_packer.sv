module drs_lane_packer
  import drs_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 event_start,
  input  logic [11:0]          event_bx,
  input  logic [23:0]          event_trigger,
  input  logic [1:0]           event_window_m1,
  input  logic                 event_error,
  input  logic                 row_valid,
  input  logic                 row_last,
  input  logic [LANE_BITS-1:0] row_part,
  output logic                 ready,
  output logic                 event_begin,
  output logic                 write_valid,
  output logic [1:0]           write_kind,
  output logic [31:0]          write_data,
  output logic                 done_valid,
  output logic [3:0]           done_words,
  output logic [1:0]           done_window_m1
);

  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH) + 1;

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_HEAD0 = 2'd1;
  localparam logic [1:0] KIND_HEAD1 = 2'd2;

  // lane clock gate
  logic clk_lane;
  logic lane_busy;
  logic lane_awake;

  // the gate stays open through reset, so that every register behind it is cleared even when
  // the reset is low from the first clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_awake <= 1'b0;
    end else begin
      lane_awake <= 1'b1;
    end
  end

  drs_clock_gate u_clock_gate (
    .clk(clk),
    .enable(event_start || row_valid || lane_busy || !lane_awake),
    .scan_en(scan_en),
    .clk_gated(clk_lane)
  );

  // row register, one channel per cycle
  logic [LANE_BITS-1:0] row_held;
  logic                 row_held_last;
  logic [1:0]           channel;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      row_held <= '0;
      row_held_last <= 1'b0;
      channel <= 2'd0;
    end else if (row_valid) begin
      row_held <= row_part;
      row_held_last <= row_last;
      channel <= 2'd1;
    end else if (channel == 2'd3) begin
      channel <= 2'd0;
    end else if (channel != 2'd0) begin
      channel <= channel + 2'd1;
    end
  end

  // byte suppression
  logic [15:0] pair;
  logic        low_kept;
  logic        high_kept;
  logic [15:0] appended;
  logic [1:0]  appended_count;

  always_comb begin
    case (channel)
      2'd1: pair = row_held[15:0];
      2'd2: pair = row_held[31:16];
      2'd3: pair = row_held[47:32];
      default: pair = 16'h0000;
    endcase
  end

  assign low_kept = pair[7:0] != 8'h00;
  assign high_kept = pair[15:8] != 8'h00;
  assign appended = low_kept ? pair : {8'h00, pair[15:8]};
  assign appended_count = 2'(low_kept) + 2'(high_kept);

  // word packing
  logic [23:0] gather;
  logic [1:0]  gather_count;
  logic [39:0] merged;
  logic [2:0]  merged_count;
  logic        word_complete;
  logic [23:0] gather_next;
  logic [1:0]  gather_count_next;

  assign merged = {16'h0000, gather} | ({24'h000000, appended} << {gather_count, 3'b000});
  assign merged_count = 3'(gather_count) + 3'(appended_count);
  assign word_complete = merged_count[2];
  assign gather_next = word_complete ? {16'h0000, merged[39:32]} : merged[23:0];
  assign gather_count_next = merged_count[1:0];

  // byte map
  logic [1:0]  packing_row;
  logic [4:0]  map_offset;
  logic [23:0] map_bits;

  assign map_offset = 5'(packing_row) * 5'd6 + {2'b00, channel - 2'd1, 1'b0};
  assign map_bits = channel == 2'd0 ? 24'h000000 : {22'h000000, high_kept, low_kept} << map_offset;

  // output queue
  logic [QUEUE_DEPTH-1:0][31:0] queue_word;
  logic [POINTER_BITS-1:0]      queue_write_pointer;
  logic [POINTER_BITS-1:0]      queue_read_pointer;
  logic [POINTER_BITS-1:0]      queue_write_pointer_next;
  logic [POINTER_BITS-1:0]      queue_count;
  logic                         queue_empty;
  logic                         queue_full;
  logic                         queue_pull;

  assign queue_write_pointer_next = queue_write_pointer + POINTER_BITS'(word_complete);
  assign queue_count = queue_write_pointer - queue_read_pointer;
  assign queue_empty = queue_count == '0;
  assign queue_full = queue_count == POINTER_BITS'(QUEUE_DEPTH);

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      queue_word <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      // the free entry loads every cycle so that the late word_complete only moves the pointer
      if (!queue_full) begin
        queue_word[queue_write_pointer[POINTER_BITS-2:0]] <= merged[31:0];
      end
      queue_write_pointer <= queue_write_pointer_next;
      queue_read_pointer <= queue_read_pointer + POINTER_BITS'(queue_pull);
    end
  end

  // event being packed and the one waiting behind it
  logic        packing;
  logic        packing_done;
  logic [11:0] packing_bx;
  logic [23:0] packing_trigger;
  logic [1:0]  packing_window_m1;
  logic        packing_error;
  logic [23:0] packing_map;
  logic [3:0]  packing_words;

  logic        pending;
  logic [11:0] pending_bx;
  logic [23:0] pending_trigger;
  logic [1:0]  pending_window_m1;
  logic        pending_error;

  logic        closed;
  logic        finishing;
  logic        close;
  logic        packer_free;
  logic        start_direct;
  logic        pending_moves;
  logic [23:0] map_final;

  assign finishing = channel == 2'd3 && row_held_last;
  assign close = packing && (finishing || packing_done) && !closed;
  assign packer_free = !packing || close;
  assign pending_moves = pending && packer_free;
  assign start_direct = event_start && packer_free && !pending;
  assign map_final = packing_map | map_bits;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_bx <= '0;
      pending_trigger <= '0;
      pending_window_m1 <= '0;
      pending_error <= 1'b0;
    end else if (event_start && !start_direct) begin
      pending <= 1'b1;
      pending_bx <= event_bx;
      pending_trigger <= event_trigger;
      pending_window_m1 <= event_window_m1;
      pending_error <= event_error;
    end else if (pending_moves) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      packing <= 1'b0;
      packing_done <= 1'b0;
      packing_bx <= '0;
      packing_trigger <= '0;
      packing_window_m1 <= '0;
      packing_error <= 1'b0;
      packing_map <= '0;
      packing_row <= '0;
      packing_words <= '0;
      gather <= '0;
      gather_count <= '0;
    end else if (pending_moves || start_direct) begin
      packing <= 1'b1;
      packing_done <= pending_moves ? pending_error : event_error;
      packing_bx <= pending_moves ? pending_bx : event_bx;
      packing_trigger <= pending_moves ? pending_trigger : event_trigger;
      packing_window_m1 <= pending_moves ? pending_window_m1 : event_window_m1;
      packing_error <= pending_moves ? pending_error : event_error;
      packing_map <= '0;
      packing_row <= '0;
      packing_words <= '0;
      gather <= '0;
      gather_count <= '0;
    end else if (close) begin
      packing <= 1'b0;
      packing_done <= 1'b0;
      packing_map <= '0;
      packing_row <= '0;
      packing_words <= '0;
      gather <= '0;
      gather_count <= '0;
    end else if (packing) begin
      packing_done <= packing_done || finishing;
      packing_map <= map_final;
      packing_row <= packing_row + 2'(channel == 2'd3);
      packing_words <= packing_words + 4'(word_complete);
      gather <= gather_next;
      gather_count <= gather_count_next;
    end
  end

  // closed event, waiting for its header writes
  logic [31:0]             closed_head0;
  logic [31:0]             closed_head1;
  logic [23:0]             closed_tail;
  logic                    closed_tail_valid;
  logic [POINTER_BITS-1:0] closed_end;
  logic [3:0]              closed_words;

  // writer
  typedef enum logic [1:0] {
    WRITER_BEGIN,
    WRITER_BODY,
    WRITER_HEAD1
  } writer_state_t;

  writer_state_t writer_state;
  logic          at_end;

  assign at_end = closed && queue_read_pointer == closed_end;
  assign queue_pull = writer_state == WRITER_BODY && !at_end && !queue_empty;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 1'b0;
      closed_head0 <= '0;
      closed_head1 <= '0;
      closed_tail <= '0;
      closed_tail_valid <= 1'b0;
      closed_end <= '0;
      closed_words <= '0;
    end else if (close) begin
      closed <= 1'b1;
      closed_head0 <= {packing_trigger, packing_bx[11:4]};
      closed_head1 <= {packing_bx[3:0], packing_error, packing_window_m1, 1'b0, map_final};
      closed_tail <= gather_next;
      closed_tail_valid <= gather_count_next != 2'd0;
      closed_end <= queue_write_pointer_next;
      closed_words <= packing_words + 4'(word_complete) + 4'(gather_count_next != 2'd0);
    end else if (writer_state == WRITER_HEAD1) begin
      closed <= 1'b0;
    end else if (writer_state == WRITER_BODY && at_end) begin
      closed_tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      writer_state <= WRITER_BEGIN;
      event_begin <= 1'b0;
      write_valid <= 1'b0;
      write_kind <= KIND_PAYLOAD;
      write_data <= '0;
      done_valid <= 1'b0;
      done_words <= '0;
      done_window_m1 <= '0;
    end else begin
      event_begin <= 1'b0;
      write_valid <= 1'b0;
      done_valid <= 1'b0;
      case (writer_state)
        WRITER_BEGIN: begin
          if (closed || packing) begin
            event_begin <= 1'b1;
            writer_state <= WRITER_BODY;
          end
        end
        WRITER_BODY: begin
          if (at_end && closed_tail_valid) begin
            write_valid <= 1'b1;
            write_kind <= KIND_PAYLOAD;
            write_data <= {8'h00, closed_tail};
          end else if (at_end) begin
            write_valid <= 1'b1;
            write_kind <= KIND_HEAD0;
            write_data <= closed_head0;
            writer_state <= WRITER_HEAD1;
          end else if (!queue_empty) begin
            write_valid <= 1'b1;
            write_kind <= KIND_PAYLOAD;
            write_data <= queue_word[queue_read_pointer[POINTER_BITS-2:0]];
          end
        end
        default: begin
          write_valid <= 1'b1;
          write_kind <= KIND_HEAD1;
          write_data <= closed_head1;
          done_valid <= 1'b1;
          done_words <= closed_words + 4'd2;
          done_window_m1 <= closed_head1[26:25];
          writer_state <= WRITER_BEGIN;
        end
      endcase
    end
  end

  // ready for a start or a row
  logic rows_complete;
  logic queue_room;

  assign rows_complete = packing && (packing_done || (row_held_last && channel != 2'd0));

  // room for a word from the row in progress and two from the next row
  assign queue_room = queue_count <= POINTER_BITS'(QUEUE_DEPTH - 3);

  // no start while the closed slot is taken and the packed event has all its rows, which keeps the
  // events that the derandomizer has not yet counted to two. An error event waiting behind the
  // packer must start alone, because a row that came with the next start would be packed into it.
  assign ready = queue_room && !(closed && rows_complete) && (!pending || (packer_free && !pending_error));

  assign lane_busy = channel != 2'd0 || packing || pending || closed || !queue_empty || writer_state != WRITER_BEGIN || event_begin || write_valid || done_valid;

endmodule
