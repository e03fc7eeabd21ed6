# Makes the ECO stage's flavour swaps on the routed database, which no extraction has touched, so
# that the router's patches stay in it. A swap keeps the cell's footprint and pins, so no wire
# changes.
source flow/frq_setup.tcl
read_db $build/5_2_droute.odb
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set list [open $build/reports/eco_swaps.txt]
while { [gets $list line] >= 0 } {
  # Names keep the database's escapes, so the line is cut at its last space, not read as a list.
  set cut [string last " " $line]
  set name [string range $line 0 [expr { $cut - 1 }]]
  set master_name [string range $line [expr { $cut + 1 }] end]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    error "ECO swap list: no instance $name or master $master_name"
  }
  if { ![$inst swapMaster $master] } {
    error "ECO swap list: $name cannot take $master_name"
  }
  incr count
}
close $list
utl::report "$count flavour swaps made on the routed database"
write_db $build/5_3_eco.odb
