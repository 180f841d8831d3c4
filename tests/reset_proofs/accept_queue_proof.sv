module accept_queue_reset_proof
  import drs_pkg::*;
(
  input  logic                  fcmd_accept,
  input  logic                  aligned,
  input  logic [11:0]           bx_number,
  input  logic [8:0]            row_counter,
  input  logic [8:0]            latency,
  input  logic [1:0]            window_m1,
  input  logic                  pop,
  output logic                  accept_sampled,
  output logic                  accept_lost,
  output logic                  push,
  output logic [1:0]            push_window_m1,
  output logic                  empty,
  output accept_entry_t         head,
  output logic [LEVEL_BITS-1:0] level
);

  logic clk;
  logic rst_n;
  logic check;

  // rst_core_n for 8 clk_tx cycles
  reset_proof_sequence #(.LOW_EDGES(24)) u_sequence (.*);

  drs_accept_queue u_accept_queue (
    .*,
    .scan_en(1'b0)
  );

  // queue empty, trigger number 0
  always_comb begin
    if (check) begin
      assert (u_accept_queue.accept_q == 1'b0);
      assert (u_accept_queue.queue_awake == 1'b0);
      assert (u_accept_queue.trigger_count == 24'd0);
      assert (u_accept_queue.entry_expired == '0);
      assert (u_accept_queue.write_pointer == '0);
      assert (u_accept_queue.level == '0);
      assert (u_accept_queue.empty == 1'b1);
      assert (u_accept_queue.single == 1'b0);
      assert (u_accept_queue.full == 1'b0);
      assert (u_accept_queue.following == ACCEPT_DEPTH'(2));
      assert (u_accept_queue.head == '0);
    end
  end

  for (genvar entry = 0; entry < ACCEPT_DEPTH; entry++) begin : g_entry
    always_comb begin
      if (check) begin
        assert (u_accept_queue.g_entry[entry].value == '0);
      end
    end
  end

endmodule
