# Clock net lengths: for every clock net of a routed database, its routed length against the
# half-perimeter of its pins' bounding box, worst ratios first. Outside the flow and CI; the run
# records quote it. Run from the repository's root:
#   CLOCK_DB=build/flow/5_2_droute.odb CLOCK_OUT=clock_nets.csv \
#     openroad -exit -no_init scripts/clock_net_lengths.tcl
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
# The nets go to report_wire_length as timing objects: names with escaped brackets are not found
# by name.
set nets {}
set hpwl {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getSigType] != "CLOCK" } continue
  set box [$db_net getTermBBox]
  lappend nets $net
  dict set hpwl [$db_net getName] [expr { ([$box dx] + [$box dy]) / 1000.0 }]
}
set clock_nets 0
foreach db_net [$block getNets] {
  if { [$db_net getSigType] == "CLOCK" } {
    incr clock_nets
  }
}
if { [llength $nets] != $clock_nets } {
  error "clock_net_lengths: [llength $nets] clock nets found by name for $clock_nets in the database"
}
report_wire_length -net $nets -detailed_route -file $::env(CLOCK_OUT)
set in [open $::env(CLOCK_OUT)]
set header [gets $in]
set rows {}
set total_routed 0.0
set total_hpwl 0.0
set read 0
while { [gets $in line] >= 0 } {
  # Lines read "drt: NAME LENGTH PINS"
  lassign [regexp -all -inline {\S+} $line] tool name routed pins
  if { $tool != "drt:" || ![dict exists $hpwl $name] || ![string is double -strict $routed] } {
    error "clock_net_lengths: cannot read the line '$line' of $::env(CLOCK_OUT)"
  }
  incr read
  set half [dict get $hpwl $name]
  set total_routed [expr { $total_routed + $routed }]
  set total_hpwl [expr { $total_hpwl + $half }]
  if { $half >= 20.0 } {
    lappend rows [list [expr { $routed / $half }] $routed $half $name]
  }
}
close $in
if { $read != $clock_nets } {
  error "clock_net_lengths: $read lengths read for $clock_nets clock nets"
}
puts [format "clock nets: %d, routed %.1f um, half-perimeters %.1f um" $read $total_routed $total_hpwl]
puts "worst ratios among nets with a half-perimeter of at least 20 um:"
foreach row [lrange [lsort -real -index 0 -decreasing $rows] 0 9] {
  lassign $row ratio routed half name
  puts [format "  %5.2f  %8.1f um for %7.1f um  %s" $ratio $routed $half $name]
}
