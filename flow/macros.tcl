source flow/frq_setup.tcl
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top

# Macros stand on multiples of 2.16 um in y, which puts every M4 pin on an M4 track and
# every macro edge on a row boundary. In x they stand on the site grid.
lassign [corridor_span] corridor_left corridor_right

# TRANSLATION PAIR
# Against the north edge in the west half. Way 0 is mirrored so that both pin edges face the
# channel in which compare and select are placed. The channel keeps rows of at least 14 um
# between the halos, because shorter rows get no tap cell.
set way0 [find_macro translation_0]
set way1 [find_macro translation_1]
set ram_width [um [[$way0 getMaster] getWidth]]
set ram_height [um [[$way0 getMaster] getHeight]]
set translation_setback 19.98
set translation_channel 19.44
set translation_y [snap_down [expr { $core_top - $ram_height }] $core_grid]
set way0_x [expr { $core_left + $translation_setback }]
set way1_x [snap_down [expr { $way0_x + $ram_width + $translation_channel }] $site_width]
place_macro -macro_name [$way0 getName] -location [list $way0_x $translation_y] -orientation MY
place_macro -macro_name [$way1 getName] -location [list $way1_x $translation_y] -orientation R0

# REPLAY PAIRS
# Against the north edge in the east half, each pair facing one channel and the pairs back to back.
# They are set back from the east edge far enough that the rows between slot 3's halo and the
# core edge are wider than 14 um and keep their taps: there the link_tx output buffers and flit
# registers stand beside their pins (run 27, with 8.7 um of rowless strip, placed the output
# buffers up to 40 um south of their pins and missed output setup by 158.5 ps at SS).
set slot_width [um [[[find_macro replay_0] getMaster] getWidth]]
set slot_height [um [[[find_macro replay_0] getMaster] getHeight]]
set replay_setback 17.28
set pair_gap $core_grid
set east_width [expr { $core_right - $replay_setback - $corridor_right - $macro_halo }]
set replay_channel [snap_down [expr { ($east_width - 4 * $slot_width - $pair_gap) / 2 }] $site_width]
if { $replay_channel < 6.0 } {
  error "the east half leaves only $replay_channel um for each replay channel"
}
set replay_y [snap_down [expr { $core_top - $slot_height }] $core_grid]
set slot3_x [snap_down [expr { $core_right - $replay_setback - $slot_width }] $site_width]
set slot2_x [snap_down [expr { $slot3_x - $replay_channel - $slot_width }] $site_width]
set slot1_x [snap_down [expr { $slot2_x - $pair_gap - $slot_width }] $site_width]
set slot0_x [snap_down [expr { $slot1_x - $replay_channel - $slot_width }] $site_width]
place_macro -macro_name [[find_macro replay_0] getName] -location [list $slot0_x $replay_y] -orientation MY
place_macro -macro_name [[find_macro replay_1] getName] -location [list $slot1_x $replay_y] -orientation R0
place_macro -macro_name [[find_macro replay_2] getName] -location [list $slot2_x $replay_y] -orientation MY
place_macro -macro_name [[find_macro replay_3] getName] -location [list $slot3_x $replay_y] -orientation R0

# REPLAY CHECK MACRO
# Under the first pair, pins facing west toward the correction logic.
set check_y [snap_down [expr { $replay_y - 2 * $macro_halo - $ram_height }] $core_grid]
place_macro -macro_name [[find_macro replay_check] getName] -location [list $slot1_x $check_y] -orientation R0

# TRACKER MACROS
# West of the corridor in the north half, stacked from the north edge down, pins facing west toward
# issue. Against the corridor in the south half (runs 1 to 29) they blocked M1 to M4 over 70 um
# of the only band through which the west half's buses reach the east half's logic, since the
# replay band blocks those layers north of it, and global route overflowed beside them (runs 26
# and 29). In the north half they stand where the replay band already stops horizontal M4 traffic.
set bank_width [um [[[find_macro tracker_0] getMaster] getWidth]]
set bank_height [um [[[find_macro tracker_0] getMaster] getHeight]]
set tracker_x [snap_down [expr { $corridor_left - $macro_halo - $bank_width }] $site_width]
set bank0_y [snap_down [expr { $core_top - $bank_height }] $core_grid]
set bank1_y [snap_down [expr { $bank0_y - $macro_halo - $bank_height }] $core_grid]
place_macro -macro_name [[find_macro tracker_1] getName] -location [list $tracker_x $bank1_y] -orientation R0
place_macro -macro_name [[find_macro tracker_0] getName] -location [list $tracker_x $bank0_y] -orientation R0

# KEEP-OUTS
# Every macro carries a halo, and the rows under it and its halo are cut.
set halo [dbu $macro_halo]
foreach { role master pattern } $macro_roles {
  set macro [find_macro $role]
  $macro setPlacementStatus FIRM
  odb::dbBox_create $macro $halo $halo $halo $halo
}

# TAP CELLS
# Rows shorter than 14 um beside a macro would get no tap, so tapcell drops them.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width 14

# Every row must hold a tap.
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if { [dict exists $taps_by_y [$box yMin]] } {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set found 1
        break
      }
    }
  }
  if { !$found } {
    incr untapped
  }
}
if { $untapped > 0 } {
  error "$untapped rows hold no tap cell"
}

set report [open $build/reports/macros.txt w]
foreach { role master pattern } $macro_roles {
  set macro [find_macro $role]
  set box [$macro getBBox]
  puts $report [format "%-14s %-40s %-4s %8.3f %8.3f %8.3f %8.3f" $role [$macro getName] [$macro getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $report [format "corridor %.3f to %.3f um" $corridor_left $corridor_right]
puts $report [format "replay channels %.3f um" $replay_channel]
close $report
puts [exec cat $build/reports/macros.txt]

write_db $build/2_2_macros.odb
