# Heathfield stage figures

source /opt/signoff/sdc.tcl

# Return the worst slack of one kind at one corner, in ps
proc corner_slack {kind corner} {
  with_output_to_variable text { report_checks -path_delay $kind -scenes $corner -group_path_count 1 -format end -digits 2 }
  set worst ""
  foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 981 "No $kind path at the $corner corner to report."
  }
  return $worst
}

# Return the clock pins of the registers that ports reach through logic alone, either way
proc port_register_pins {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk scan_clk scan_en scan_mode}} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {$forward != [$iterm isInputSignal]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          if {![string match ICG* [$master getName]]} {
            dict set registers [string map {\\ {}} "[$inst getName]/CLK"] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          set onward [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Write the stage's slack, area and clock figures to reports/stage_STAGE.txt and print them
proc heathfield_stage_report {stage} {
  set lines [list "stage $stage"]
  foreach corner $::env(CORNERS) {
    lappend lines "setup_wns_ps_$corner [corner_slack max $corner]"
    lappend lines "hold_wns_ps_$corner [corner_slack min $corner]"
  }
  with_output_to_variable text { report_tns -digits 1 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns
  lappend lines "setup_tns_ps $tns"
  with_output_to_variable text { report_tns -min -digits 1 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns
  lappend lines "hold_tns_ps $tns"
  with_output_to_variable text { report_design_area }
  regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $text -> area utilization
  lappend lines "cell_area_um2 $area" "utilization_pct $utilization"

  # Record insertion delay and skew of the registers once the tree is built
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set found {}
    set macro_pins {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
      dict for {pin time} $pins {
        if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
          dict set macro_pins $corner $pin $time
        } else {
          dict set found $corner $pin $time
        }
      }
    }
    dict for {corner pins} $macro_pins {
      set times [dict values $pins]
      lappend lines [format "macro_insertion_ps_%s %.1f %.1f" $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    dict for {corner pins} $found {
      set times [dict values $pins]
      set mean [::clock_arrival::mean $pins]
      lappend lines [format "insertion_ps_%s %.1f %.1f %.1f" $corner [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
      lappend lines [format "register_spread_ps_%s %.1f" $corner [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    set port_pins [port_register_pins]
    dict for {corner pins} $found {
      set mean [::clock_arrival::mean $pins]
      set worst 0.0
      dict for {pin time} $pins {
        # The database escapes the brackets of bus registers and the timer does not, so compare the names without escapes
        if {[dict exists $port_pins [string map {\\ {}} [get_full_name $pin]]]} {
          set worst [expr {max($worst, abs($time - $mean))}]
        }
      }
      lappend lines [format "port_register_offset_ps_%s %.1f" $corner $worst]
    }
    lappend lines "port_registers [dict size $port_pins]"
    with_output_to_variable text { report_clock_skew -digits 1 }
    if {[regexp {(-?[0-9.]+)\s*$} [string trim $text] -> skew]} {
      lappend lines "clock_skew_ps $skew"
    }
  }
  set path [file join $::env(REPORTS_DIR) stage_$stage.txt]
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "stage figures: $line"
  }
}
