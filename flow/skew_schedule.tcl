# SKEW SCHEDULE
# Each group has its members by query, its direction, its target offset from the balanced
# clk_link latency in ps, and the reason for the offset.
set skew_schedule {
  translation_sram {
    members {macro_clock_pins *u_translate.u_way*}
    direction early
    offset -30
    reason "placed with ideal clocks, the read into the result registers has 55 ps to spare and the set index reaches the macros with 118 ps, so the read takes 30 ps of the inputs' time, and the early edge adds hold at the macro inputs"
  }
  replay_sram {
    members {macro_clock_pins *u_replay.u_*}
    direction early
    offset -20
    reason "placed with ideal clocks, the read through SEC-DED correction has 5 ps to spare and the inputs 53 ps, so the read takes 20 ps of the inputs' time, and the inputs gain hold"
  }
  tracker_sram {
    members {macro_clock_pins *u_tracker.u_bank*}
    direction early
    offset -40
    reason "placed with ideal clocks, the tracker inputs have 528 ps to spare and the read 163 ps, so the early edge adds hold at the inputs"
  }
  translation_capture {
    members {macro_capture_clock_pins *u_translate.u_way*}
    direction late
    offset 20
    reason "placed with ideal clocks, the worst path into the result registers has 27 ps to spare and their outputs 124 ps"
  }
  replay_capture {
    members {macro_capture_clock_pins *u_replay.u_*}
    direction late
    offset 40
    reason "placed with ideal clocks, the correction registers have 5 ps to spare and their outputs 255 ps"
  }
  loop_registers {
    members {loop_register_clock_pins}
    direction late
    offset 20
    reason "placed with ideal clocks, the hazard match and issue decision into the window and issue registers have 17 ps to spare and the paths out of them 102 ps"
  }
}

# The late groups stay inside the insertion limit (balanced latency plus offset at most 350 ps),
# and every offset inside 120 ps of the balanced latency.
set skew_insertion_limit 350.0
set skew_offset_limit 120.0
set skew_tolerance 15.0

# MEMBER QUERIES

proc macro_instances { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Clock pins of the macros, as odb terminals
proc macro_clock_iterms { pattern } {
  set found {}
  foreach inst [macro_instances $pattern] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {clk wclk rclk} } {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc macro_clock_pins { pattern } {
  set found {}
  foreach iterm [macro_clock_iterms $pattern] {
    lappend found [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $found
}

proc register_clock_pin { inst_name } {
  return [get_pins $inst_name/CLK]
}

proc is_register { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match DFF* $master] || [string match SDF* $master] }]
}

# Registers reached from a net through combinational cells alone, forward to their inputs or back
# to their outputs. Macros and clock gates end a search without being registers.
proc is_stop { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [string match ICG* [$master getName]] }]
}

proc registers_from_nets { nets direction } {
  set found {}
  set seen {}
  set pending $nets
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen [$net getId]] || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { $direction == "forward" && ![$iterm isInputSignal] } {
        continue
      }
      if { $direction == "backward" && ![$iterm isOutputSignal] } {
        continue
      }
      if { [is_register $inst] } {
        dict set found [$inst getName] 1
      } elseif { ![is_stop $inst] } {
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if { $next == "NULL" } {
            continue
          }
          if { ($direction == "forward" && [$other isOutputSignal])
               || ($direction == "backward" && [$other isInputSignal]) } {
            lappend pending $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Registers whose D comes from an input port or whose Q reaches an output port. Clocks, resets
# and the test ports are left out, since case analysis holds them in this mode.
proc port_register_names { } {
  if { [info exists ::port_register_names] } {
    return $::port_register_names
  }
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [regexp {^(clk_|rst_|test_mode|scan_)} $name] } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" } {
      lappend inputs [$bterm getNet]
    } else {
      lappend outputs [$bterm getNet]
    }
  }
  set names [concat [registers_from_nets $inputs forward] [registers_from_nets $outputs backward]]
  set ::port_register_names [lsort -unique $names]
  return $::port_register_names
}

proc port_register_clock_pins { } {
  set found {}
  foreach name [port_register_names] {
    lappend found [register_clock_pin $name]
  }
  return $found
}

# Registers that capture a macro read in the same cycle, port registers left out
proc macro_capture_names { pattern } {
  set nets {}
  foreach inst [macro_instances $pattern] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  set ports {}
  foreach name [port_register_names] {
    dict set ports $name 1
  }
  set names {}
  foreach name [registers_from_nets $nets forward] {
    if { ![dict exists $ports $name] } {
      lappend names $name
    }
  }
  return $names
}

proc macro_capture_clock_pins { pattern } {
  set found {}
  foreach name [macro_capture_names $pattern] {
    lappend found [register_clock_pin $name]
  }
  return $found
}

# Window entries, issue state and issue-stage registers, less the capture groups and port registers
proc loop_register_clock_pins { } {
  set excluded_set {}
  foreach name [concat [port_register_names] [macro_capture_names *u_translate.u_way*] \
                  [macro_capture_names *u_replay.u_*]] {
    dict set excluded_set $name 1
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ([string match u_window.* $name] || [string match u_issue.* $name])
         && [is_register $inst] && ![dict exists $excluded_set $name] } {
      lappend found [register_clock_pin $name]
    }
  }
  return $found
}

proc group_members { group } {
  if { ![dict exists $::group_cache $group] } {
    dict set ::group_cache $group [eval [dict get $::skew_schedule $group members]]
  }
  return [dict get $::group_cache $group]
}
set group_cache {}

# CLOCK ARRIVALS
# Latest rising arrival at a clock pin, in ps, at the slow corner
proc clock_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc arrival_summary { pins } {
  set values {}
  foreach pin $pins {
    lappend values [clock_arrival $pin]
  }
  if { [llength $values] == 0 } {
    return {0 0 0 0}
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [llength $values] [lindex $values 0] [lindex $values end] [expr { $sum / [llength $values] }]]
}

# Registers of a clock, found through its tree buffers and clock gates
proc register_clock_pins { clock } {
  set found {}
  set pending [list [[ord::get_db_block] findNet $clock]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [is_register $inst] && [[$iterm getMTerm] getName] == "CLK" } {
        lappend found [register_clock_pin [$inst getName]]
      } elseif { [regexp {^(BUF|ICG|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Registers of a clock outside every scheduled group
proc balanced_clock_pins { clock } {
  set scheduled {}
  if { $clock == "clk_link" } {
    foreach group [dict keys $::skew_schedule] {
      foreach pin [group_members $group] {
        dict set scheduled [get_full_name $pin] 1
      }
    }
  }
  set found {}
  foreach pin [register_clock_pins $clock] {
    if { ![dict exists $scheduled [get_full_name $pin]] } {
      lappend found $pin
    }
  }
  return $found
}

proc report_clock_arrivals { file } {
  set out [open $file w]
  puts $out [format "%-22s %7s %8s %8s %8s %8s" set count min max mean spread]
  set ports {}
  foreach pin [port_register_clock_pins] {
    dict set ports [get_full_name $pin] 1
  }
  foreach clock {clk_link clk_mesh clk_ring} {
    set balanced [balanced_clock_pins $clock]
    set port_pins {}
    foreach pin [register_clock_pins $clock] {
      if { [dict exists $ports [get_full_name $pin]] } {
        lappend port_pins $pin
      }
    }
    set rows [list "$clock balanced" $balanced "$clock ports" $port_pins]
    if { $clock == "clk_link" } {
      foreach group [dict keys $::skew_schedule] {
        lappend rows $group [group_members $group]
      }
    }
    foreach { name pins } $rows {
      lassign [arrival_summary $pins] count low high mean
      puts $out [format "%-22s %7d %8.1f %8.1f %8.1f %8.1f" $name $count $low $high $mean [expr { $high - $low }]]
    }
  }
  close $out
  puts [exec cat $file]
}

# GROUP SLACK
# Worst setup slack into and out of each group's members, to set the offsets from
# One path comes back for each path group, so the worst of them is taken.
proc worst_slack { args } {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return "none"
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr { min($worst, [sta::time_sta_ui [$path slack]]) }]
  }
  return [format "%.1f" $worst]
}

proc report_group_slack { file } {
  set out [open $file w]
  puts $out [format "%-20s %8s %10s %10s" group members into out_of]
  foreach group [dict keys $::skew_schedule] {
    set cells {}
    foreach pin [group_members $group] {
      lappend cells [get_cells -of_objects $pin]
    }
    set cells [lsort -unique $cells]
    puts $out [format "%-20s %8d %10s %10s" $group [llength $cells] [worst_slack -to $cells] \
      [worst_slack -from $cells]]
  }
  close $out
  puts [exec cat $file]
}
