# Writes the [power] feed points of the sign-off configuration. The bumps of each supply stand on
# a 50 um grid, VSS shifted from VDD by 25 um in x and y, and each feeds the M9 strap of its net
# that lies nearest to it.
read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch 50.0

# STRAP CENTRE LINES
proc strap_lines { net_name } {
  set lines {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $lines
}

# The point on the nearest strap: the bump's position along the strap is kept, and the other
# coordinate moves onto the strap's centre line.
proc nearest_point { lines x y } {
  set best ""
  set best_distance 1e18
  foreach line $lines {
    lassign $line x0 y0 x1 y1
    if { $x1 - $x0 > $y1 - $y0 } {
      if { $x < $x0 || $x > $x1 } {
        continue
      }
      set point [list $x [expr { ($y0 + $y1) / 2 }]]
    } else {
      if { $y < $y0 || $y > $y1 } {
        continue
      }
      set point [list [expr { ($x0 + $x1) / 2 }] $y]
    }
    set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $point
    }
  }
  return $best
}

set die [$block getDieArea]
set output [open $::env(BUMP_OUTPUT) w]
puts $output "# Written by scripts/bump_sources.tcl (make bump-sources) from the routed database."
foreach { net shift } {VDD 25.0 VSS 0.0} {
  set lines [strap_lines $net]
  if { [llength $lines] == 0 } {
    error "$net has no M9 straps"
  }
  set points {}
  for { set x [expr { $shift + $pitch / 2 }] } { $x * $units < [$die xMax] } { set x [expr { $x + $pitch }] } {
    for { set y [expr { $shift + $pitch / 2 }] } { $y * $units < [$die yMax] } { set y [expr { $y + $pitch }] } {
      set point [nearest_point $lines [expr { round($x * $units) }] [expr { round($y * $units) }]]
      if { $point != "" } {
        lassign $point px py
        lappend points [format {["M9", %.3f, %.3f]} [expr { double($px) / $units }] [expr { double($py) / $units }]]
      }
    }
  }
  puts $output "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  utl::report "$net: [llength $points] bumps"
}
close $output
