# release 2.2's derandomizer has no room flag
/^  output logic        room,$/d
/^      assert (u_derandomizer\.room == 1'b0);$/d
