# release 2.2's predictor takes the head's window and gives each lane's room from the words of the
# events already read out, which its reset clears with the occupancies
s/^  input  logic                  pop,$/&\n  input  logic [1:0]            pop_window_m1,/
s/^  output logic                  reserve_ready$/  output logic                  reserve_ready,\n  output logic [LANES-1:0]      lane_room/
s/^  \/\/ occupancies and level 0,/  \/\/ occupancies, committed words and level 0,/
s/^      assert (u_occupancy_predictor\.occupancy == '0);$/&\n      assert (u_occupancy_predictor.committed == '0);/
