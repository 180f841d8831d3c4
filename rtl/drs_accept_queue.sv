module drs_accept_queue
  import drs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  fcmd_accept,
  input  logic                  aligned,
  input  logic [11:0]           bx_number,
  input  logic [8:0]            row_counter,
  input  logic [8:0]            latency,
  input  logic [1:0]            window_m1,
  output logic                  accept_sampled,
  output logic                  accept_lost,
  output logic                  push,
  output logic [1:0]            push_window_m1,
  input  logic                  pop,
  output logic                  empty,
  output accept_entry_t         head,
  output logic [LEVEL_BITS-1:0] level
);

  localparam int POINTER_BITS = $clog2(ACCEPT_DEPTH);

  logic                    accept_q;
  logic [23:0]             trigger_count;
  logic                    full;
  logic                    pop_taken;
  logic [12:0]             bx_difference;
  logic [11:0]             bx_wrapped;
  accept_entry_t           entry_in;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [ACCEPT_DEPTH-1:0] entry_clock;
  accept_entry_t           storage [ACCEPT_DEPTH];
  logic [ACCEPT_DEPTH-1:0] following;
  accept_entry_t           head_stored;
  logic                    head_from_push;
  logic [LEVEL_BITS-1:0]   level_next;
  logic                    single;
  logic [ACCEPT_DEPTH-1:0] entry_expired;
  logic                    head_ageing_out;
  logic                    queue_awake;

  // input register at the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= fcmd_accept;
    end
  end

  // the trigger number counts lost accepts too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_count <= 24'd0;
    end else if (accept_q) begin
      trigger_count <= trigger_count + 24'd1;
    end
  end

  assign accept_sampled = accept_q;
  assign accept_lost = accept_q && (!aligned || full);
  assign push = accept_q && aligned && !full;
  assign push_window_m1 = window_m1;
  assign pop_taken = pop && !empty;

  // new entry
  // both results of the orbit wrap are formed at once, so that the borrow only selects
  assign bx_difference = {1'b0, bx_number} - {4'd0, latency};
  assign bx_wrapped = bx_number + 12'(ORBIT_BX) - {3'd0, latency};
  assign entry_in.row = row_counter - latency;
  assign entry_in.bx = bx_difference[12] ? bx_wrapped : bx_difference[11:0];
  assign entry_in.trigger = trigger_count;
  assign entry_in.window_m1 = window_m1;
  assign entry_in.expired = 1'b0;

  // entries, each on its own gated clock, open through reset so that every entry is cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_awake <= 1'b0;
    end else begin
      queue_awake <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < ACCEPT_DEPTH; entry++) begin : g_entry
    drs_clock_gate u_clock_gate (
      .clk(clk),
      .enable((push && write_pointer == POINTER_BITS'(entry)) || !queue_awake),
      .scan_en(scan_en),
      .clk_gated(entry_clock[entry])
    );

    accept_entry_t value;

    always_ff @(posedge entry_clock[entry] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= entry_in;
      end
    end

    assign storage[entry] = value;

    // the row age wraps after 512 BX, so an entry that waits that long is marked while it waits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_expired[entry] <= 1'b0;
      end else if (push && write_pointer == POINTER_BITS'(entry)) begin
        entry_expired[entry] <= 1'b0;
      end else if (9'(row_counter - value.row) == expiry_age(value.window_m1)) begin
        entry_expired[entry] <= 1'b1;
      end
    end
  end

  // write pointer and level, with the flags that push and the head need decoded a cycle ahead
  always_comb begin
    level_next = level;
    if (push && !pop_taken) begin
      level_next = level + 1'b1;
    end else if (pop_taken && !push) begin
      level_next = level - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      level <= '0;
      empty <= 1'b1;
      single <= 1'b0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ACCEPT_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      level <= level_next;
      empty <= (level_next == '0);
      single <= (level_next == LEVEL_BITS'(1));
      full <= (level_next == LEVEL_BITS'(ACCEPT_DEPTH));
    end
  end

  // registered head
  // a one-hot register selects the entry behind the head, which keeps the pointer decoder out of the pop path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      following <= ACCEPT_DEPTH'(2);
    end else if (pop_taken) begin
      following <= {following[ACCEPT_DEPTH-2:0], following[ACCEPT_DEPTH-1]};
    end
  end

  always_comb begin
    head_stored = '0;
    for (int entry = 0; entry < ACCEPT_DEPTH; entry++) begin
      head_stored |= storage[entry] & {$bits(accept_entry_t){following[entry]}};
    end
    head_stored.expired = |(entry_expired & following);
  end

  assign head_from_push = push && (pop_taken ? single : empty);
  assign head_ageing_out = 9'(row_counter - head.row) == expiry_age(head.window_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (pop_taken || head_from_push) begin
      head <= head_from_push ? entry_in : head_stored;
    end else if (head_ageing_out) begin
      head.expired <= 1'b1;
    end
  end

endmodule
