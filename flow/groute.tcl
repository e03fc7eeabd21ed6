source flow/corners.tcl
read_db $build/4_3_repair.odb
set block [ord::get_db_block]
read_corners {slow fast}
set_estimate_rc
set_dont_use $::env(FLOW_DONT_USE)
set_dont_use $slvt_cells
set ::clock_tree_built 1
read_constraints

# ROUTING LAYERS
# Without a capacity adjustment the global router filled local spots to the full track count,
# and detailed route of run 07 crawled through them (22,454 markers at 60% of its first pass,
# after an hour). The lower layers, which carry the pin access, keep the most room.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# GLOBAL ROUTE
pin_access
tee -file $build/reports/groute.txt [list global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/congestion.rpt]

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
report_slack_table $build/reports/groute_before.txt {slow fast}
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
# As in the repair stage, a hold repair that reaches its buffer limit is reported, not fatal.
if { [catch { repair_timing -hold -hold_margin 0 -max_buffer_percent 10 -verbose } message] } {
  utl::warn FLW 2 "hold repair stopped: $message"
}

global_route -start_incremental
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
global_connect

# ANTENNAS
# The technology LEF has no antenna rules, so this reports nothing and inserts no diode.
check_antennas -report_file $build/reports/groute_antennas.txt

write_db $build/5_1_groute.odb
write_def $build/5_1_groute.def

# REPORTS
estimate_parasitics -global_routing
report_slack_table $build/reports/groute_slack.txt {slow fast}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $before_repair [$inst getName]] } {
    incr added
  }
}
set summary [open $build/reports/groute_area.txt w]
puts $summary [format "standard-cell area %.1f um2, %d cells added by repair" [standard_cell_area] $added]
close $summary
tee -file $build/reports/groute_paths.txt {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1}
tee -file $build/reports/groute_paths.txt -append {report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1}
