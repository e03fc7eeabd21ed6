source flow/frq_setup.tcl
read_db $build/2_5_pdn.odb
set block [ord::get_db_block]

# SLOW CORNER
source $platform/liberty_suppressions.tcl
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# The kit gives M8 and M9 no resistance, and the power-grid check needs one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_routing_layers -signal M2-M7 -clock M4-M7

# CONSTRAINTS
# A constraint that matches nothing is an error here, not a warning.
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC_FILE)]
if { [regexp -line {^.*(not found|no valid objects).*$} $sdc_messages unmatched] } {
  error "constraint matches nothing: $unmatched"
}

# MACRO LEGALITY
# Every macro is fixed, inside the core, on the row and site grid, and clear of the others.
lassign [core_box] core_left core_bottom core_right core_top
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
    error "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if { [um [$box xMin]] < $core_left || [um [$box yMin]] < $core_bottom
       || [um [$box xMax]] > $core_right || [um [$box yMax]] > $core_top } {
    error "macro $name lies outside the core"
  }
  set column [expr { ([um [$box xMin]] - $core_left) / $site_width }]
  set row [expr { ([um [$box yMin]] - $core_bottom) / $row_height }]
  if { abs($column - round($column)) > 1e-6 || abs($row - round($row)) > 1e-6 } {
    error "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $macro
         && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# TRANSMIT REGISTERS
# In run 23 the placer put the 512 replay flit registers and the 512 link_tx_flit registers at a
# median x of about 100 um, west of the corridor: 150 um from their link_tx_flit ports and 50 to
# 130 um from the replay macros whose read data the replay flit registers capture. The repair's
# buffers on those read paths stood in the rowless replay channels, legalization moved them out,
# and setup was lost there. These registers are therefore placed by script under the replay macros
# and held fixed through both global placements, so that the SEC-DED decode, the encode and the
# payload select are placed around them: flit bits 0 to 255 (slots 0 and 1) between the corridor
# and the check macro, at the mouth of their channel, and bits 256 to 511 (slots 2 and 3) east of
# the check macro, at the mouth of theirs, short of the east edge so that the link_rx registers
# keep their place beside their ports. Bit by bit, the replay flit register stands beside the
# link_tx_flit register that it feeds, one register in every other slot of a row. They are
# released before legalization. A placement region served worse: the placer sizes a region by its
# bounding box and counts the corridor's blockage against it, and with the corridor as a region
# of its own the placed wire length doubled.
set transmit_east_gap 10.8

proc transmit_registers { low high } {
  set block [ord::get_db_block]
  set keyed {}
  foreach inst [$block getInsts] {
    if { [regexp {^u_transmit\.(link_tx_flit|u_replay\.replay_flit)\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]
         && $bit >= $low && $bit <= $high } {
      lappend keyed [list $bit [expr { $kind == "link_tx_flit" }] $inst]
    }
  }
  set expected [expr { 2 * ($high - $low + 1) }]
  if { [llength $keyed] != $expected } {
    error "transmit registers: [llength $keyed] found for bits $low to $high, $expected expected"
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc place_transmit_registers { registers left right top report } {
  set block [ord::get_db_block]
  set width [um [[[lindex $registers 0] getMaster] getWidth]]
  set slot [expr { 2 * $width }]
  set taps [dict create]
  foreach inst [$block getInsts] {
    if { [string match TAPCELL* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  # Rows that span the box, allowing for a row that starts up to a site pitch inside it.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [um [$box yMax]] <= $top + 1e-6 && [um [$box xMin]] <= $left + 0.1 && [um [$box xMax]] >= $right } {
      lappend rows [list [um [$box yMin]] $row [expr { max($left, [um [$box xMin]]) }]]
    }
  }
  set index 0
  set bottom $top
  foreach item [lsort -real -decreasing -index 0 $rows] {
    lassign $item y row row_left
    set x [expr { ceil($row_left / $::site_width - 1e-6) * $::site_width }]
    while { $index < [llength $registers] && $x + $width <= $right } {
      set clear 1
      if { [dict exists $taps [dbu $y]] } {
        foreach span [dict get $taps [dbu $y]] {
          lassign $span tap_left tap_right
          if { $x < $tap_right && $tap_left < $x + $width } {
            set x [expr { ceil($tap_right / $::site_width - 1e-6) * $::site_width }]
            set clear 0
          }
        }
      }
      if { !$clear } {
        continue
      }
      set inst [lindex $registers $index]
      $inst setOrient [$row getOrient]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus FIRM
      set x [expr { $x + $slot }]
      set bottom $y
      incr index
    }
    if { $index == [llength $registers] } {
      break
    }
  }
  if { $index < [llength $registers] } {
    error "transmit registers: only $index of [llength $registers] placed in x $left to $right um"
  }
  puts $report [format "%d registers in x %.3f to %.3f um, y %.3f to %.3f um" [llength $registers] $left $right $bottom $top]
}

# LINK_TX REGISTERS BY THEIR PINS
# Each link_tx_flit register goes into the free slot nearest its port's height in the rows along
# the east edge, as wide as the strip east of the replay band, every other slot, so that the port
# buffer has room beside it.
proc place_registers_by_pins { registers port report } {
  set block [ord::get_db_block]
  set width [um [[[lindex $registers 0] getMaster] getWidth]]
  set slot [expr { 2 * $width }]
  lassign [core_box] core_left core_bottom core_right core_top
  set band [[find_macro replay_3] getBBox]
  set left [expr { [um [$band xMax]] + $::macro_halo }]
  set right [expr { $core_right - $width }]
  # Free slots of each row in the strip, tap cells left out
  set taps {}
  foreach inst [$block getInsts] {
    if { [string match TAPCELL* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend taps [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [um [$box xMax]] < $right || [um [$box xMin]] > $left + 0.1 } {
      continue
    }
    set y [um [$box yMin]]
    set slots {}
    set x [expr { ceil(max($left, [um [$box xMin]]) / $::site_width - 1e-6) * $::site_width }]
    while { $x + $width <= $right } {
      set clear 1
      foreach tap $taps {
        lassign $tap tap_left tap_right tap_y
        if { abs($tap_y - $y) < 1e-3 && $x < $tap_right && $tap_left < $x + $width } {
          set clear 0
        }
      }
      if { $clear } {
        lappend slots [expr { $core_right - $x }] $x
      }
      set x [expr { $x + ($clear ? $slot : $::site_width) }]
    }
    # nearest the east edge first
    set ordered [lmap { distance x } [lsort -stride 2 -real -index 0 $slots] { set x }]
    lappend rows [list $y $row $ordered]
  }
  set rows [lsort -real -index 0 $rows]
  set placed 0
  set farthest 0.0
  foreach inst $registers {
    regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit
    set bterm [$block findBTerm "${port}\[$bit\]"]
    set pin_y [um [expr { ([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2 }]]
    set best -1
    set best_distance 1e9
    for { set index 0 } { $index < [llength $rows] } { incr index } {
      lassign [lindex $rows $index] y row slots
      set distance [expr { abs($y + 0.135 - $pin_y) }]
      if { [llength $slots] > 0 && $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    if { $best < 0 } {
      error "$port registers: no free slot left after $placed"
    }
    lassign [lindex $rows $best] y row slots
    set x [lindex $slots 0]
    lset rows $best [list $y $row [lrange $slots 1 end]]
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set farthest [expr { max($farthest, $best_distance + $core_right - $x) }]
    incr placed
  }
  puts $report [format "%d %s registers in x %.3f to %.3f um, at most %.1f um from their pins" \
    $placed $port $left $right $farthest]
}

# FLOW_TRANSMIT_PLACE=3 places the link_tx_flit registers beside their pins, along the east edge
# (above).
# FLOW_TRANSMIT_PLACE=1 turns this on; by default the placer places these registers freely.
# FLOW_TRANSMIT_PLACE=2 places them in the corridor instead, bits 0 to 255 from y = 100 um down
# and bits 256 to 511 below them, so that the packer's payload crosses to them north of the
# tracker macros (top edge at y = 74.6 um), where run 26's registers under the replay macros drew
# it south of that edge and overflowed the first global route; they stand 20 to 60 um from the
# mouths of the replay channels and 100 um from their ports.
set transmit_low {}
set transmit_high {}
set transmit_corridor_top 100.0
if { $::env(FLOW_TRANSMIT_PLACE) == 3 } {
  foreach inst [transmit_registers 0 511] {
    if { [string match *link_tx_flit* [$inst getName]] } {
      lappend transmit_low $inst
    }
  }
  set report [open $build/reports/transmit_registers.txt w]
  place_registers_by_pins $transmit_low link_tx_flit $report
  close $report
  puts [exec cat $build/reports/transmit_registers.txt]
} elseif { $::env(FLOW_TRANSMIT_PLACE) == 2 } {
  lassign [corridor_span] corridor_left corridor_right
  set transmit_low [transmit_registers 0 255]
  set transmit_high [transmit_registers 256 511]
  set report [open $build/reports/transmit_registers.txt w]
  place_transmit_registers [concat $transmit_low $transmit_high] [expr { $corridor_left + 1.0 }] \
    [expr { $corridor_right - 1.0 }] $transmit_corridor_top $report
  close $report
  puts [exec cat $build/reports/transmit_registers.txt]
} elseif { $::env(FLOW_TRANSMIT_PLACE) } {
  lassign [core_box] core_left core_bottom core_right core_top
  set slot0_box [[find_macro replay_0] getBBox]
  set check_box [[find_macro replay_check] getBBox]
  set transmit_top [expr { $core_bottom + [snap_down [expr { [um [$slot0_box yMin]] - $macro_halo - $core_bottom }] $row_height] }]
  set transmit_low [transmit_registers 0 255]
  set transmit_high [transmit_registers 256 511]
  set report [open $build/reports/transmit_registers.txt w]
  place_transmit_registers $transmit_low [um [$slot0_box xMin]] [expr { [um [$check_box xMin]] - $macro_halo }] $transmit_top $report
  place_transmit_registers $transmit_high [expr { [um [$check_box xMax]] + $macro_halo }] [expr { $core_right - $transmit_east_gap }] $transmit_top $report
  close $report
  puts [exec cat $build/reports/transmit_registers.txt]
}

# GLOBAL PLACEMENT
# A first placement without timing gives the locations for the chains and for the scan_en tree.
global_placement -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# SCAN STITCH
source $::env(SCAN_TCL)
scan_stitch $build/reports/scan_chains.txt

# SCAN ENABLE TREE
# The loads are split in halves across the longer side of their spread until a group is small
# enough for one buffer, and each level of buffers becomes the loads of the next.
proc split_loads { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [load_point $load] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [load_point $load] $axis] $load]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_loads [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

proc load_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set enable_net [$block findNet scan_en]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set level 0
while { 1 } {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= 24 } {
    break
  }
  set index 0
  foreach group [split_loads $loads 24] {
    set name scan_en_l${level}_$index
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set group_net [odb::dbNet_create $block $name]
    foreach load $group {
      $load disconnect
      $load connect $group_net
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $group_net
    set x 0
    set y 0
    foreach load $group {
      lassign [load_point $load] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::report "scan_en level $level: $index buffers"
  incr level
}

# PORT BUFFERS
# Buffers that arrive after global placement pile up at their pins and take legalization many
# minutes, so the ports are buffered ahead of the timing-driven placement.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# TIE CELLS
# The constant outputs share one tie cell of each kind, whose net would reach over 120 port
# buffers along the west edge. Repair skips constant nets, so every load gets its own tie cell.
foreach { tie_cell tie_pin } {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation 0.5 $tie_library/$tie_cell/$tie_pin
}

# TIMING-DRIVEN PLACEMENT
# The resizer inside timing-driven placement estimates a net again whenever one of its loads
# changes, and on an unbuffered scan_en (about 18,000 loads) it does not finish. Timing-driven
# placement therefore starts again once the tree stands.
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# TRANSMIT REGISTERS RELEASED
foreach inst [concat $transmit_low $transmit_high] {
  $inst setPlacementStatus PLACED
}

# PLACEMENT REPAIR
# The soft blockage has kept the logic out of the corridor. It goes now, because legalization
# places nothing inside it, and the repair buffers of the mesh wires belong there.
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# TIMING REPAIR
# Sizing and buffering take out what they can at the placement estimate, so that the paths left
# are those that the skew schedule and the RTL must answer. The passes are bounded for CI's time.
repair_timing -setup -repair_tns 20 -max_passes 5

# DETAILED PLACEMENT
# Long-wire buffers over the replay macros lie more than 27 um from the nearest row, so the search
# window is wider than the default.
set_placement_padding -global -left 0 -right 0
if { [catch { detailed_placement -max_displacement {2000 400} } message] } {
  write_db $build/3_place_failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose

# SUPPLY CONNECTIONS
# Repair buffers arrive without supplies, so every instance is connected again and then checked.
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if { [llength $unconnected] > 0 } {
  error "[llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if { [string trim $setup_messages] != "" } {
  error "check_setup: $setup_messages"
}

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# REPORTS
set report $build/reports/place.txt
tee -file $report {report_design_area}
tee -file $report -append {report_cell_usage}
set summary [open $build/reports/place_slack.txt w]
foreach clock {clk_link clk_mesh clk_ring} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$path slack]]
    set total [expr { $total + $slack }]
    set worst [expr { min($worst, $slack) }]
    incr failing
  }
  puts $summary [format "%-9s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
}
close $summary
puts [exec cat $build/reports/place_slack.txt]
tee -file $report -append {report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout}

# CONGESTION ESTIMATE
# A global route of the placed design gives the overflow. Its wires are not kept.
tee -file $build/reports/congestion.txt \
  [list global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt]
