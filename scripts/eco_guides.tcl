# ECO global routes for the estimate

proc fail {message} {
  puts "eco_guides: FAIL $message"
  exit 1
}

foreach name {DATABASE GUIDES OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(DATABASE) $::env(GUIDES)] {
  if {![file isfile $path]} { fail "missing $path" }
}

# Read the edited database, which keeps release 2.0's global routes on every net that the ECO left alone
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "eco_guides: database $::env(DATABASE)"

# Replace the global routes of each ECO net with those of the ECO's own route
# read_guides would drop the guides of every other net, so the boxes are written into the database one by one.
set channel [open $::env(GUIDES)]
set lines [split [read $channel] \n]
close $channel
set net NULL
set nets 0
set boxes 0
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || $line eq "("} continue
  if {$line eq ")"} {
    set net NULL
    continue
  }
  if {[llength $line] == 1} {
    set net [$block findNet $line]
    if {$net eq "NULL"} { fail "$::env(GUIDES):$number: the database has no net $line" }
    $net clearGuides
    incr nets
    continue
  }
  lassign $line x1 y1 x2 y2 layer_name
  set layer [$tech findLayer $layer_name]
  if {$net eq "NULL" || [llength $line] != 5 || $layer eq "NULL" || ![string is integer -strict $x1]} {
    fail "$::env(GUIDES):$number: cannot read '$line'"
  }
  odb::dbGuide_create $net $layer $layer [odb::Rect $x1 $y1 $x2 $y2] 0
  incr boxes
}
if {$nets == 0} { fail "$::env(GUIDES) holds no net" }
puts "eco_guides: $boxes global route boxes of $nets ECO nets from $::env(GUIDES)"

write_db $::env(OUTPUT)
puts "eco_guides: written $::env(OUTPUT)"
