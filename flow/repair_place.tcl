# setup repair
# after the floorplan the stock flow repairs timing only once the tree is built. the placed
# design is judged on its own, so setup is repaired here on placed wires, ahead of legalization.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
