set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($::env(PORT_REGISTER_REACH) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# square beside a pin
# the square lies on whole sites and rows, since legalization keeps to its edges
proc pin_square {bterm core reach site_width row_height} {
  lassign [$bterm getFirstPinLocation] placed x y
  set left [expr {max([$core xMin], min($x - $reach, [$core xMax] - 2 * $reach))}]
  set bottom [expr {max([$core yMin], min($y - $reach, [$core yMax] - 2 * $reach))}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height}]
  set side [expr {2 * $reach / $row_height * $row_height}]
  list $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]
}

# port registers
# the first stage of each reset synchronizer, the accept and bx reset input registers and the
# throttle output register are each held to a square beside their pin. without it the reset
# synchronizers follow their large reset trees into the middle of the die.
set squares {}
foreach port {rst_core_n rst_rx_n rst_tx_n rst_cfg_n fcmd_accept fcmd_bx_reset throttle} {
  set bterm [$block findBTerm $port]
  set wanted [expr {[$bterm getIoType] eq "INPUT" ? "D" : {Q Q_N}}]

  # registers on the port's net, also behind buffers and inverters
  set registers {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
      if {[string match sg13g2_sdfrbp* $master] && $pin in $wanted} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq ($wanted eq "D" ? "A" : $output)} {
        lappend nets [[$inst findITerm [expr {$wanted eq "D" ? $output : "A"}]] getNet]
      }
    }
  }
  if {![llength $registers]} {
    utl::error FLW 920 "port registers: no register at $port"
  }

  lappend squares [concat [pin_square $bterm $core $reach $site_width $row_height] [list $port $registers]]
}

# root muxes beside scan_clk
# every tree hangs from scan_clk through its root mux in the shift mode. with the four muxes
# beside the scan_clk pin, the shift mode reaches them together, and the long wires from the
# clk_rx and clk_tx pins fall into the functional trees, which are balanced anyway.
set muxes {}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux_*/u_mux [string map {\\ {}} [$inst getName]]]} {
    lappend muxes $inst
  }
}
if {[llength $muxes] != 4} {
  utl::error FLW 921 "port registers: [llength $muxes] root clock muxes, not 4"
}
# their square is twice as wide, because it also takes the balance buffers that the repairs on
# the routed design put ahead of each mux.
lappend squares [concat [pin_square [$block findBTerm scan_clk] $core [expr {2 * $reach}] $site_width $row_height] \
  [list scan_clk $muxes]]

# legalization fails where two regions overlap, so the squares of neighbouring pins are merged.
set merged {}
foreach square $squares {
  set joined 0
  for {set index 0} {$index < [llength $merged]} {incr index} {
    lassign [lindex $merged $index] x1 y1 x2 y2 ports registers
    lassign $square a1 b1 a2 b2 port more
    if {$a1 <= $x2 && $x1 <= $a2 && $b1 <= $y2 && $y1 <= $b2} {
      lset merged $index [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] \
        [expr {max($y2, $b2)}] [concat $ports $port] [concat $registers $more]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend merged $square
  }
}

foreach square $merged {
  lassign $square x1 y1 x2 y2 ports registers
  set name "port_[join $ports _]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "port registers: [llength $registers] beside [join $ports {, }]"
}
