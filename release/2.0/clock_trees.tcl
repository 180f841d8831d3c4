source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# wires of the stage
if {$::env(REPORT_WIRES) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(REPORT_ODB)]_trees.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set trees {}

# walk of one tree
# buffers and inverters are stages of the tree. a clock gate ends the walk as a sink and starts a
# tree of its own, and the antenna diodes of the global route are left out.
proc walk {tree root_net} {
  set level_of_net [dict create $root_net 0]
  set nets [list $root_net]
  dict set ::trees $tree [dict create buffers {} sinks {} fanouts {}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set level [dict get $level_of_net $net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      incr loads
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        dict with ::trees $tree {
          lappend buffers [list $inst [expr {$level + 1}]]
        }
        foreach item [$inst getITerms] {
          if {[$item isOutputSignal] && [$item getNet] ne "NULL"} {
            dict set level_of_net [$item getNet] [expr {$level + 1}]
            lappend nets [$item getNet]
          }
        }
      } else {
        dict with ::trees $tree {
          lappend sinks [list $iterm $level]
        }
        if {$master eq "sg13g2_slgcp_1"} {
          walk [string map {\\ {}} [$inst getName]] [[$inst findITerm GCLK] getNet]
        }
      }
    }
    dict with ::trees $tree {
      lappend fanouts $loads
    }
  }
}

foreach clock {clk_core clk_rx clk_tx clk_cfg} {
  set mux [$block findInst "u_clock_mux_[string range $clock 4 end]/u_mux"]
  if {$mux eq "NULL"} {
    utl::error FLW 970 "clock trees: no root mux for $clock"
  }
  walk $clock [[$mux findITerm X] getNet]
}

# kind of each sink
proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  switch -glob [$master getName] {
    sg13g2_sdfrbp* { return flip-flop }
    sg13g2_dllrq* { return latch }
    sg13g2_slgcp* { return gate }
    RM_IHPSG13* { return macro }
    default { return other }
  }
}

# arrival at a sink, slow corner, late, derates included
proc arrival {iterm} {
  set pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  expr {[string is double -strict $value] ? $value : ""}
}

# one row a tree, with its stages by level
set failed 0
dict for {tree items} $trees {
  set sinks [dict get $items sinks]
  set buffers [dict get $items buffers]
  set kinds {}
  set arrivals {}
  set levels {}
  foreach sink $sinks {
    lassign $sink iterm level
    dict incr kinds [sink_kind $iterm]
    lappend levels $level
    if {[sink_kind $iterm] ne "gate"} {
      set value [arrival $iterm]
      if {$value eq ""} {
        puts "clock trees: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr failed
      } else {
        lappend arrivals $value
      }
    }
  }
  set cells {}
  set per_level {}
  foreach buffer $buffers {
    lassign $buffer inst level
    set cell [[$inst getMaster] getName]
    dict incr cells $cell
    dict incr per_level $level
  }
  puts [format "tree %s: %d sinks (%s), %d buffers (%s), sinks at levels %d to %d, largest fanout %d" \
    $tree [llength $sinks] [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] ", "] \
    [llength $buffers] [join [lmap {cell count} [lsort -stride 2 $cells] { format "%d %s" $count $cell }] ", "] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
    [tcl::mathfunc::max 0 {*}[dict get $items fanouts]]]
  puts "  buffers by level: [join [lmap level [lsort -integer [dict keys $per_level]] { format "%d:%d" $level [dict get $per_level $level] }] { }]"
  if {[llength $arrivals]} {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "  arrival at the sinks, slow corner: %.3f to %.3f ns, spread %.3f ns%s" $earliest $latest \
      [expr {$latest - $earliest}] \
      [expr {[string match clk_* $tree] ? "" : [format ", gate clock pin at %.3f ns" \
        [get_property [get_pins "$tree/CLK"] arrival_max_rise]]}]]
  }
}

# each domain with its gated groups
# a domain holds every sink that its root mux reaches, through gates too. the figures are shown
# against the specification's limits of 2.7 ns insertion delay and 0.5 ns skew, which the
# sign-off scripts hold the final layout to.
proc domain_sinks {tree} {
  set all {}
  foreach sink [dict get $::trees $tree sinks] {
    set iterm [lindex $sink 0]
    if {[sink_kind $iterm] eq "gate"} {
      lappend all {*}[domain_sinks [string map {\\ {}} [[$iterm getInst] getName]]]
    } else {
      lappend all $iterm
    }
  }
  return $all
}

foreach clock {clk_core clk_rx clk_tx clk_cfg} {
  set arrivals {}
  foreach iterm [domain_sinks $clock] {
    set value [arrival $iterm]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set verdict [expr {$latest <= 2.7 && $latest - $earliest <= 0.5 ? "within" : "over"}]
  puts [format "clock trees %s: %d sinks with the gated groups, insertion %.3f to %.3f ns, skew %.3f ns, %s the limits" \
    $clock [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $verdict]
}
if {$failed} {
  exit 1
}
