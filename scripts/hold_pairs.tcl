source [file dirname [info script]]/load_timing.tcl

# worst hold slack of each launch and capture clock
set rows [open $::env(CHECKED_ROWS) a]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set paths [find_timing_paths -path_delay min -from $launch -to $capture -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      set line [format "%-6s %-5s %-9s %-9s %9s  %s" $mode $corner [get_name $launch] [get_name $capture] - "no hold check"]
    } else {
      set line [format "%-6s %-5s %-9s %-9s %9.3f  %s" $mode $corner [get_name $launch] [get_name $capture] $worst $endpoint]
    }
    puts $rows $line
    puts $line
  }
}
close $rows
