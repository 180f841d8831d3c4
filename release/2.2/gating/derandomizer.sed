# release 2.2's derandomizer has no room flag, so only release 1.1's copy drives room
s/^  logic \[1:0\]       room;$/  logic             room;/
s/^    \.room(room\[0\]),$/    .room(room),/
/^    \.room(room\[1\]),$/d
/^    assert (room\[0\] == room\[1\]);$/d
