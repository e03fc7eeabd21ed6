# Outside the build and CI. This was the flow's stage between the ECO and the clock ECO at
# commits 0f5e123 to 3c1c7e4 (make's stage scan_repair, 5_3_eco.odb and 4_1_cts.odb in,
# 5_3_scan_repair.odb out); run 37 ran it at commit 0f5e123 on run 35's ECO database. Since the
# reorder was mended (commit 17f1baa) it finds nothing to repair: on run 39's ECO database it
# reported 0 of 32 scan_out paths repaired. To run it, check out one of those commits.
#
# Restores the functional nets that the scan reorder of the skew stage took over, on the routed
# database. The reorder joined each scan_out port to its chain's new last flop at the first pin,
# seen from the flop, that it found on the port's path through buffers. Where a buffer on that
# path also drove logic, the pin was that buffer's input, so the logic behind it lost its flop and
# took the new last flop's output (run 35: 16 registers' next states differ from synthesis). Each
# such pin is put back on the net of the flop that drove it in the clock-tree stage's database,
# the port's own path is joined to the new last flop at the first pin that drives nothing else,
# and the nets that changed are routed again.
source flow/corners.tcl
source flow/route_layers.tcl
source $::env(SCAN_TCL)

# Output pin that drives a net, or ""
proc repair_driver { net } {
  if { $net eq "NULL" } {
    return ""
  }
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  return ""
}

# Flop that drives a pin through buffers, as its instance and pin names
proc repair_source_name { iterm } {
  set driver [repair_driver [$iterm getNet]]
  while { $driver ne "" } {
    set inst [$driver getInst]
    if { ![scan_is_buffer [[$inst getMaster] getName]] } {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set driver [repair_driver [[$inst findITerm A] getNet]]
  }
  return ""
}

proc repair_sinks { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# REFERENCE: THE NETLIST BEFORE THE REORDER
set reference [odb::dbDatabase_create]
odb::read_db $reference $build/4_1_cts.odb
set reference_block [[$reference getChip] getBlock]

read_db $build/5_3_eco.odb
set block [ord::get_db_block]
read_corners slow
set_route_layers
global_route -start_incremental

# SCAN OUTPUT PATHS
set touched {}
set repaired 0
set port_count 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_out*} [$bterm getName]] } {
    continue
  }
  incr port_count

  # The pin that the reorder moved: the end of the port's buffer path in the clock-tree
  # stage's database, and the flop that drove it there
  set reference_port [$reference_block findBTerm [$bterm getName]]
  set entry $reference_port
  set driver [repair_driver [$entry getNet]]
  while { $driver ne "" && [scan_is_buffer [[[$driver getInst] getMaster] getName]] } {
    set entry [[$driver getInst] findITerm A]
    set driver [repair_driver [$entry getNet]]
  }
  if { $driver eq "" || [string match "*dbBTerm*" $entry] } {
    continue
  }
  set source_name [[$driver getInst] getName]
  set source_pin [[$driver getMTerm] getName]
  set moved_inst [$block findInst [[$entry getInst] getName]]
  if { $moved_inst eq "NULL" } {
    error "scan repair: [[$entry getInst] getName] is missing"
  }
  set moved [$moved_inst findITerm [[$entry getMTerm] getName]]
  if { [lindex [repair_source_name $moved] 0] eq $source_name } {
    continue
  }

  # Walk from the port while each net drives only the pin behind it. A walk that reaches the
  # moved pin found no logic on the path, and the reorder was right there.
  set load $bterm
  set shared 0
  while { $load ne $moved } {
    set driver [repair_driver [$load getNet]]
    if { $driver eq "" || ![scan_is_buffer [[[$driver getInst] getMaster] getName]] } {
      break
    }
    if { [repair_sinks [$load getNet]] > 1 } {
      set shared 1
      break
    }
    set load [[$driver getInst] findITerm A]
  }
  if { !$shared } {
    continue
  }
  set last_net [$moved getNet]
  set driver [repair_driver $last_net]
  set source_inst [$block findInst $source_name]
  if { $source_inst eq "NULL" } {
    error "scan repair: $source_name is missing"
  }
  set source_net [[$source_inst findITerm $source_pin] getNet]
  if { $source_net eq "NULL" } {
    error "scan repair: $source_name/$source_pin drives no net"
  }

  # Logic back on its own flop, the port's path on the new last flop
  set load_net [$load getNet]
  $moved disconnect
  $moved connect $source_net
  $load disconnect
  $load connect $last_net
  lappend touched $last_net $source_net $load_net
  incr repaired
  utl::report "scan repair: [$bterm getName]: [$moved_inst getName]/[[$moved getMTerm] getName] back on $source_name/$source_pin, [expr { [string match "*dbBTerm*" $load] ? [$load getName] : "[[$load getInst] getName]/[[$load getMTerm] getName]" }] on [[$driver getInst] getName]"
}
if { $port_count == 0 } {
  error "scan repair: no scan_out port"
}

# ROUTE THE CHANGED NETS
set destroyed 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_scan_repair.rpt
set summary [open $build/reports/scan_repair.txt w]
puts $summary "$repaired of $port_count scan_out paths repaired; $destroyed wires taken up"
close $summary
utl::report "scan repair: $repaired of $port_count scan_out paths repaired; $destroyed wires taken up"
if { $repaired > 0 } {
  detailed_route \
    -output_drc $build/reports/scan_repair_drc.rpt \
    -droute_end_iter $::env(FLOW_DROUTE_ITERATIONS) \
    -verbose 1
}
write_db $build/5_3_scan_repair.odb
