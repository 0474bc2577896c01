# Heathfield scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_port
set tie_master [$db findMaster $tie_name]

# Collect the flops, every one of which must have a scan twin
set flops {}
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name] || [regexp {^SDFH} $name]} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    lappend flops [list [$inst getName] "SDFHx${drive}_ASAP7_75t_$flavour"]
  } else {
    lappend missing "[$inst getName] ($name)"
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 941 "[llength $missing] registers have no scan twin, such as [lrange $missing 0 4]."
}

# Replace each flop by its scan twin, keeping name and nets.
# SI and SE are tied low in groups of 16 flops in name order, so that a bus shares its tie,
# until the chains are stitched after global placement. The ties are kept from repair, which
# would otherwise give every SI and SE pin a tie cell of its own.
set group_size 16
set count 0
set tie_net NULL
set ties {}
foreach flop [lsort -dictionary -index 0 $flops] {
  lassign $flop name scan_name
  set inst [$block findInst $name]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 942 "Scan twin $scan_name of $name is not in the libraries."
  }
  if {$count % $group_size == 0} {
    set tie_index [expr {$count / $group_size}]
    set tie_net [odb::dbNet_create $block "scan_tie_$tie_index"]
    set tie [odb::dbInst_create $block $tie_master "scan_tie_$tie_index"]
    [$tie findITerm $tie_port] connect $tie_net
    lappend ties $tie $tie_net
  }
  set connections {}
  foreach term {D CLK QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $connections {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SI] connect $tie_net
  [$scan findITerm SE] connect $tie_net
  incr count
}
foreach {tie net} $ties {
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}
utl::info FLW 943 "$count flops replaced by scan flops, SI and SE tied low by [expr {($count + $group_size - 1) / $group_size}] tie cells."
