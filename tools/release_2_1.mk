# hold repair of release 2.1
# laypnr's repair pads every end that meets the hold margin narrowly as well as those that miss
# it, which took 1,174 cells for 45 ends on release 2.0's routed design. -hold_missed_only limits
# it to the ends that miss the margin.
export HOLD_REPAIR_ARGS = -hold_missed_only
