source flow/corners.tcl
read_db $build/4_2_skew.odb
set block [ord::get_db_block]
read_corners {slow fast}
set_estimate_rc
set_dont_use $::env(FLOW_DONT_USE)
set_dont_use $slvt_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# CONSTRAINTS
# The port delays count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_slack_table $build/reports/repair_before.txt {slow fast}

# DESIGN RULES
repair_design -slew_margin 10 -cap_margin 10

# SETUP AT THE SLOW CORNER
# SLVT cells may serve setup alone, within the 28% share that the specification allows.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
set_dont_use $slvt_cells

# HOLD AT THE FAST CORNER
# The margin stays small because hold buffers are limited to 8% of the cell area, and the early
# SRAM clocks already give the macros' inputs their 50 ps of hold.
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
# Hold repair stops with RSZ-0060 once its buffers reach 10% of the cells. The stage goes on so
# that global route gives figures; the report below counts what was inserted and the slack left.
if { [catch { repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose } message] } {
  utl::warn FLW 1 "hold repair stopped: $message"
}
set hold_count 0
set hold_area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![dict exists $before_hold [$inst getName]] } {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr { $hold_area + [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
  }
}

# LEGALIZATION
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/4_3_repair.odb

# REPORTS
estimate_parasitics -placement
report_slack_table $build/reports/repair_slack.txt {slow fast}
set cell_area [standard_cell_area]
set summary [open $build/reports/repair_area.txt w]
puts $summary [format "standard-cell area %.1f um2" $cell_area]
puts $summary [format "hold buffers %d, %.1f um2, %.2f%% of standard-cell area" $hold_count $hold_area \
  [expr { 100.0 * $hold_area / $cell_area }]]
close $summary
puts [exec cat $build/reports/repair_area.txt]
tee -file $build/reports/repair_paths.txt {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1}
tee -file $build/reports/repair_paths.txt -append {report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1}
