# Heathfield throttle ECO: worst slack of the paths through each ECO net

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HEATHFIELD_PATHS_DB)
source $::env(LAYER_PARASITICS_FILE)

# Read both sign-off modes, each with a slow and a fast scene
set ::clock_tree_built 1
set_mode func
read_sdc $::env(HEATHFIELD_FUNC_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(HEATHFIELD_SHIFT_SDC)
set_mode func

# Annotate the routed wires from a SPEF, or estimate every wire from the placement
set parasitics $::env(HEATHFIELD_PATHS_PARASITICS)
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $parasitics
  }
}

# Return the worst slack in ps of the paths that the options select, or - where there is none
proc worst {delay scene args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return -
  }
  return [format %.1f [expr {[get_property [lindex $ends 0] slack]}]]
}

# Time every path through a pin of each ECO net, and for a clock net every path to and from its registers
set block [ord::get_db_block]
set channel [open $::env(HEATHFIELD_PATHS_REPORT) w]
puts $channel "# net func_setup func_hold shift_setup shift_hold, worst slack in ps of the paths through the net"
set nets [split [string trim [exec grep -v {^#} $::env(HEATHFIELD_PATHS_NETS)]] \n]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $channel "$name absent"
    continue
  }
  set pins {}
  set clock_pins {}
  foreach iterm [$net getITerms] {
    set cell [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend clock_pins $cell
    } else {
      set pin [get_pins -quiet "$cell/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        utl::error FLW 1231 "eco_throttle_paths: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
      }
      lappend pins $pin
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [get_ports [$bterm getName]]
  }
  set figures {}
  foreach {delay scene} {max slow min fast max shift_slow min shift_fast} {
    if {[llength $clock_pins] > 0} {
      set cells [get_cells $clock_pins]
      set into [worst $delay $scene -to [get_pins -of_objects $cells -filter "direction == input"]]
      set out [worst $delay $scene -from [get_pins -of_objects $cells -filter "name == CLK"]]
      set values [lsearch -all -inline -not [list $into $out] -]
      lappend figures [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}]
    } else {
      lappend figures [worst $delay $scene -through $pins]
    }
  }
  puts $channel "$name [join $figures { }]"
}
close $channel
puts "eco_throttle_paths: [llength $nets] nets timed into $::env(HEATHFIELD_PATHS_REPORT)"
