# first placement
# with every pin fixed the flow skips its placement without pins, and the chains are stitched
# by location, so the cells are placed here first. the fixed pins take part.
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(FLOW_DIR)/scan_stitch.tcl
