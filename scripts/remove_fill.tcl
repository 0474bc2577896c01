# Unfilled copy of a routed database

proc fail {message} {
  puts "remove_fill: FAIL $message"
  exit 1
}

foreach name {DATABASE UNFILLED} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file isfile $::env(DATABASE)]} { fail "missing $::env(DATABASE)" }
read_db $::env(DATABASE)

# Count the fill cells by master, then remove them and save the copy
set block [ord::get_db_block]
set fill [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr fill [$master getName]
  }
}
dict for {name count} $fill {
  puts "remove_fill: $count $name"
}
if {[dict size $fill] == 0} { fail "$::env(DATABASE) holds no fill cell, so it is not a finished layout" }
remove_fillers
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr left
  }
}
if {$left > 0} { fail "$left fill cells are still placed" }
write_db $::env(UNFILLED)
puts "remove_fill: [tcl::mathop::+ 0 {*}[dict values $fill]] fill cells removed, copy in $::env(UNFILLED)"
