# Routed database with one cell moved away from its guides

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Move the first register of the input stage 40 um to the east, and leave its nets as they were
set moved ""
foreach inst [$block getInsts] {
  if {[string match {u_input.*} [$inst getName]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  puts "guides_moved_cell: no register of the input stage found"
  exit 1
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 40 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(BAD_DATABASE)
puts "guides_moved_cell: moved [$moved getName] by 40 um into $::env(BAD_DATABASE)"
