# Writes the [power] feed points of the sign-off configuration. The bumps of each supply stand on
# a 50 um grid, VSS shifted from VDD by 25 um in x and y. A bump is a 16 um pad, so it feeds every
# M9 strap of its net that passes under it, at three points along each strap.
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

# Points under the pad on each strap of the net that crosses it
set pad_half 8.0
proc pad_points { lines x y } {
  set half [expr { round($::pad_half * $::units) }]
  set points {}
  foreach line $lines {
    lassign $line x0 y0 x1 y1
    if { $x1 - $x0 > $y1 - $y0 } {
      set centre [expr { ($y0 + $y1) / 2 }]
      if { abs($centre - $y) > $half || $x < $x0 || $x > $x1 } {
        continue
      }
      foreach step {-1 0 1} {
        lappend points [list [expr { $x + $step * $half * 3 / 4 }] $centre]
      }
    } else {
      set centre [expr { ($x0 + $x1) / 2 }]
      if { abs($centre - $x) > $half || $y < $y0 || $y > $y1 } {
        continue
      }
      foreach step {-1 0 1} {
        lappend points [list $centre [expr { $y + $step * $half * 3 / 4 }]]
      }
    }
  }
  return $points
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
      foreach point [pad_points $lines [expr { round($x * $units) }] [expr { round($y * $units) }]] {
        lassign $point px py
        lappend points [format {["M9", %.3f, %.3f]} [expr { double($px) / $units }] [expr { double($py) / $units }]]
      }
    }
  }
  puts $output "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  utl::report "$net: [llength $points] feed points"
}
close $output
