source flow/corners.tcl
read_db $build/5_2_droute.odb
set block [ord::get_db_block]

# FILL
# Decap cells carry M1 shapes that can short wires routed beside them, so after routing the
# gaps in the rows take plain filler alone.
set fill_cells {}
foreach vt {L R} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# The netlist leaves out fill, decap and tap cells, which have no function.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/6_final.v

# PARASITICS
# The platform has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
