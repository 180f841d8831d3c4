if {$::env(HANDOFF_STEP) ne "hold"} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_ODB)
}

switch $::env(HANDOFF_STEP) {
  layout {
    # abstract and netlist
    # both are written ahead of the extraction, which drops the router's patches.
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    write_verilog -remove_cells $::env(FILL_CELLS) $::env(HANDOFF_NETLIST)

    # nominal extraction of the router's database, when the hand-off is not the kit's extraction
    if {$::env(HANDOFF_SPEF) ne ""} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $::env(HANDOFF_SPEF)
    }
  }
  timing -
  constraints {
    # one mode at one corner
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    foreach sdc $::env(HANDOFF_SDC) {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # with several corners loaded, the fast view would take the slow clock-to-output, so every
    # view is written in a session of its own, and the session stops if it holds any library
    # that is not of its corner.
    set expected [lsort [lmap lib $::env(HANDOFF_LIBS) { file normalize $lib }]]
    set loaded [lsort [lmap lib [get_libs -quiet *] { file normalize [get_property $lib filename] }]]
    foreach lib $loaded {
      puts "library in session: $lib"
    }
    if {$loaded ne $expected} {
      puts "FAIL hand-off session: the session holds the libraries {$loaded}, not those of its corner alone"
      exit 1
    }

    if {$::env(HANDOFF_STEP) eq "timing"} {
      write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) \
        $::env(HANDOFF_LIBERTY)
    } else {
      write_sdc $::env(HANDOFF_CONSTRAINTS)
    }
  }
  hold {
    proc fail {reason} {
      puts "FAIL hand-off hold report: $reason"
      exit 1
    }

    # rows of every mode and corner
    set stream [open $::env(HANDOFF_HOLD_ROWS)]
    set lines [split [string trimright [read $stream]] \n]
    close $stream
    set verdict ""
    set parasitics {}
    set rows {}
    set pairs {}
    foreach line $lines {
      if {[regexp {^(PASS|FAIL) hold share: } $line]} {
        set verdict $line
      } elseif {[regexp {^(\S+) (\S+): parasitics (.*)$} $line -> mode corner source]} {
        dict set parasitics $mode $corner $source
      } elseif {[regexp {^(\S+) +(\S+) +(\S+) +(\S+) +(\S+)  (.+)$} $line -> mode corner launch capture slack what]} {
        if {$mode eq "mode"} {
          continue
        }
        if {![dict exists $pairs $mode] || [lsearch -exact [dict get $pairs $mode] [list $launch $capture]] < 0} {
          dict lappend pairs $mode [list $launch $capture]
        }
        dict set rows $mode $launch $capture $corner [list $slack $what]
      } elseif {[string trim $line] ne ""} {
        fail "unread line in $::env(HANDOFF_HOLD_ROWS): $line"
      }
    }
    if {$verdict eq ""} {
      fail "no hold share verdict in $::env(HANDOFF_HOLD_ROWS)"
    }
    foreach mode $::env(HANDOFF_MODES) {
      foreach corner $::env(HANDOFF_CORNERS) {
        if {![dict exists $parasitics $mode $corner] ||
            [dict get $parasitics $mode $corner] ne "extracted, $corner.spef"} {
          fail "the hold rows of $mode $corner are not timed on $corner.spef"
        }
        if {![dict exists $pairs $mode]} {
          fail "no hold rows of $mode"
        }
        foreach pair [dict get $pairs $mode] {
          if {![dict exists $rows $mode {*}$pair $corner]} {
            fail "no hold row of $mode $corner [join $pair { to }]"
          }
        }
      }
    }

    # report
    set scales [lmap {corner scale} $::env(HANDOFF_CAP_SCALES) { format "%s at %s" $scale $corner }]
    set report [open $::env(HANDOFF_HOLD_REPORT) w]
    puts $report "$::env(DESIGN_NAME) hold report"
    puts $report ""
    set lines [list \
      "Worst hold slack in ns of each pair of launch and capture domains, in each mode at each corner," \
      "timed on the netlist and parasitics of this hand-off with the constraints of the mode. The"]
    switch $::env(HANDOFF_EXTRACTION) {
      kit {
        lappend lines \
          "parasitics are the kit's extraction of the final layout, by its OpenRCX rules with its via" \
          "resistances, with resistance nominal and capacitance scaled by [join $scales {, }], as" \
          "sign-off spreads its corners, and the rows are timed by OpenSTA, as sign-off times them."
      }
      flow {
        lappend lines \
          "parasitics are one nominal extraction by the router, with resistance nominal and capacitance" \
          "scaled by [join $scales {, }], so every slack below is an estimate."
      }
      default {
        fail "unknown extraction $::env(HANDOFF_EXTRACTION)"
      }
    }
    puts $report [join $lines \n]
    puts $report ""
    puts $report $verdict
    set titles {
      func {"Functional mode (func)" "Each clock is a domain, and a port counts with the clock of its delay."}
      shift {"Scan shift (shift)" "Every register runs on scan_clk through the tree of its functional clock,"
        "and is counted in that clock's domain. The ports form a domain of their own."}
    }
    foreach mode $::env(HANDOFF_MODES) {
      set title [expr {[dict exists $titles $mode] ? [dict get $titles $mode] : [list $mode]}]
      puts $report ""
      puts $report [lindex $title 0]
      puts $report ""
      if {[llength $title] > 1} {
        puts $report [join [lrange $title 1 end] \n]
      }
      set lines {}
      set unchecked {}
      set worst ""
      foreach pair [dict get $pairs $mode] {
        set slacks [lmap corner $::env(HANDOFF_CORNERS) { lindex [dict get $rows $mode {*}$pair $corner] 0 }]
        if {[lsort -unique $slacks] eq "-"} {
          lappend unchecked $pair
          continue
        }
        set first 1
        foreach corner $::env(HANDOFF_CORNERS) {
          lassign [dict get $rows $mode {*}$pair $corner] slack what
          set names [expr {$first ? $pair : {"" ""}}]
          lappend lines [format "%-9s %-9s %-6s %7s  %s" {*}$names $corner $slack $what]
          if {$slack ne "-" && ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack $corner {*}$pair $what]
          }
          set first 0
        }
      }
      if {$worst ne ""} {
        lassign $worst slack corner launch capture what
        puts $report "The worst is $slack ns at $corner, from $launch to $capture, at $what."
      }
      puts $report ""
      puts $report [format "%-9s %-9s %-6s %7s  %s" launch capture corner slack endpoint]
      puts $report [join $lines \n]
      if {[llength $unchecked]} {
        puts $report ""
        puts $report "Pairs without a hold check in $mode"
        puts $report ""
        puts $report [format "%-9s %-9s %s" launch capture reason]
        foreach pair $unchecked {
          set reasons [lsort -unique [lmap corner $::env(HANDOFF_CORNERS) {
            lindex [dict get $rows $mode {*}$pair $corner] 1
          }]]
          if {[llength $reasons] == 1} {
            puts $report [format "%-9s %-9s %s" {*}$pair [lindex $reasons 0]]
            continue
          }
          foreach corner $::env(HANDOFF_CORNERS) {
            set reason [lindex [dict get $rows $mode {*}$pair $corner] 1]
            puts $report [format "%-9s %-9s %s" {*}$pair "$corner: $reason"]
          }
        }
      }
    }
    close $report
  }
  default {
    error "unknown hand-off step $::env(HANDOFF_STEP)"
  }
}
