source flow/corners.tcl
source flow/skew_schedule.tcl
read_db $build/4_1_cts.odb
set block [ord::get_db_block]
read_corners slow
set_estimate_rc
set_dont_use $::env(FLOW_DONT_USE)
set_dont_use $slvt_cells
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# CELLS
# The driver that takes a leaf net's members is a BUFx12f. Run 13's routed SPEF gave the BUFx4f
# drivers used before the worst clock slews of the die: 100.2 ps at SS at the clock pins behind a
# replay capture leaf (8 registers over 28 by 17 um), and 70.2, 63.7 and 62.0 ps at three others,
# against at most 48.2 ps behind the tree's own leaves; sign-off read 82.7 ps at TT against 60.
set driver_cell BUFx12f_ASAP7_75t_L
set delay_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set step_tolerance 6.0

proc mean_arrival { pins } {
  return [lindex [arrival_summary $pins] 3]
}

# Adds delay cells ahead of a driver until its loads reach the target arrival. The delay of each
# cell is learned from the ones already placed, since it depends on the wire and load it sees.
# The resizer keeps the estimated parasitics of the nets that insert_buffer touches up to date.
proc delay_to_target { driver loads target } {
  global delay_cells step_tolerance delay_of
  set count 0
  while { $target - [mean_arrival $loads] > $step_tolerance && $count < 12 } {
    set needed [expr { $target - [mean_arrival $loads] }]
    set cell [lindex $delay_cells end]
    foreach candidate $delay_cells {
      if { [dict get $delay_of $candidate] <= $needed + $step_tolerance } {
        set cell $candidate
        break
      }
    }
    set before [mean_arrival $loads]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $driver/A] -buffer_name ${driver}_delay \
      -net_name ${driver}_delay_net
    set step [expr { [mean_arrival $loads] - $before }]
    dict set delay_of $cell [expr { ([dict get $delay_of $cell] + $step) / 2 }]
    incr count
  }
}

set delay_of {HB4xp67_ASAP7_75t_L 80.0 HB3xp67_ASAP7_75t_L 55.0 HB2xp67_ASAP7_75t_L 35.0
  HB1xp67_ASAP7_75t_L 22.0 BUFx2_ASAP7_75t_L 14.0}

# BALANCED LATENCY
set balanced [balanced_clock_pins clk_link]
lassign [arrival_summary $balanced] balanced_count balanced_min balanced_max balanced_latency
utl::report [format "clk_link balanced latency %.1f ps, skew %.1f ps over %d registers" \
  $balanced_latency [expr { $balanced_max - $balanced_min }] $balanced_count]

# OFFSET LIMITS
# A late group that takes the insertion delay over its limit is still applied, because the
# schedule is what closes its paths, and the excess is reported.
foreach group [dict keys $skew_schedule] {
  set offset [dict get $skew_schedule $group offset]
  if { abs($offset) > $skew_offset_limit } {
    error "$group: offset $offset ps is outside $skew_offset_limit ps"
  }
  if { $offset > 0 && $balanced_latency + $offset > $skew_insertion_limit } {
    utl::warn FLW 1 [format "%s: %.1f ps breaks the %.0f ps insertion limit" $group \
      [expr { $balanced_latency + $offset }] $skew_insertion_limit]
  }
}

# TREE TAPS
# Nets of the clk_link tree above the clock gates, with the arrival at their driver, are the
# places where an early macro can be hung.
set taps {}
set pending [list [$block findNet clk_link]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend taps [list $output [clock_arrival [get_pins [$inst getName]/Y]] $inst]
        lappend pending $output
      }
    }
  }
}
utl::report "[llength $taps] taps on the clk_link tree"

# EARLY GROUPS
# Each macro clock pin gets a chain of its own from a tap of the tree: a buffer beside the tap, a
# repeater at most every 40 um along the way, and a last buffer at the row point nearest to the
# pin, so that the macro sees a sharp edge however far the tap is. On run 15's global route the
# single buffer beside the tap drove 60 to 100 um of wire to the pin, and the macro clock pins had
# 68 to 318 ps of slew at SS; in run 17 the tracker's write clock took a tap on the far side of its
# macro and had 383 ps. The distance to a tap is taken to the pin's row point, with the way round
# the macro added for a tap behind the pin's side. The tap is the latest one whose
# predicted arrival is still early enough, and a tap that turns out late is traded for an earlier
# one. Delay cells then bring the pin onto its target. The parasitics are estimated again after
# each hand-made connection.
set buffer_delay 25.0
set wire_rate 0.25
set repeater_span 40.0
set chain_cell BUFx8_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]

# PLACEABLE POINTS
# The rows are cut under the macros and their halos, and the replay channels hold no rows at all,
# so a chain buffer goes to the nearest point of a row; a buffer left off the rows would be moved
# there by the legalizer, far from where its delay was measured.
set row_spans {}
set row_y0 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [$box dy]
  if { $row_y0 == "" || [$box yMin] < $row_y0 } {
    set row_y0 [$box yMin]
  }
}

proc placeable { x y } {
  global row_spans row_height row_y0 dbu
  set row_y [expr { $row_y0 + int(floor(($y - $row_y0) / double($row_height))) * $row_height }]
  if { ![dict exists $row_spans $row_y] } {
    return 0
  }
  set margin $dbu
  foreach span [dict get $row_spans $row_y] {
    lassign $span low high
    if { $x >= $low + $margin && $x <= $high - $margin } {
      return 1
    }
  }
  return 0
}

# The placeable point nearest to x y, searched on square rings of 0.5 um steps.
proc nearest_placeable { x y } {
  global dbu
  if { [placeable $x $y] } {
    return [list $x $y]
  }
  set step [expr { $dbu / 2 }]
  for { set ring 1 } { $ring <= 400 } { incr ring } {
    set best ""
    set best_distance 1e18
    set reach [expr { $ring * $step }]
    for { set t -$ring } { $t <= $ring } { incr t } {
      set along [expr { $t * $step }]
      foreach { cx cy } [list [expr { $x + $along }] [expr { $y + $reach }] [expr { $x + $along }] \
        [expr { $y - $reach }] [expr { $x + $reach }] [expr { $y + $along }] [expr { $x - $reach }] \
        [expr { $y + $along }]] {
        if { [placeable $cx $cy] } {
          set distance [expr { abs($cx - $x) + abs($cy - $y) }]
          if { $distance < $best_distance } {
            set best_distance $distance
            set best [list $cx $cy]
          }
        }
      }
    }
    if { $best != "" } {
      return $best
    }
  }
  error "no row within 200 um of [expr { $x / $dbu }] [expr { $y / $dbu }] um"
}

# The placeable point nearest to a macro clock pin, and the side of the macro it lies on.
proc pin_access_point { iterm } {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  lassign [nearest_placeable [expr { ([$pin xMin] + [$pin xMax]) / 2 }] \
    [expr { ([$pin yMin] + [$pin yMax]) / 2 }]] x y
  if { $x < [$box xMin] } {
    set side west
  } elseif { $x > [$box xMax] } {
    set side east
  } elseif { $y > [$box yMax] } {
    set side north
  } else {
    set side south
  }
  return [list $x $y $side]
}

# Distance in um from a tap to the point in front of the pin. A tap behind the pin's edge, within
# the macro's span, has to go round the nearer end of the macro.
proc tap_distance { tap_x tap_y access box } {
  global dbu
  lassign $access x y side
  set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
  switch $side {
    west  { set behind [expr { $tap_x > [$box xMin] && $tap_y > [$box yMin] && $tap_y < [$box yMax] }] }
    east  { set behind [expr { $tap_x < [$box xMax] && $tap_y > [$box yMin] && $tap_y < [$box yMax] }] }
    south { set behind [expr { $tap_y > [$box yMin] && $tap_x > [$box xMin] && $tap_x < [$box xMax] }] }
    north { set behind [expr { $tap_y < [$box yMax] && $tap_x > [$box xMin] && $tap_x < [$box xMax] }] }
  }
  if { $behind } {
    if { $side == "west" || $side == "east" } {
      set around [expr { min($tap_y - [$box yMin], [$box yMax] - $tap_y) }]
    } else {
      set around [expr { min($tap_x - [$box xMin], [$box xMax] - $tap_x) }]
    }
    set distance [expr { $distance + 2 * $around }]
  }
  return [expr { $distance / double($dbu) }]
}

# Builds the chain from a tap net to the macro pin, and returns its first buffer. A chain built
# before for the same pin is taken out first.
set chains {}
proc build_chain { name iterm tap_net tap_x tap_y access distance } {
  global block chains chain_cell repeater_span
  if { [dict exists $chains $name] } {
    lassign [dict get $chains $name] old_insts old_nets
    $iterm disconnect
    foreach inst $old_insts {
      foreach old [$inst getITerms] {
        $old disconnect
      }
      odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
      odb::dbNet_destroy $net
    }
  }
  lassign $access x y
  set stages 0
  if { $distance > 10.0 } {
    set stages [expr { int(ceil($distance / $repeater_span)) }]
  }
  set master [[ord::get_db] findMaster $chain_cell]
  set insts {}
  set nets {}
  set input $tap_net
  for { set k 0 } { $k <= $stages } { incr k } {
    set inst_name [expr { $k == 0 ? "${name}_buffer" : "${name}_repeater$k" }]
    set inst [odb::dbInst_create $block $master $inst_name]
    set fraction [expr { $stages == 0 ? 0.0 : double($k) / $stages }]
    $inst setLocation {*}[nearest_placeable [expr { round($tap_x + $fraction * ($x - $tap_x)) }] \
      [expr { round($tap_y + $fraction * ($y - $tap_y)) }]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block [expr { $k == $stages ? "${name}_net" : "${name}_net$k" }]]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend insts $inst
    lappend nets $net
    set input $net
  }
  $iterm connect $input
  dict set chains $name [list $insts $nets]
  return [lindex $insts 0]
}

foreach group [dict keys $skew_schedule] {
  if { [dict get $skew_schedule $group direction] != "early" } {
    continue
  }
  set target [expr { $balanced_latency + [dict get $skew_schedule $group offset] }]
  set pattern [lindex [dict get $skew_schedule $group members] 1]
  foreach iterm [macro_clock_iterms $pattern] {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set loads [list [get_pins [$inst getName]/$pin_name]]
    set access [pin_access_point $iterm]
    set box [$inst getBBox]
    set name [string map {. _} [$inst getName]]_$pin_name

    set tried {}
    for { set attempt 0 } { $attempt < 5 } { incr attempt } {
      set best ""
      set best_predicted -1e9
      set earliest ""
      set earliest_arrival 1e9
      foreach tap $taps {
        lassign $tap tap_net arrival driver
        if { [lsearch -exact $tried [$tap_net getName]] >= 0 } {
          continue
        }
        lassign [$driver getLocation] tap_x tap_y
        set distance [tap_distance $tap_x $tap_y $access $box]
        set stages [expr { $distance > 10.0 ? int(ceil($distance / $repeater_span)) + 1 : 1 }]
        set predicted [expr { $arrival + $stages * $buffer_delay + $wire_rate * $distance }]
        if { $predicted <= $target && $predicted > $best_predicted } {
          set best_predicted $predicted
          set best [list $tap_net $arrival $tap_x $tap_y $distance $stages]
        }
        if { $arrival < $earliest_arrival } {
          set earliest_arrival $arrival
          set earliest [list $tap_net $arrival $tap_x $tap_y $distance $stages]
        }
      }
      if { $best == "" } {
        set best $earliest
      }
      lassign $best tap_net arrival tap_x tap_y distance stages
      lappend tried [$tap_net getName]
      set buffer_inst [build_chain $name $iterm $tap_net $tap_x $tap_y $access $distance]
      estimate_parasitics -placement
      set reached [mean_arrival $loads]
      if { $distance > 1.0 } {
        set wire_rate [expr { min(1.0, max(0.02, ($reached - $arrival - $stages * $buffer_delay) / $distance)) }]
      }
      if { $reached <= $target + 10.0 } {
        break
      }
      if { $attempt == 0 || $reached < $closest_reached } {
        set closest_reached $reached
        set closest $best
      }
    }

    # With every tap late, the pin goes back to the one that came closest.
    if { $reached > $target + 10.0 && $closest_reached < $reached } {
      lassign $closest tap_net arrival tap_x tap_y distance stages
      set buffer_inst [build_chain $name $iterm $tap_net $tap_x $tap_y $access $distance]
      estimate_parasitics -placement
    }
    set buffer [$buffer_inst getName]
    delay_to_target $buffer $loads $target
    utl::report [format "%s %s/%s: tap %s, %d buffers over %.1f um, target %.1f ps, reached %.1f ps" $group \
      [$inst getName] $pin_name [$tap_net getName] [llength [lindex [dict get $chains $name] 0]] $distance \
      $target [mean_arrival $loads]]
  }
}
estimate_parasitics -placement

# LATE GROUPS
# Members are delayed one leaf net at a time. A driver buffer takes the members of the net, so that
# the clock pins keep a sharp edge, and delay cells go in ahead of it.
foreach group [dict keys $skew_schedule] {
  if { [dict get $skew_schedule $group direction] != "late" } {
    continue
  }
  set target [expr { $balanced_latency + [dict get $skew_schedule $group offset] }]
  set by_net {}
  foreach pin [group_members $group] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for { net_name loads } $by_net {
    if { $target - [mean_arrival $loads] <= $step_tolerance } {
      continue
    }
    set driver [get_full_name [insert_buffer -buffer_cell $driver_cell -load_pins $loads \
      -buffer_name ${group}_leaf -net_name ${group}_leaf_net]]
    delay_to_target $driver $loads $target
  }
  lassign [arrival_summary [group_members $group]] count low high mean
  utl::report [format "%s: %d members, target %.1f ps, reached %.1f to %.1f ps" $group $count $target $low $high]
}

# PORT REGISTERS
# Port registers are never scheduled, but their spread on the balanced tree is wider than the
# port budgets allow, and a port register later than the mean fails hold on its input port. The
# early leaf nets among them are delayed to 20 ps short of the latest, so that all of them lie
# within 25 ps of their mean, and none is pushed beyond the latest.
set port_names {}
foreach pin [port_register_clock_pins] {
  dict set port_names [get_full_name $pin] 1
}
foreach clock {clk_link clk_mesh} {
  set pins {}
  set arrivals {}
  foreach pin [register_clock_pins $clock] {
    if { [dict exists $port_names [get_full_name $pin]] } {
      lappend pins $pin
      lappend arrivals [clock_arrival $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [expr { [lindex $arrivals end] - 20.0 }]
  set by_net {}
  foreach pin $pins {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for { net_name loads } $by_net {
    if { $target - [mean_arrival $loads] <= 15.0 } {
      continue
    }
    set driver [get_full_name [insert_buffer -buffer_cell $driver_cell -load_pins $loads \
      -buffer_name ${clock}_port_leaf -net_name ${clock}_port_leaf_net]]
    delay_to_target $driver $loads $target
  }
  lassign [arrival_summary $pins] count low high mean
  utl::report [format "%s port registers: %d, %.1f to %.1f ps, mean %.1f ps" $clock $count $low $high $mean]
}

# LEGALIZATION
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {2000 400}
check_placement
global_connect
estimate_parasitics -placement

# SCAN ORDER BY CLOCK TREE
# After the schedule, which moves late-group members onto leaf nets of their own
# (flow/scan_restitch.tcl).
source $::env(SCAN_TCL)
source flow/scan_restitch.tcl
scan_restitch $build/reports/scan_chains.txt
estimate_parasitics -placement

write_db $build/4_2_skew.odb

# SCHEDULE REPORT
set report [open $build/reports/skew_schedule.txt w]
puts $report [format "%-20s %-6s %8s %8s %9s %9s %9s  %s" group kind members offset target low high result]
foreach group [dict keys $skew_schedule] {
  set offset [dict get $skew_schedule $group offset]
  set target [expr { $balanced_latency + $offset }]
  lassign [arrival_summary [group_members $group]] count low high mean
  set deviation [expr { max($high - $target, $target - $low) }]
  set state [expr { $deviation <= $skew_tolerance ? "within [format %.0f $skew_tolerance] ps" : "off by [format %.1f $deviation] ps" }]
  puts $report [format "%-20s %-6s %8d %8.1f %9.1f %9.1f %9.1f  %s" $group [dict get $skew_schedule $group direction] \
    $count $offset $target $low $high $state]
  puts $report "  [dict get $skew_schedule $group reason]"
}
lassign [arrival_summary [balanced_clock_pins clk_link]] count low high mean
puts $report [format "clk_link outside the groups: %d registers, latency %.1f ps mean, %.1f to %.1f ps, skew %.1f ps" \
  $count $mean $low $high [expr { $high - $low }]]
puts $report "Arrivals are at the slow corner with placement parasitics."
close $report
puts [exec cat $build/reports/skew_schedule.txt]
report_clock_arrivals $build/reports/skew_clocks.txt
