# fan-in cones of the changed registers in the resynthesized netlist, written as a patch for the
# routed database. a cone ends at registers, ports, ties and macro outputs, whose nets the database
# holds under the same register and port names.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc register_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} base
  return $base
}

proc is_register {master} {
  regexp {^sg13g2_(s?dfrbp|dllr|dlh|sdfbb)} [$master getName]
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]]} {
    dict set registers [register_name $inst] $inst
  }
}

set patch [open $::env(ECO_PATCH) w]
set cells {}
set leaves {}

proc net_key {net} {
  string map {\\ {}} [$net getName]
}

# walk back from a net, writing each cell once and each leaf once
proc walk {net} {
  global patch cells leaves
  set key [net_key $net]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && ![dict exists $leaves $key]} {
      dict set leaves $key 1
      puts $patch [list leaf $key port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $leaves $key] || [dict exists $cells $name]} {
      continue
    }
    if {[is_register $master]} {
      dict set leaves $key 1
      puts $patch [list leaf $key register [register_name $inst] $pin]
    } elseif {[$master isBlock]} {
      dict set leaves $key 1
      puts $patch [list leaf $key macro $name $pin]
    } elseif {[regexp {^sg13g2_tie(hi|lo)} [$master getName] -> level]} {
      dict set leaves $key 1
      puts $patch [list leaf $key tie $level]
    } else {
      dict set cells $name 1
      puts $patch [list cell $name [$master getName]]
      foreach cell_pin [$inst getITerms] {
        if {[$cell_pin getNet] ne "NULL" && ([$cell_pin isInputSignal] || [$cell_pin isOutputSignal])} {
          puts $patch [list pin $name [[$cell_pin getMTerm] getName] [net_key [$cell_pin getNet]]]
        }
      }
      foreach cell_pin [$inst getITerms] {
        if {[$cell_pin isInputSignal] && [$cell_pin getNet] ne "NULL"} {
          walk [$cell_pin getNet]
        }
      }
    }
  }
}

set changes [open $::env(ECO_CHANGES)]
set targets 0
while {[gets $changes line] >= 0} {
  lassign $line kind bit
  set base "$::env(ECO_UNIT)/$bit"
  if {$kind eq "removed"} {
    puts $patch [list remove $base]
    continue
  }
  if {![dict exists $registers $base]} {
    utl::error FLW 910 "cones: $base is not a register of $::env(ECO_NETLIST)"
  }
  set register [dict get $registers $base]
  if {$kind eq "added"} {
    # a new register takes its clock, reset and scan enable from a register of the same clock and
    # reset in the database, chosen there by place
    puts $patch [list add $base [$register getName] [[[$register findITerm Q] getNet] getName] [[$register getMaster] getName]]
    set clock [[$register findITerm CLK] getNet]
    set reset [[$register findITerm RESET_B] getNet]
    foreach inst [$block getInsts] {
      if {$inst ne $register && [is_register [$inst getMaster]] &&
          [string match "$::env(ECO_UNIT)/*" [string map {\\ {}} [$inst getName]]] &&
          [$inst findITerm RESET_B] ne "NULL" && [[$inst findITerm CLK] getNet] eq $clock &&
          [[$inst findITerm RESET_B] getNet] eq $reset} {
        puts $patch [list sibling $base [register_name $inst]]
      }
    }
  }
  set data [$register findITerm D]
  walk [$data getNet]
  puts $patch [list target $base D [net_key [$data getNet]]]
  incr targets
}
close $changes
close $patch
puts "cones: [dict size $cells] cells and [dict size $leaves] leaf nets behind $targets registers"
