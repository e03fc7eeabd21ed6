set platform $::env(FLOW_PLATFORM)
set lef $::env(VIEW_LEF)
set report $::env(VIEW_REPORT)

if { ![file exists $lef] } {
  error "$lef is missing"
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $lef

set master [[ord::get_db] findMaster frq]
if { $master == "NULL" } {
  error "$lef has no macro frq"
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr { [$master getWidth] / double($micron) }]
set height [expr { [$master getHeight] / double($micron) }]
set lines [list "# abstract $lef"]
lappend lines [format "macro frq class %s size %.3f x %.3f um" [$master getType] $width $height]

# SIGNAL PINS BY LAYER AND EDGE
# A pin shape on no edge of the outline is counted as inside, which a chip router reaches only
# from above.
set signal_pins 0
set counts {}
set supplies {}
foreach term [$master getMTerms] {
  set type [$term getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    lappend supplies $term
    continue
  }
  incr signal_pins
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set edge inside
      if { [$box xMin] == 0 } {
        set edge west
      } elseif { [$box xMax] == [$master getWidth] } {
        set edge east
      } elseif { [$box yMin] == 0 } {
        set edge south
      } elseif { [$box yMax] == [$master getHeight] } {
        set edge north
      }
      dict incr counts "[[$box getTechLayer] getName] $edge"
    }
  }
}
if { $signal_pins == 0 } {
  error "$lef has no signal pin"
}
lappend lines "signal pins $signal_pins"
foreach key [lsort [dict keys $counts]] {
  lassign $key layer edge
  lappend lines [format "  %-4s %-6s %5d shapes" $layer $edge [dict get $counts $key]]
}

# OBSTRUCTIONS
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [expr { ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) }]
  dict set obstructions $layer [expr { [dict exists $obstructions $layer]
                                       ? [dict get $obstructions $layer] + $area : $area }]
}
set outline [expr { [$master getWidth] * double([$master getHeight]) }]
lappend lines "obstruction layers [llength [dict keys $obstructions]]"
foreach layer [dict keys $obstructions] {
  lappend lines [format "  %-6s %6.1f%% of the outline" $layer \
                   [expr { 100.0 * [dict get $obstructions $layer] / $outline }]]
}

# SUPPLY PINS
set supply_names {}
foreach term $supplies {
  set layers {}
  set shapes 0
  set strap 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
      incr shapes
      set strap [expr { max($strap, min([$box getDX], [$box getDY]) / double($micron)) }]
    }
  }
  lappend supply_names [$term getName]
  lappend lines [format "supply %s %s on %s, %d shapes, %.2f um wide" [$term getName] \
                   [$term getSigType] [join [dict keys $layers] " "] $shapes $strap]
}
foreach name {VDD VSS} {
  if { [lsearch -exact $supply_names $name] < 0 } {
    error "$lef has no supply pin $name"
  }
}

# SCRATCH TOP
# A die 40 um wider and taller than the block, with the block placed as a macro 20 um in.
set top [file rootname $report].v
set output [open $top w]
puts $output "module frq_chip ();\n  frq u_frq ();\nendmodule"
close $output
read_verilog $top
link_design frq_chip

set die_width [expr { $width + 40.0 }]
set die_height [expr { $height + 40.0 }]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 5 5 [expr { $die_width - 5 }] [expr { $die_height - 5 }]]
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_frq -location {20 20} -orientation R0

set block [ord::get_db_block]
set instance [$block findInst u_frq]
set box [$instance getBBox]
set core [$block getCoreArea]
if { ![$instance isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
     || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
  error "u_frq is not placed inside the core"
}
lappend lines [format "placed u_frq %s %s at (%.3f, %.3f) to (%.3f, %.3f) um in a %.2f x %.2f um die" \
                 [$instance getPlacementStatus] [$instance getOrient] \
                 [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }] \
                 [expr { [$box xMax] / double($micron) }] [expr { [$box yMax] / double($micron) }] \
                 $die_width $die_height]

set output [open $report w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
