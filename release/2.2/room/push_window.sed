# each lane's room is taken for the window of the accept being pushed, not of the head
s/^      lane_room\[lane\] = committed\[lane\] <= 10'(DERANDOMIZER_WORDS) - 10'(event_charge(pop_window_m1));$/      lane_room[lane] = committed[lane] <= 10'(DERANDOMIZER_WORDS) - 10'(event_charge(push_window_m1));/
