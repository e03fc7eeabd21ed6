set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
file mkdir $build/reports

# FLOORPLAN TARGETS
set target_utilization 0.48
set aspect_ratio 1.5
set row_height 0.27
set site_width 0.054

# Core heights step by 2.16 um, which is a whole number of rows and of M4 and M5 tracks, so
# that macros and pins line up with both.
set core_grid 2.16
set margin_y 4.32
set margin_x 6.48

# MACRO PLACEMENT
set macro_halo 2.16
set corridor_width 40.0
# The corridor stands west of the core's centre by this much, so that the east half has room for
# the replay band and for rows between it and the east edge for the link pins' input and output stage.
set corridor_offset -6.48

# MACRO ROLES
# Macros are found by master and by a pattern on their wrapper's instance name.
set macro_roles {
  translation_0 fakeram_256x64     *u_way0*
  translation_1 fakeram_256x64     *u_way1*
  replay_0      fakeram_256x128    *u_slot0*
  replay_1      fakeram_256x128    *u_slot1*
  replay_2      fakeram_256x128    *u_slot2*
  replay_3      fakeram_256x128    *u_slot3*
  replay_check  fakeram_256x64     *u_check*
  tracker_0     fakeregfile_128x64 *u_bank0*
  tracker_1     fakeregfile_128x64 *u_bank1*
}

proc find_macro { role } {
  set block [ord::get_db_block]
  foreach { name master pattern } $::macro_roles {
    if { $name != $role } {
      continue
    }
    set found {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
        lappend found $inst
      }
    }
    if { [llength $found] != 1 } {
      error "macro $role: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
  }
  error "unknown macro role $role"
}

proc um { dbu } {
  return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-9) * $grid }]
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc corridor_span { } {
  lassign [core_box] left bottom right top
  set corridor_left [snap_down [expr { ($left + $right - $::corridor_width) / 2 + $::corridor_offset }] $::site_width]
  return [list $corridor_left [expr { $corridor_left + $::corridor_width }]]
}
