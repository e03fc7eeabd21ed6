source flow/frq_setup.tcl
read_db $build/2_4_corridor.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7 that leave the signal layers mostly free, and the main
# mesh on M8 and M9, whose straps are the block's supply pins under the bumps. Run 09's VDD drop
# was 16 to 34 mV over the whole die, so M6 is at its widest, M7 is as dense as M6, and M8 and M9
# carry two pairs every 10.8 um at 1 um spacing, which a wide strap needs.
# A rail reaches M5 through one cut on each of V2, V3 and V4 (46 ohm in sign-off's table) at each
# M5 strap of its net, and these stacks set most of the drop. On run 13's final database with
# sign-off's own power figures, the grid rebuilt with M5 straps every 5.4 um instead of 10.8 took
# the worst VDD drop from 21.4 to 17.7 mV, and wider M8 and M9 straps (2.0 um) alone only to
# 21.1 mV (scratch sessions, not part of the flow).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0

# The kit's default via arrays break cut spacing above M5, so the upper connections get an
# explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars across the macro. Dense M5 straps over each macro reach
# them and join the core grid's M6 straps above.
# The halo holds the core straps off the pin edges only. Above and below a macro they run up to
# its edge, because the rows between two macros' halos (under the replay pairs) were otherwise
# left with rails that no strap crossed for 85 um, and VSS dropped 13.4% there in run 09.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -halo [list $macro_halo 0 $macro_halo 0]
# With the denser M5 straps, the worst drop left in that scratch session was the tracker bank
# macro at the corridor's south end (17.7 mV). M6 straps over each macro, joined to the core's M7
# straps, took the worst VDD drop to 13.4 mV (1.91%) and VSS to 1.78%.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# TRACKER GRID
# A tracker bank is 8.4 um wide, narrower than the core's M7 pitch, and at its place west of the
# corridor no core M7 strap crosses it, so its M6 straps would reach no supply. Its own M7 straps
# join them to the core's M8 straps.
set tracker_names [list [[find_macro tracker_0] getName] [[find_macro tracker_1] getName]]
define_pdn_grid -name tracker -voltage_domains CORE -macro -instances $tracker_names \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid tracker -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid tracker -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid tracker -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.0
add_pdn_connect -grid tracker -layers {M4 M5}
add_pdn_connect -grid tracker -layers {M5 M6}
add_pdn_connect -grid tracker -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tracker -layers {M7 M8} -cut_pitch 0.078

pdngen

write_db $build/2_5_pdn.odb
