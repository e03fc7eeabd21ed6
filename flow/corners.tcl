source flow/frq_setup.tcl

# CORNER LIBRARIES
# The SRAM macros have a typical view alone, which serves both corners. The constraints derate it.
proc read_corners { corners } {
  set platform $::platform
  set process {slow SS fast FF}
  define_corners {*}$corners
  source $platform/liberty_suppressions.tcl
  foreach corner $corners {
    set tag [dict get $process $corner]
    foreach vt {L R} {
      foreach { group release } {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach { group release } {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${tag}_nldm_$release.lib.gz
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# SLVT BUFFERS
# The clock trees use SLVT buffers, whose library synthesis does not load. Other SLVT cells serve
# setup repair alone, so every other step marks them dont-use.
set slvt_cells *_ASAP7_75t_SL

proc read_slvt_buffers { } {
  if { [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] == "NULL" } {
    read_lef -library $::platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
}

# PARASITIC ESTIMATES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, so it is
# estimated with M5 (19 ohm/um) instead.
proc set_estimate_rc { } {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc read_constraints { } {
  read_sdc $::env(FLOW_SDC_FILE)
}

# SLACK PER CLOCK
# Setup at the slow corner and hold at the fast one, or at the only corner loaded
proc clock_slack { clock delay corner } {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -path_group $clock -scenes $corner \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$path slack]]
    set total [expr { $total + $slack }]
    set worst [expr { min($worst, $slack) }]
    incr failing
  }
  return [list $worst $total $failing]
}

proc report_slack_table { file corners } {
  set setup_corner [lindex $corners 0]
  set hold_corner [lindex $corners end]
  set out [open $file w]
  foreach clock {clk_link clk_mesh clk_ring} {
    lassign [clock_slack $clock max $setup_corner] worst total failing
    puts $out [format "%-9s setup %-4s WNS %8.1f ps  TNS %10.1f ps  failing %6d" $clock $setup_corner $worst $total $failing]
    lassign [clock_slack $clock min $hold_corner] worst total failing
    puts $out [format "%-9s hold  %-4s WNS %8.1f ps  TNS %10.1f ps  failing %6d" $clock $hold_corner $worst $total $failing]
  }
  close $out
  puts [exec cat $file]
}

proc standard_cell_area { } {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match TAPCELL* [$master getName]]
         && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] } {
      incr area [expr { [$master getWidth] * [$master getHeight] }]
    }
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { $area / double($micron * $micron) }]
}
