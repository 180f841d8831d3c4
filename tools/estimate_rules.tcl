# estimates from extraction rules
# laypnr foretells the extraction from a rules file once one is read, in place of the layer
# values read before it. it keeps one model of the rules for every corner of a session and
# ignores layer values given per corner while the rules are in force, so a corner's scale is
# written into a copy of the rules. only the coupling and fringe columns are scaled, because
# sign-off scales the capacitance of the nominal extraction and not its resistance.
proc read_estimate_rules {rules scale copy} {
  if {![file readable $rules]} {
    error "estimate_rules.tcl: cannot read the extraction rules $rules"
  }
  if {![string is double -strict $scale] || $scale <= 0} {
    error "estimate_rules.tcl: capacitance scale '$scale' is not a positive number"
  }
  if {$scale == 1} {
    set_extraction_rules_file $rules
    puts "estimates from extraction rules $rules"
    return
  }

  set stream [open $rules]
  set lines [split [read $stream] \n]
  close $stream
  set table ""
  set rows -1
  set scaled 0
  set out {}
  foreach line $lines {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      set table $kind
    } elseif {[regexp {^DIST count (\d+) } $line -> rows]} {
    } elseif {[string match "END DIST*" $line]} {
      if {$rows != 0} {
        error "estimate_rules.tcl: a table of $table in $rules has fewer rows than its count"
      }
      set rows -1
    } elseif {$rows >= 0} {
      if {$rows == 0} {
        error "estimate_rules.tcl: a table of $table in $rules has more rows than its count: $line"
      }
      if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
        error "estimate_rules.tcl: unread row of $table in $rules: $line"
      }
      incr rows -1
      # resistance tables hold two spacings and a resistance, and no capacitance
      if {$table ne "RESOVER"} {
        lassign $line distance coupling fringe resistance
        set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] \
          [expr {$fringe * $scale}] $resistance]
        incr scaled
      }
    }
    lappend out $line
  }
  if {$scaled == 0} {
    error "estimate_rules.tcl: no capacitance rows in $rules"
  }

  file mkdir [file dirname $copy]
  set stream [open $copy w]
  puts -nonewline $stream [join $out \n]
  close $stream
  set_extraction_rules_file $copy
  puts "estimates from extraction rules $rules with capacitance x $scale ($scaled rows): $copy"
}
