# release 2.2's predictor also takes the head's window and gives each lane's room, which release 1.1
# does not have. its committed words sit behind the occupancy gate, so they are held to the value that
# an ungated register would take at every edge.
s/^  input  logic                  pop,$/&\n  input  logic [1:0]            pop_window_m1,/
s/^  logic \[1:0\]      reserve_ready;$/&\n  logic [LANES-1:0] lane_room;/
s/^  always_comb begin$/  logic [LANES-1:0][9:0] committed_ungated;\n\n  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      committed_ungated <= '0;\n    end else begin\n      committed_ungated <= u_new.committed_next;\n    end\n  end\n\n&/
s/^    assert (u_old\.over == u_new\.over);$/&\n    assert (u_new.committed == committed_ungated);/
