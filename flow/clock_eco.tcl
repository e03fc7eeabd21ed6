source flow/corners.tcl
source flow/skew_schedule.tcl
source flow/vt_swap.tcl
source flow/hold_chain.tcl
set input $build/5_3_eco.odb
read_db $input
set block [ord::get_db_block]
read_corners {slow fast}
set_estimate_rc

# ROUTED PARASITICS
# The platform has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/clock_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/clock_eco.spef
}

# CONSTRAINTS
# Read after the parasitics, as in flow/eco.tcl, so that the port budgets' reference register is
# chosen on the extracted wires.
set ::clock_tree_built 1
read_constraints
hold_scan_inputs
report_slack_table $build/reports/clock_eco_slack_before.txt {slow fast}

# CLOCK SINKS
# Register clock pins and the macro clock pins on clk_link, as scripts/report_clocks.tcl finds them.
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin direction] == "input" && [get_property $pin is_clock]
           && ![get_property $pin is_register_clock] } {
        lappend sinks $pin
      }
    }
  }
}
set sink_names {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] == "clk_link" } {
    lappend sink_names [get_full_name $pin]
  }
}
set sink_names [lsort -unique $sink_names]

# PORT REGISTERS
set data_ports {host_* walk_* link_* mesh_* ring_*}
set port_registers {}
foreach pin [get_fanout -from [get_ports $data_ports -filter "direction == input"] -endpoints_only -flat] {
  if { ![get_property $pin is_port] } {
    dict set port_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
}
foreach pin [get_fanin -to [get_ports $data_ports -filter "direction == output"] -startpoints_only -flat] {
  if { ![get_property $pin is_port] } {
    dict set port_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
}

# SINK CLASSES
# Each sink is a member of one scheduled group, a port register, or balanced.
set group_of {}
foreach group [dict keys $skew_schedule] {
  foreach pin [group_members $group] {
    dict set group_of [get_full_name $pin] $group
  }
}
set count 0
foreach name $sink_names {
  set sink_pin($count) [get_pins $name]
  set sink_name($count) $name
  set inst_name [[[sta::sta_to_db_pin $sink_pin($count)] getInst] getName]
  if { [dict exists $group_of $name] } {
    set sink_class($count) [dict get $group_of $name]
  } elseif { [dict exists $port_registers $inst_name] } {
    set sink_class($count) port
  } else {
    set sink_class($count) balanced
  }
  incr count
}
set sink_count $count
utl::report "$sink_count clk_link sinks, [dict size $port_registers] port registers"

# CLOCK ARRIVALS
# Latest rising arrival at the slow corner, with the late derate of the constraints
proc measure_arrivals { } {
  global sink_count sink_pin arrival
  for { set id 0 } { $id < $sink_count } { incr id } {
    set arrival($id) [get_property $sink_pin($id) arrival_max_rise]
  }
}

# Figures of the clock check: balanced latency, skew outside the groups, port registers from their
# mean, insertion, and for each group its worst member's distance from the target.
proc clock_figures { } {
  global sink_count sink_class arrival skew_schedule
  set balanced_sum 0.0
  set balanced_count 0
  set balanced_low 1e9
  set balanced_high -1e9
  set port_values {}
  set insertion 0.0
  for { set id 0 } { $id < $sink_count } { incr id } {
    set a $arrival($id)
    set insertion [expr { max($insertion, $a) }]
    if { $sink_class($id) == "port" || $sink_class($id) == "balanced" } {
      set balanced_sum [expr { $balanced_sum + $a }]
      incr balanced_count
      set balanced_low [expr { min($balanced_low, $a) }]
      set balanced_high [expr { max($balanced_high, $a) }]
      if { $sink_class($id) == "port" } {
        lappend port_values $a
      }
    }
  }
  set latency [expr { $balanced_sum / $balanced_count }]
  set port_sum 0.0
  foreach a $port_values {
    set port_sum [expr { $port_sum + $a }]
  }
  set port_mean [expr { $port_sum / [llength $port_values] }]
  set port_worst 0.0
  foreach a $port_values {
    set port_worst [expr { max($port_worst, abs($a - $port_mean)) }]
  }
  set figures [dict create latency $latency skew [expr { $balanced_high - $balanced_low }] \
    balanced_low $balanced_low balanced_high $balanced_high port_mean $port_mean port_worst $port_worst \
    insertion $insertion]
  foreach group [dict keys $skew_schedule] {
    set offset [dict get $skew_schedule $group offset]
    set low 1e9
    set high -1e9
    set worst 0.0
    for { set id 0 } { $id < $sink_count } { incr id } {
      if { $sink_class($id) == $group } {
        set value [expr { $arrival($id) - $latency }]
        set low [expr { min($low, $value) }]
        set high [expr { max($high, $value) }]
        set worst [expr { max($worst, abs($value - $offset)) }]
      }
    }
    dict set figures $group [list $low $high $worst]
  }
  return $figures
}

measure_arrivals
set figures_before [clock_figures]

# CLOCK NETWORK
# Every buffer above a sink, with the sinks below it. Clock gates are walked through but not
# changed, since their enable timing would move with them.
proc clock_driver { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return ""
}

set below {}
for { set id 0 } { $id < $sink_count } { incr id } {
  set iterm [sta::sta_to_db_pin $sink_pin($id)]
  while { 1 } {
    set inst [clock_driver $iterm]
    if { $inst == "" } {
      break
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      dict lappend below [$inst getName] $id
      set iterm [$inst findITerm A]
    } elseif { [regexp {^ICG} $master] } {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
}

# Buffers with a faster or slower flavour of the same footprint, those above most sinks first. The kit has no
# buffer of another size with the same pin shapes, so flavour is the only change that keeps wires.
set candidates {}
dict for { name ids } $below {
  set master [[[$block findInst $name] getMaster] getName]
  if { [vt_variant $master L] != "" || [vt_variant $master R] != "" || [vt_variant $master SL] != "" } {
    lappend candidates [list $name [llength $ids]]
  }
}
set candidates [lsort -integer -decreasing -index 1 $candidates]
utl::report "[llength $candidates] clk_link buffers can change flavour"

# SINK WINDOWS
# Group members aim inside their tolerance less a margin around the group's target, port registers
# inside theirs around the port mean, and the other balanced sinks within the skew limit of the
# latest port register. No sink may pass the insertion delay measured before. A sink's cost is its
# squared distance outside its window.
set margin 4.0
set ceiling [dict get $figures_before insertion]
proc set_windows { figures } {
  global sink_count sink_class skew_schedule skew_tolerance margin ceiling low high
  set latency [dict get $figures latency]
  set port_low [expr { [dict get $figures port_mean] - 25.0 + $margin }]
  set port_high [expr { [dict get $figures port_mean] + 25.0 - $margin }]
  set balanced_high [expr { min([dict get $figures balanced_high], $port_high) }]
  for { set id 0 } { $id < $sink_count } { incr id } {
    switch $sink_class($id) {
      port {
        set low($id) $port_low
        set high($id) $port_high
      }
      balanced {
        set low($id) [expr { $balanced_high - 80.0 + $margin }]
        set high($id) $balanced_high
      }
      default {
        set target [expr { $latency + [dict get $skew_schedule $sink_class($id) offset] }]
        set low($id) [expr { $target - $skew_tolerance + $margin }]
        set high($id) [expr { min($target + $skew_tolerance - $margin, $ceiling) }]
      }
    }
  }
}

proc shift_cost { ids shift } {
  global arrival low high
  set cost 0.0
  foreach id $ids {
    set a [expr { $arrival($id) + $shift }]
    if { $a < $low($id) } {
      set cost [expr { $cost + ($low($id) - $a) ** 2 }]
    } elseif { $a > $high($id) } {
      set cost [expr { $cost + ($a - $high($id)) ** 2 }]
    }
  }
  return $cost
}

# FLAVOUR CHANGES
# A change is chosen on its estimated shift, the cell's own delay scaled by the ratio between the
# two flavours, and kept only if the measured shift at its first sink lowers the cost and the
# output slew stays under 50 ps or gets no worse. The ratios are learned from the changes made.
set ratio {SL 1.0 L 1.15 R 1.4}
proc flavour_of { master } {
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  return $flavour
}

proc cell_delay { name } {
  return [expr { [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
}

set original {}
foreach candidate $candidates {
  set name [lindex $candidate 0]
  dict set original $name [[[$block findInst $name] getMaster] getName]
}

# SLACK BEFORE
# A path's pins start at the clock port, so its launch is the clock sink among them.
set sink_id {}
for { set id 0 } { $id < $sink_count } { incr id } {
  dict set sink_id $sink_name($id) $id
}
proc failing_endpoints { delay corner } {
  global sink_id
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    set launch ""
    foreach pin $pins {
      if { [dict exists $sink_id [get_full_name $pin]] } {
        set launch [get_full_name $pin]
      }
    }
    set ends [list [get_full_name [lindex $pins 0]] $launch]
    dict set found $ends [sta::time_sta_ui [$path_end slack]]
  }
  return $found
}

set failing_before [dict create max [failing_endpoints max slow] min [failing_endpoints min fast]]

# The first two passes keep the windows of the figures before any change. Set again after each
# pass, they follow the mean up as early sinks are delayed: on run 27 the balanced latency drifted
# up by 27 ps and the insertion delay with it. The last two passes centre them again, so that the
# groups follow what drift is left.
for { set pass 1 } { $pass <= 4 } { incr pass } {
  measure_arrivals
  set_windows [expr { $pass <= 2 ? $figures_before : [clock_figures] }]
  set changes 0
  foreach candidate $candidates {
    set name [lindex $candidate 0]
    set ids [dict get $below $name]
    set now [shift_cost $ids 0.0]
    set master [get_property [get_cells $name] ref_name]
    set flavour [flavour_of $master]
    if { $now == 0.0 } {
      continue
    }
    set delay [cell_delay $name]
    set best ""
    set best_cost $now
    foreach other {SL L R} {
      set variant [vt_variant $master $other]
      if { $variant == "" } {
        continue
      }
      set shift [expr { $delay * ([dict get $ratio $other] / [dict get $ratio $flavour] - 1.0) }]
      set cost [shift_cost $ids $shift]
      if { $cost < 0.9 * $best_cost } {
        set best $variant
        set best_cost $cost
      }
    }
    if { $best == "" } {
      continue
    }
    set probe [lindex $ids 0]
    set before [get_property $sink_pin($probe) arrival_max_rise]
    set slew_before [get_property [get_pins $name/Y] slew_max_rise]
    vt_swap $name $best
    set shift [expr { [get_property $sink_pin($probe) arrival_max_rise] - $before }]
    set slew_after [get_property [get_pins $name/Y] slew_max_rise]
    if { [shift_cost $ids $shift] >= $now || ($slew_after > 50.0 && $slew_after > $slew_before) } {
      vt_swap $name $master
      continue
    }
    set to [flavour_of $best]
    set learned [expr { [dict get $ratio $flavour] * ($delay + $shift) / $delay }]
    if { $to != "SL" && $flavour != "SL" } {
      dict set ratio $to [expr { 0.8 * [dict get $ratio $to] + 0.2 * $learned }]
    }
    foreach id $ids {
      set arrival($id) [expr { $arrival($id) + $shift }]
    }
    incr changes
  }
  utl::report "pass $pass: $changes flavour changes"
}

# SETUP AND HOLD
# A change is undone where an endpoint launched or captured below it fails at the slow corner
# (setup) or the fast corner (hold) and did not fail before, or fails by more than before.
set sinks_of_instance {}
for { set id 0 } { $id < $sink_count } { incr id } {
  dict lappend sinks_of_instance [[[sta::sta_to_db_pin $sink_pin($id)] getInst] getName] $id
}
proc instance_sinks { pin_name } {
  global sinks_of_instance
  set pin [get_pins -quiet $pin_name]
  if { $pin_name == "" || $pin == "" } {
    return {}
  }
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  return [expr { [dict exists $sinks_of_instance $name] ? [dict get $sinks_of_instance $name] : {} }]
}

proc changed_cells { } {
  global original
  set changed {}
  dict for { name master } $original {
    if { [get_property [get_cells $name] ref_name] != $master } {
      lappend changed $name
    }
  }
  return $changed
}

set undone 0
for { set round 1 } { $round <= 4 } { incr round } {
  set hurt {}
  foreach { delay corner } {max slow min fast} {
    set before [dict get $failing_before $delay]
    dict for { ends slack } [failing_endpoints $delay $corner] {
      if { [dict exists $before $ends] && $slack >= [dict get $before $ends] - 0.1 } {
        continue
      }
      foreach id [concat [instance_sinks [lindex $ends 0]] [instance_sinks [lindex $ends 1]]] {
        dict set hurt $id 1
      }
    }
  }
  if { [dict size $hurt] == 0 } {
    break
  }
  set count 0
  foreach name [changed_cells] {
    foreach id [dict get $below $name] {
      if { [dict exists $hurt $id] } {
        vt_swap $name [dict get $original $name]
        incr count
        break
      }
    }
  }
  utl::report "timing round $round: [dict size $hurt] sinks at worse endpoints, $count changes undone"
  incr undone $count
  if { $count == 0 } {
    break
  }
}

# Endpoints still worse than before, with no changed buffer above their registers
set worse [open $build/reports/clock_eco_worse.txt w]
foreach { delay corner } {max slow min fast} {
  set before [dict get $failing_before $delay]
  dict for { ends slack } [failing_endpoints $delay $corner] {
    set was [expr { [dict exists $before $ends] ? [format %.1f [dict get $before $ends]] : "met" }]
    if { $was == "met" || $slack < $was - 0.1 } {
      puts $worse [format "%s %s %s from %s: %.1f ps, before %s" $delay $corner [lindex $ends 0] [lindex $ends 1] $slack $was]
    }
  }
}
close $worse

measure_arrivals
set figures_after [clock_figures]
report_slack_table $build/reports/clock_eco_slack_after.txt {slow fast}

# REPORT
set report [open $build/reports/clock_eco.txt w]
puts $report [format "%-30s %10s %10s %10s" figure limit before after]
foreach { figure limit } {insertion 350 skew 80 port_worst 25 latency -} {
  puts $report [format "%-30s %10s %10.1f %10.1f" $figure $limit [dict get $figures_before $figure] \
    [dict get $figures_after $figure]]
}
puts $report ""
puts $report [format "%-20s %7s %22s %9s %22s %9s" group target "before, from latency" "off by" "after, from latency" "off by"]
foreach group [dict keys $skew_schedule] {
  lassign [dict get $figures_before $group] low_before high_before worst_before
  lassign [dict get $figures_after $group] low_after high_after worst_after
  puts $report [format "%-20s %+7.1f %10.1f to %+7.1f %9.1f %10.1f to %+7.1f %9.1f" $group \
    [dict get $skew_schedule $group offset] $low_before $high_before $worst_before $low_after $high_after $worst_after]
}
set changed [changed_cells]
set moves {}
foreach name $changed {
  dict incr moves "[flavour_of [dict get $original $name]] to [flavour_of [get_property [get_cells $name] ref_name]]"
}
puts $report ""
puts $report "[llength $changed] clock buffers changed flavour ([join [lmap { move n } $moves { format "%d %s" $n $move }] {, }]), $undone undone for setup or hold"
puts $report "Arrivals are the latest rising edge at the slow corner with the late derate, on extracted parasitics."
close $report
puts [exec cat $build/reports/clock_eco.txt]

# DATABASE
# extract_parasitics drops the router's patches from the database in memory, so the changes are
# made on a second copy of the routed database, read as the router wrote it.
set swaps [open $build/reports/clock_eco_swaps.txt w]
set routed [odb::dbDatabase_create]
odb::read_db $routed $input
set routed_block [[$routed getChip] getBlock]
foreach name $changed {
  set master_name [get_property [get_cells $name] ref_name]
  set inst [$routed_block findInst $name]
  set master [$routed findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    error "clock ECO: no instance $name or master $master_name in $input"
  }
  if { ![$inst swapMaster $master] } {
    error "clock ECO: $name cannot take $master_name"
  }
  puts $swaps "$name $master_name"
}
close $swaps
odb::write_db $routed $build/5_4_clock_eco.odb
