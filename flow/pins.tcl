set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel $::env(MACRO_CHANNEL)

# macro columns as placed
set latency_bottom [expr {[$die yMax] / double($dbu)}]
set frame_bottom [expr {[$die yMax] / double($dbu)}]
set frame_top 0.0
set column_left [expr {[$die xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  switch -glob $master {
    RM_IHPSG13_1P_512x64* {
      set latency_bottom [expr {min($latency_bottom, [$box yMin] / double($dbu) - $channel)}]
    }
    RM_IHPSG13_2P_256x16* {
      set frame_bottom [expr {min($frame_bottom, [$box yMin] / double($dbu))}]
      set frame_top [expr {max($frame_top, [$box yMax] / double($dbu) + $channel)}]
      set column_left [expr {min($column_left, [$box xMin] / double($dbu))}]
    }
    RM_IHPSG13_2P_256x32* {
      set column_left [expr {min($column_left, [$box xMin] / double($dbu))}]
    }
  }
}

# each region is rounded inwards to whole microns.
proc region {edge begin end} {
  format "%s:%d-%d" $edge [expr {int(ceil($begin))}] [expr {int(floor($end))}]
}

# west: receive channels below the latency buffers
set_io_pin_constraint -region [region left 0 $latency_bottom] \
  -pin_names [get_ports {rx_data[*] rx_valid[*] clk_rx rst_rx_n}]

# east: uplinks and throttle beside the frame buffers
set_io_pin_constraint -region [region right $frame_bottom $frame_top] \
  -pin_names [get_ports {up_data[*] throttle clk_tx rst_tx_n}]

# south: AXI4-Lite in the west part, then fast commands, then test, all west of the east column
set axi_end [expr {0.55 * $column_left}]
set core_end [expr {0.75 * $column_left}]
set_io_pin_constraint -region [region bottom 0 $axi_end] \
  -pin_names [get_ports {s_axi_* clk_cfg rst_cfg_n}]
set_io_pin_constraint -region [region bottom $axi_end $core_end] \
  -pin_names [get_ports {fcmd_* clk_core rst_core_n}]
set_io_pin_constraint -region [region bottom $core_end $column_left] \
  -pin_names [get_ports {scan_* test_mode}]
