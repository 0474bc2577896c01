# Global routes of a routed database

proc fail {message} {
  puts "guide_coverage: FAIL $message"
  exit 1
}

if {![info exists ::env(DATABASE)]} { fail "DATABASE is not set" }
if {![file isfile $::env(DATABASE)]} { fail "missing $::env(DATABASE)" }
read_db $::env(DATABASE)
puts "guide_coverage: database $::env(DATABASE)"

# Find the signal nets with two or more pins whose global route is missing or misses a pin
# The slack estimate times such a net without its wires, which an edit that moves or adds a pin would cause.
set block [ord::get_db_block]
set nets 0
set bare {}
set stale {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {[llength $terms] < 2} continue
  incr nets
  set guides [lmap guide [$net getGuides] {$guide getBox}]
  if {[llength $guides] == 0} {
    lappend bare [$net getName]
    continue
  }
  foreach term $terms {
    set pin [$term getBBox]
    set covered 0
    foreach box $guides {
      if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend stale [$net getName]
      break
    }
  }
}
if {$nets == 0} { fail "no signal net in $::env(DATABASE)" }
puts "guide_coverage: [expr {$nets - [llength $bare] - [llength $stale]}] of $nets signal nets hold global routes over every pin"
if {[llength $bare] > 0} {
  fail "[llength $bare] nets hold no global route, among them [lrange $bare 0 4]"
}
if {[llength $stale] > 0} {
  fail "[llength $stale] nets hold a global route that misses one of their pins, among them [lrange $stale 0 4]"
}
puts "guide_coverage: PASS every signal net holds a global route over all its pins"
