// the accept queue against its copy with mutant 90, in which the clock gate of entry 21 stays shut in
// the cycle after the reset, so that only the design's entry 21 loads a new value there. the outputs
// must agree once a reset has acted, except the head of an empty queue, which the readout never
// reads. the other assertions are the invariants that make the proof inductive.
module queue_awake_proof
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
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fcmd_accept(fcmd_accept),
    .aligned(aligned),
    .bx_number(bx_number),
    .row_counter(row_counter),
    .latency(latency),
    .window_m1(window_m1),
    .accept_sampled(accept_sampled[0]),
    .accept_lost(accept_lost[0]),
    .push(push[0]),
    .push_window_m1(push_window_m1[0]),
    .pop(pop),
    .empty(empty[0]),
    .head(head[0]),
    .level(level[0])
  );

  drs_accept_queue_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fcmd_accept(fcmd_accept),
    .aligned(aligned),
    .bx_number(bx_number),
    .row_counter(row_counter),
    .latency(latency),
    .window_m1(window_m1),
    .accept_sampled(accept_sampled[1]),
    .accept_lost(accept_lost[1]),
    .push(push[1]),
    .push_window_m1(push_window_m1[1]),
    .pop(pop),
    .empty(empty[1]),
    .head(head[1]),
    .level(level[1])
  );

  // set by the first reset, as the registers are cleared
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // oldest entry behind the head, and whether entry 21 is queued behind the head
  logic [4:0] oldest;
  logic [4:0] behind;
  logic       queued;
  logic       entry_differs;
  logic       gate_differs;

  assign oldest = 5'((6'(u_design.write_pointer) + 6'(ACCEPT_DEPTH) - 6'(level[0])) % 6'(ACCEPT_DEPTH));
  assign behind = 5'((8'(MUTATED) + 8'(ACCEPT_DEPTH) - 8'(oldest) - 8'd1) % 8'(ACCEPT_DEPTH));
  assign queued = level[0] >= 6'd2 && 6'(behind) < 6'(level[0]) - 6'd1;
  assign entry_differs = u_design.g_entry[MUTATED].value != u_mutant.g_entry[MUTATED].value
                         || u_design.entry_expired[MUTATED] != u_mutant.entry_expired[MUTATED];
  assign gate_differs = u_design.g_entry[MUTATED].u_clock_gate.u_gate.enable
                        != u_mutant.g_entry[MUTATED].u_clock_gate.u_gate.enable;

  // from the start of zeros, before a reset and after it
  always_comb begin
    assert (accept_sampled[0] == accept_sampled[1] && accept_lost[0] == accept_lost[1] && push[0] == push[1]);
    assert (push_window_m1[0] == push_window_m1[1] && empty[0] == empty[1] && level[0] == level[1]);
    assert ((empty[0] && reset_seen) || head[0] == head[1]);

    // every other register of the two copies
    assert (u_design.accept_q == u_mutant.accept_q && u_design.trigger_count == u_mutant.trigger_count);
    assert (u_design.write_pointer == u_mutant.write_pointer && u_design.following == u_mutant.following);
    assert (u_design.single == u_mutant.single && u_design.full == u_mutant.full);
    assert (u_design.queue_awake == u_mutant.queue_awake);
    for (int entry = 0; entry < ACCEPT_DEPTH; entry++) begin
      if (entry != MUTATED) begin
        assert (u_design.entry_expired[entry] == u_mutant.entry_expired[entry]);
      end
    end

    // before the first reset no entry is selected behind the head
    assert (reset_seen || u_design.following == '0);

    if (reset_seen) begin
      // the queue's own bookkeeping
      assert (level[0] <= 6'(ACCEPT_DEPTH) && u_design.write_pointer < 5'(ACCEPT_DEPTH));
      assert (empty[0] == (level[0] == 6'd0) && u_design.single == (level[0] == 6'd1));
      assert (u_design.full == (level[0] == 6'(ACCEPT_DEPTH)));
      assert (u_design.following == ACCEPT_DEPTH'(1) << ((6'(oldest) + 6'd1) % 6'(ACCEPT_DEPTH)));

      // entry 21 differs only while it is not queued, and its gates differ only with the queue empty
      assert (!entry_differs || !queued);
      assert (!gate_differs || level[0] == 6'd0);
      assert (u_design.queue_awake || (level[0] == 6'd0 && !u_design.accept_q));
    end
  end

  // the stored entries other than 21 and their gates
  for (genvar entry = 0; entry < ACCEPT_DEPTH; entry++) begin : g_same
    if (entry != MUTATED) begin : g_other
      always_comb begin
        assert (u_design.g_entry[entry].value == u_mutant.g_entry[entry].value);
        assert (u_design.g_entry[entry].u_clock_gate.u_gate.enable == u_mutant.g_entry[entry].u_clock_gate.u_gate.enable);
      end
    end
  end

endmodule
