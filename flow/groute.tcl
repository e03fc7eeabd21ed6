source flow/corners.tcl
source flow/vt_swap.tcl
source flow/hold_chain.tcl
read_db $build/4_3_repair.odb
set block [ord::get_db_block]
read_corners {slow fast}
set_estimate_rc
set_dont_use $::env(FLOW_DONT_USE)
set_dont_use $slvt_cells
set ::clock_tree_built 1
read_constraints
hold_scan_inputs

# ROUTING LAYERS
# Layers and global-route capacity adjustments: flow/route_layers.tcl
source flow/route_layers.tcl
set_route_layers

# GLOBAL ROUTE
# Resistance-aware routing: the router weighs wire and via resistance for the clock nets and for
# the nets with the worst slack when it picks their layers, instead of the free capacity alone.
# Without it, run 35's clock trunks south of the replay band were routed two to four and a half
# times their length on the lower layers (clknet_4_9__leaf_clk_link 287 um for a half-perimeter of
# 102 um), and its hold missed by 103.8 ps at FF. Run 38 (scripts/groute_trial.tcl) routed run
# 35's repair-stage database with the same settings otherwise, and read it on global-route
# parasitics before any repair (one thread):
#   without the option: clk_link insertion at SS 487.9 ps and skew 192.9 ps (rising edges),
#                       setup WNS -165.9 ps (323 endpoints), hold WNS at FF -88.4 ps (621),
#                       1,207,240 um, 12 minutes
#   with the option:    426.7 ps, 149.5 ps, -15.1 ps (29), -46.5 ps (303), 1,194,988 um, 16 minutes
# Both needed 19 extra iterations to remove overflow. Every global route of this stage uses it;
# its effect on the repair rounds' incremental routes was not measured apart.
set grt_resistance -resistance_aware
pin_access
tee -file $build/reports/groute.txt [list global_route -congestion_iterations 30 -verbose $grt_resistance \
  -congestion_report_file $build/reports/congestion.rpt]

# REPAIR ON ROUTED PARASITICS
# The repair sees the global routes' parasitics. Run 11 repaired setup here without SLVT cells and
# with every cell free to move in the legalization after it: setup reached -7.8 ps on the routes
# it had repaired, and -53.7 ps once legalization had moved the cells and the routes had been
# redrawn; hold stopped at -26.1 ps. A scratch session on run 11's database showed that design
# rules first, setup with SLVT cells allowed (as in the repair and ECO stages), hold with a small
# margin, and a legalization that moves only new and resized cells leave setup and hold met on
# the redrawn routes. Each round is that sequence.
# Both margins cover the shift from global-route estimates to extracted wires: run 13 lost 14.4 ps
# of setup and 3.6 ps of hold between them. Design rules get margins too: run 13's sign-off found
# 344 pins over the 320 ps slew limit on its extracted wires, all on nets that this stage had
# passed at a margin of 0.
estimate_parasitics -global_routing
report_slack_table $build/reports/groute_before.txt {slow fast}
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}

# Legalizes the cells that are PLACED (the caller locks those that must stay), and writes the 30
# that moved furthest to file
proc legalize_placed { file } {
  global block
  set moving {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      dict set moving [$inst getName] [$inst getLocation]
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement {2000 400}
  set moves {}
  dict for { name from } $moving {
    set inst [$block findInst $name]
    set to [$inst getLocation]
    set distance [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
    if { $distance > 0 } {
      lappend moves [list $name [[$inst getMaster] getName] $distance $from $to]
    }
  }
  set out [open $file w]
  foreach move [lrange [lsort -integer -index 2 -decreasing $moves] 0 29] {
    lassign $move name master distance from to
    puts $out [format "%8.2f um  %-28s from %8.2f %8.2f to %8.2f %8.2f  %s" [ord::dbu_to_microns $distance] $master \
      [ord::dbu_to_microns [lindex $from 0]] [ord::dbu_to_microns [lindex $from 1]] \
      [ord::dbu_to_microns [lindex $to 0]] [ord::dbu_to_microns [lindex $to 1]] $name]
  }
  close $out
}

# Locks the placed cells for which keep returns true, and returns them
proc lock_cells { keep } {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [{*}$keep $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc unchanged_cell { before inst } {
  set name [$inst getName]
  return [expr { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] }]
}

proc not_in_chain { round inst } {
  return [expr { ![string match "hold_chain${round}_*" [$inst getName]] }]
}

proc repair_round { round } {
  global block slvt_cells build
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 10
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
  set_dont_use $slvt_cells
  # Hold by flavour swaps (flow/vt_swap.tcl), in at most 8 rounds. The resizer's hold repair does
  # not end on this placement: in run 15's first two tries its hold TNS (5 ps margin) fell from
  # -14,376 to -2,937 ps with 1,353 buffers in its first pass, to -1,521 ps with 420 more in the
  # second and to -1,513.6 ps with 162 in the third, and from there each pass put in hundreds of
  # buffers and gained nothing, past 2,800 iterations, with the worst endpoint (a packer header
  # register's scan input) fixed at -48.8 ps. A buffer limit of 2.5% did not end it in the second
  # try, and in scratch runs on the repair stage's database -max_iterations 20 and -max_passes 1
  # did not bound the repair either, so the swaps, which end by construction, go first.
  set hold_swaps [vt_repair_hold 8]
  utl::report "global-route round $round: $hold_swaps hold swaps"
  # Cells that the repair left as they were stay locked, so that only new and resized cells move
  # and the routes of the others stay as the repair saw them.
  set locked [lock_cells [list unchanged_cell $before]]
  legalize_placed $build/reports/groute_moves$round.txt
  unlock_cells $locked
  # What the swaps leave gets chains of hold buffers (flow/hold_chain.tcl): 5 ps of hold margin
  # for the shift from these estimates to extracted wires, and 15 ps of setup kept at each pin,
  # as in the setup repair above. They go in after the repair's own cells are legalized and are
  # then legalized alone, so that they take the free sites near their pins and move nothing else.
  # Paths from mesh_in and scan_in get 20 ps of hold margin. Their budgets are set against the
  # register nearest the mean clock arrival, chosen here on estimates and at sign-off on the
  # extracted wires, and run 27's sign-off found 45 mesh_in_data misses (-14.3 ps) and scan_in[13]
  # at FF where this stage had seen none.
  lassign [hold_chain_round $round 5.0 {mesh_in_* 20.0 scan_in* 20.0} 15.0] chain_cells chain_ends chain_short
  utl::report "global-route round $round: $chain_cells hold buffers at $chain_ends endpoints, $chain_short endpoints with too little setup slack for a full chain"
  set locked [lock_cells [list not_in_chain $round]]
  legalize_placed $build/reports/groute_chain_moves$round.txt
  unlock_cells $locked
  global_route -end_incremental -allow_congestion $::grt_resistance -congestion_report_file $build/reports/congestion_repair$round.rpt
  estimate_parasitics -global_routing
  report_slack_table $build/reports/groute_round$round.txt {slow fast}
}

# A second round runs for setup misses only; it swaps and chains again what hold misses the first
# round's legalization and new routes made. What is left is the ECO stage's.
repair_round 1
set misses [llength [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1]]
if { $misses > 0 } {
  repair_round 2
}

# FINAL GLOBAL ROUTE
# The incremental route reroutes only the nets that a round touched, around the others, and
# run 23's second round ended it with congestion (217 chain cells and the setup repair's cells
# in a route that had none after the first). So the rounds' incremental routes may end congested,
# and the whole design is routed again here with the first route's settings; the router then gets
# this route, which has to end without overflow.
tee -file $build/reports/groute_final.txt [list global_route -congestion_iterations 30 -verbose $grt_resistance \
  -congestion_report_file $build/reports/congestion_final.rpt]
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
