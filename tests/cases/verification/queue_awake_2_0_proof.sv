// mutant 90 keeps the gate of entry 21 shut in the cycle after a reset. the head of an empty queue may
// differ, since the readout reads the head only at a pop.
module queue_awake_2_0_proof
  import drs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fcmd_accept,
  input  logic        aligned,
  input  logic [11:0] bx_number,
  input  logic [8:0]  row_counter,
  input  logic [8:0]  latency,
  input  logic [1:0]  window_m1,
  input  logic        pop
);

  localparam int MUTATED = 21;

  logic [1:0]                 accept_sampled;
  logic [1:0]                 accept_lost;
  logic [1:0]                 push;
  logic [1:0][1:0]            push_window_m1;
  logic [1:0]                 empty;
  accept_entry_t              head [2];
  logic [1:0][LEVEL_BITS-1:0] level;

  drs_accept_queue u_design (
    .*,
    .accept_sampled(accept_sampled[0]),
    .accept_lost(accept_lost[0]),
    .push(push[0]),
    .push_window_m1(push_window_m1[0]),
    .empty(empty[0]),
    .head(head[0]),
    .level(level[0])
  );

  drs_accept_queue_mutant u_mutant (
    .*,
    .accept_sampled(accept_sampled[1]),
    .accept_lost(accept_lost[1]),
    .push(push[1]),
    .push_window_m1(push_window_m1[1]),
    .empty(empty[1]),
    .head(head[1]),
    .level(level[1])
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // position of entry 21 behind the head
  logic [4:0] oldest;
  logic [4:0] behind;
  logic       queued;
  logic       entry_differs;
  logic       gate_differs;

  assign oldest = 5'((6'(u_design.write_pointer) + 6'(ACCEPT_DEPTH) - 6'(level[0])) % 6'(ACCEPT_DEPTH));
  assign behind = 5'((8'(MUTATED) + 8'(ACCEPT_DEPTH) - 8'(oldest) - 8'd1) % 8'(ACCEPT_DEPTH));
  assign queued = level[0] >= 6'd2 && 6'(behind) < level[0] - 6'd1;
  assign entry_differs = u_design.g_entry[MUTATED].value != u_mutant.g_entry[MUTATED].value
                         || u_design.entry_expired[MUTATED] != u_mutant.entry_expired[MUTATED];
  assign gate_differs = u_design.g_entry[MUTATED].u_clock_gate.u_gate.enable
                        != u_mutant.g_entry[MUTATED].u_clock_gate.u_gate.enable;

  always_comb begin
    // outputs
    assert (accept_sampled[0] == accept_sampled[1]);
    assert (accept_lost[0] == accept_lost[1]);
    assert (push[0] == push[1]);
    assert (push_window_m1[0] == push_window_m1[1]);
    assert (empty[0] == empty[1]);
    assert (level[0] == level[1]);
    assert ((empty[0] && reset_seen) || head[0] == head[1]);

    // registers and gates outside entry 21
    assert (u_design.accept_q == u_mutant.accept_q);
    assert (u_design.queue_awake == u_mutant.queue_awake);
    assert (u_design.trigger_count == u_mutant.trigger_count);
    assert (u_design.write_pointer == u_mutant.write_pointer);
    assert (u_design.single == u_mutant.single);
    assert (u_design.full == u_mutant.full);
    assert (u_design.following == u_mutant.following);
    assert (u_design.u_trigger_gate.u_gate.enable == u_mutant.u_trigger_gate.u_gate.enable);
    assert (u_design.u_following_gate.u_gate.enable == u_mutant.u_following_gate.u_gate.enable);
    for (int entry = 0; entry < ACCEPT_DEPTH; entry++) begin
      if (entry != MUTATED) begin
        assert (u_design.entry_expired[entry] == u_mutant.entry_expired[entry]);
      end
    end

    // before the first reset no entry is selected behind the head
    assert (reset_seen || u_design.following == '0);

    if (reset_seen) begin
      // invariants for the induction
      assert (level[0] <= 6'(ACCEPT_DEPTH) && u_design.write_pointer < 5'(ACCEPT_DEPTH));
      assert (empty[0] == (level[0] == 6'd0));
      assert (u_design.single == (level[0] == 6'd1));
      assert (u_design.full == (level[0] == 6'(ACCEPT_DEPTH)));
      assert (u_design.following == ACCEPT_DEPTH'(1) << ((6'(oldest) + 6'd1) % 6'(ACCEPT_DEPTH)));

      // entry 21 differs only while it is not queued, and its gate only while the queue is empty
      assert (!entry_differs || !queued);
      assert (!gate_differs || level[0] == 6'd0);
      assert (u_design.queue_awake || (level[0] == 6'd0 && !u_design.accept_q));
    end
  end

  for (genvar entry = 0; entry < ACCEPT_DEPTH; entry++) begin : g_same
    if (entry != MUTATED) begin : g_other
      always_comb begin
        assert (u_design.g_entry[entry].value == u_mutant.g_entry[entry].value);
        assert (u_design.g_entry[entry].u_clock_gate.u_gate.enable == u_mutant.g_entry[entry].u_clock_gate.u_gate.enable);
      end
    end
  end

endmodule
