source flow/frq_setup.tcl
read_db $build/2_2_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
lassign [core_box] core_left core_bottom core_right core_top
lassign [corridor_span] corridor_left corridor_right

# PIN GROUPS
# edge and span along it in um, then the port name patterns
# link_tx lies south of the replay band, beside the rows of its flit registers and next to the
# channel mouths of the replay write data. North of it (run 30) every net of the flit registers
# crossed slot 3 on M6, and global route overflowed there (729 of 1,001 on M6).
# The two clock ports have groups of their own, 3 um apart: placed one track apart in one group
# (run 25), their root wires, which carry the tree's double-spacing rule, kept the router's last
# marker (M5 spacing between clk_link and clk_mesh at the south edge) through all 64 passes.
set pin_groups [list \
  left   [expr { 0.58 * $die_height }] [expr { 0.96 * $die_height }] {host_req_*} \
  left   [expr { 0.44 * $die_height }] [expr { 0.56 * $die_height }] {walk_*} \
  left   [expr { 0.04 * $die_height }] [expr { 0.42 * $die_height }] {host_rsp_*} \
  right  [expr { 0.58 * $die_height }] [expr { 0.96 * $die_height }] {link_rx_*} \
  right  [expr { 0.44 * $die_height }] [expr { 0.56 * $die_height }] {link_ack_* link_replay_*} \
  right  [expr { 0.04 * $die_height }] [expr { 0.42 * $die_height }] {link_tx_*} \
  bottom [expr { $corridor_left + 2 }] [expr { $corridor_right - 2 }] {mesh_in_*} \
  bottom [expr { $corridor_right + 2 }] [expr { $corridor_right + 4 }] {clk_link} \
  bottom [expr { $corridor_right + 7 }] [expr { $corridor_right + 9 }] {clk_mesh} \
  bottom [expr { $corridor_right + 12 }] [expr { $corridor_right + 16 }] {rst_link_n rst_mesh_n} \
  top    [expr { $corridor_left + 2 }] [expr { $corridor_right - 2 }] {mesh_out_*} \
  top    4.32 [expr { 0.12 * $die_width }] {ring_* clk_ring rst_ring_n} \
  top    [expr { 0.88 * $die_width }] [expr { $die_width - 4.32 }] {test_mode scan_en scan_in* scan_out*} \
]

# Each port belongs to exactly one group, so a renamed or added port stops the stage here.
set grouped [dict create]
foreach { edge from to patterns } $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        if { [dict exists $grouped $name] } {
          error "port $name matches two pin groups"
        }
        dict set grouped $name $edge
        lappend names $name
        break
      }
    }
  }
  if { [llength $names] == 0 } {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}
foreach bterm [$block getBTerms] {
  if { ![dict exists $grouped [$bterm getName]] } {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# PLACEMENT
# West and east pins use the horizontal layers M4 and M6, north and south pins the vertical M5 and M7.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} \
  -corner_avoidance 4.32 \
  -min_distance 1 -min_distance_in_tracks

write_db $build/2_3_pins.odb
