module accept_queue_proof
  import drs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fcmd_accept,
  input  logic        aligned,
  input  logic [11:0] bx_number,
  input  logic [8:0]  row_counter,
  input  logic [8:0]  latency,
  input  logic [1:0]  window_m1,
  input  logic        pop
);

  logic                       scan_en;
  logic [1:0]                 accept_sampled;
  logic [1:0]                 accept_lost;
  logic [1:0]                 push;
  logic [1:0][1:0]            push_window_m1;
  logic [1:0]                 empty;
  accept_entry_t              head [2];
  logic [1:0][LEVEL_BITS-1:0] level;

  assign scan_en = 1'b0;

  proof_reset u_reset (.*);

  drs_accept_queue_1_1 u_old (
    .*,
    .accept_sampled(accept_sampled[0]),
    .accept_lost(accept_lost[0]),
    .push(push[0]),
    .push_window_m1(push_window_m1[0]),
    .empty(empty[0]),
    .head(head[0]),
    .level(level[0])
  );

  drs_accept_queue u_new (
    .*,
    .accept_sampled(accept_sampled[1]),
    .accept_lost(accept_lost[1]),
    .push(push[1]),
    .push_window_m1(push_window_m1[1]),
    .empty(empty[1]),
    .head(head[1]),
    .level(level[1])
  );

  always_comb begin
    assert (accept_sampled[0] == accept_sampled[1]);
    assert (accept_lost[0] == accept_lost[1]);
    assert (push[0] == push[1]);
    assert (push_window_m1[0] == push_window_m1[1]);
    assert (empty[0] == empty[1]);
    assert (head[0] == head[1]);
    assert (level[0] == level[1]);

    // every register
    assert (u_old.accept_q == u_new.accept_q);
    assert (u_old.trigger_count == u_new.trigger_count);
    assert (u_old.write_pointer == u_new.write_pointer);
    assert (u_old.single == u_new.single);
    assert (u_old.full == u_new.full);
    assert (u_old.following == u_new.following);
    assert (u_old.entry_expired == u_new.entry_expired);
    assert (u_old.queue_awake == u_new.queue_awake);
  end

  for (genvar entry = 0; entry < ACCEPT_DEPTH; entry++) begin : g_entry
    always_comb begin
      assert (u_old.g_entry[entry].value == u_new.g_entry[entry].value);
    end
  end

endmodule
