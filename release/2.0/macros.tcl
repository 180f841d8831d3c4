source $::env(FLOW_DIR)/macros.tcl

# east mouths of the derandomizer and frame-buffer channels
# the scheduler reads every channel from its east end, and its cells crowd the mouths. with
# release 1.1's RTL the global route ended 11 tracks over capacity at the mouth of the third
# derandomizer channel, so each mouth is a partial blockage. the placer leaves such a strip all
# but empty, as it does the landing strip of the latency buffers.
foreach inst [concat $derandomizers $frame_buffers] {
  set box [$inst getBBox]
  set right [expr {[$box xMax] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list [expr {$right - $channel}] $top $core_right [expr {$top + $channel}]] \
    -max_density $::env(MACRO_MOUTH_DENSITY)
}
