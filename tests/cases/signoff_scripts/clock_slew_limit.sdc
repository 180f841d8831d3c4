# a clock-path slew limit that the trees of this layout cannot meet
set_max_transition 0.100 -clock_path [all_clocks]
