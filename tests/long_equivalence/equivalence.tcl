set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set boxes [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro {1P_512x64 2P_256x32 2P_256x16} {
  lappend boxes $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
set out $::env(EQUIVALENCE_OUT)
set mode $::env(EQUIVALENCE_MODE)

proc read_boxes {} {
  foreach lib $::boxes {
    yosys read_liberty -lib $lib
  }
}

# release 2.0's block
read_boxes
yosys read_slang {*}$::env(GOLD_FILES) --top kiruna_drs
yosys hierarchy -top kiruna_drs
yosys proc
yosys flatten
yosys memory
yosys opt_clean
yosys rename kiruna_drs gold
yosys write_json $out/gold.json
yosys design -stash gold

# the derivative at 512 rows
# its latency-buffer macros sit one generate block deeper, and take release 2.0's names here
read_boxes
yosys read_slang {*}$::env(GATE_FILES) --top kiruna_drs_long -G ROWS=512
yosys hierarchy -top kiruna_drs_long
yosys proc
yosys flatten
yosys memory
yosys opt_clean
yosys cd kiruna_drs_long
foreach part {0 1 2} {
  yosys rename u_latency_buffer.u_lb_sram$part.g_macro.u_macro u_latency_buffer.u_lb_sram$part.u_macro
}
yosys cd
yosys rename kiruna_drs_long gate
yosys write_json $out/gate.json
yosys design -stash gate

# signals paired by name, every box merged with its input pins compared
# the solver steps every register at every step, so the clocks of paired registers are
# compared by registers.py instead
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
read_boxes
yosys async2sync

# the induction shows that paired signals stay equal from any state in which they are equal, which
# covers every start from reset, since paired registers share their reset and reset value
if {$mode eq "proof"} {
  yosys equiv_make gold gate equiv
  yosys hierarchy -top equiv
  yosys equiv_simple -seq 2 -ignore-unknown-cells
  yosys equiv_induct -seq 2 -ignore-unknown-cells
  yosys tee -o $out/status.txt equiv_status
  yosys equiv_status -assert
  exit 0
}

# counterexample from reset: every register starts at 0 and every domain is in reset in the
# first step. only the ports and the box pins are compared, so every other wire and cell is left
# unpaired and a failing assertion is a difference at a port or a macro pin.
yosys tee -q -o $out/internal.txt select -list gold/w:* gold/x:* %d gold/c:* gold/t:sg13g2_* %d \
  gold/t:RM_IHPSG13_* %d
set names [open $out/internal.txt]
set blacklist [open $out/blacklist.txt w]
foreach line [split [read $names] "\n"] {
  if {[string match gold/* $line]} {
    puts $blacklist [string range $line 5 end]
  }
}
close $names
close $blacklist
yosys tee -q -o $out/outputs.txt select -list gold/o:*
set outputs {}
set report [open $out/outputs.txt]
foreach line [split [read $report] "\n"] {
  if {[string match gold/* $line]} {
    lappend outputs [string range $line 5 end]
  }
}
close $report
yosys equiv_make -make_assert -blacklist $out/blacklist.txt gold gate equiv
yosys hierarchy -top equiv
set shown {}
foreach output $outputs {
  lappend shown -show ${output}_gold -show ${output}_gate
}

set steps $::env(EQUIVALENCE_STEPS)
set resets {}
foreach reset {rst_core_n rst_rx_n rst_tx_n rst_cfg_n} {
  lappend resets -set-at 1 $reset 0
}
yosys tee -o $out/counterexample.txt sat -seq $steps -prove-asserts -set-init-zero {*}$resets \
  -ignore_unknown_cells -show-inputs {*}$shown -dump_vcd $out/counterexample.vcd -timeout $::env(EQUIVALENCE_BUDGET_S)
set report [open $out/counterexample.txt]
set text [read $report]
close $report
if {[string first "model found: FAIL" $text] < 0} {
  puts "no counterexample within $steps steps"
  exit 1
}

# first output that differs, else the difference lies at a macro or cell pin
set values {}
foreach {line step name value} [regexp -all -inline -line {^\s+(\d+) \\(\S+) +\S+ +\S+ +([01xX]+)\s*$} $text] {
  dict set values $step $name $value
}
set first "a macro or cell pin"
foreach step [lsort -integer [dict keys $values]] {
  foreach output $outputs {
    set gold [dict get $values $step ${output}_gold]
    set gate [dict get $values $step ${output}_gate]
    if {$gold ne $gate} {
      set first "$output in step $step, $gold in release 2.0 and $gate in the derivative"
      break
    }
  }
  if {$first ne "a macro or cell pin"} {
    break
  }
}
set summary [open $out/difference.txt w]
puts $summary "first difference: $first"
close $summary
exit 0
