source flow/corners.tcl
read_db $build/5_2_droute.odb
set block [ord::get_db_block]

# FLOW_ECO=0 passes the routed database through unchanged, for a run that must reach sign-off
# before the ECO's repair and route would end.
if { !$::env(FLOW_ECO) } {
  utl::report "ECO skipped (FLOW_ECO=0)"
  write_db $build/5_3_eco.odb
  exit
}
read_corners {slow fast}
set_estimate_rc
set_dont_use $::env(FLOW_DONT_USE)
set_dont_use $slvt_cells
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTED PARASITICS
# The platform has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/eco_before.spef
}
report_slack_table $build/reports/eco_before.txt {slow fast}
tee -file $build/reports/eco_before_paths.txt {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1}
tee -file $build/reports/eco_before_paths.txt -append {report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1}

# CELLS BEFORE THE REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Design rules first, since routed wires can be longer than their estimates; then setup, with
# SLVT cells allowed as in the repair stage, and hold with a small margin, each on the extracted
# parasitics. The resizer estimates the wires of the nets that it changes.
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set_dont_use $slvt_cells
if { [catch { repair_timing -hold -hold_margin 2 -max_buffer_percent 2 -verbose } message] } {
  utl::warn FLW 3 "hold repair stopped: $message"
}

# LAST HOLD MISSES
# repair_timing -hold can leave a few endpoints (RSZ-0064), such as scan inputs behind a late
# register-tree leaf. Each one left with setup room at the slow corner gets a delay cell just
# ahead of its pin, named hold<N> like the resizer's, so that the hold-buffer count includes it.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set targeted 0
for { set round 0 } { $round < 3 } { incr round } {
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 400 -endpoint_path_count 1 -slack_max 0]
  if { [llength $ends] == 0 } {
    break
  }
  # The path ends are gone once the netlist changes, so their pins are taken first.
  set misses {}
  foreach end $ends {
    lappend misses [list [$end pin] [sta::time_sta_ui [$end slack]]]
  }
  foreach miss $misses {
    lassign $miss pin hold_slack
    set setup_slack [get_property $pin slack_max]
    if { $setup_slack eq "" || $setup_slack < -$hold_slack + 40 } {
      continue
    }
    # The largest delay cell whose delay the miss needs, at roughly 15 ps a step at FF
    set cell [lindex $delay_cells [expr { min(2, int(-$hold_slack / 15.0)) }]]
    if { [catch { insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold[expr { 900000 + $targeted }] } message] } {
      utl::warn FLW 5 "no delay cell ahead of [get_full_name $pin]: $message"
      continue
    }
    incr targeted
  }
}
utl::report "$targeted delay cells put ahead of hold endpoints that the repair left"

# LEGALIZATION
# Cells that the repair left as they were stay locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose cells were added, resized or moved are taken out, so that the
# router draws them afresh.
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $before $name] } {
    incr added
  }
  if { ![dict exists $before $name] || [dict get $before $name] != $now } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "$added cells added, [dict size $touched] nets rerouted after the repair"
global_route -end_incremental
global_connect

# DETAILED ROUTE
# Should the router find a pin without access (DRT-1231) on a net that the repair did not touch,
# every signal wire is taken out and the design is routed again along its kept guides.
# With nothing touched, the routed wires stand as they are.
set drt_args [list -output_drc $build/reports/eco_drc.rpt -droute_end_iter $::env(FLOW_ECO_ITERATIONS) -verbose 1]
if { [dict size $touched] == 0 } {
  file delete $build/reports/eco_drc.rpt
  if { [file exists $build/reports/droute_drc.rpt] } {
    file copy $build/reports/droute_drc.rpt $build/reports/eco_drc.rpt
  }
} elseif { [catch { detailed_route {*}$drt_args } message] } {
  utl::warn FLW 4 "incremental detailed route stopped: $message; routing every signal net again"
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$drt_args
}

write_db $build/5_3_eco.odb

# REPORTS
set markers 0
if { [file exists $build/reports/eco_drc.rpt] } {
  set markers [regexp -all -line {^\s*violation type} [exec cat $build/reports/eco_drc.rpt]]
}
set summary [open $build/reports/eco_area.txt w]
puts $summary [format "standard-cell area %.1f um2, %d cells added by the ECO, %d nets rerouted, %d routing violations" \
  [standard_cell_area] $added [dict size $touched] $markers]
close $summary
puts [exec cat $build/reports/eco_area.txt]
