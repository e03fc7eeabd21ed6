set platform $::env(FLOW_PLATFORM)
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_MODEL)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)
set report $::env(VIEW_REPORT)

foreach file [list $model $netlist $spef $sdc] {
  if { ![file exists $file] } {
    error "$file is missing"
  }
}

# PORTS AND THEIR CLOCKS
set outputs {
  link_tx_flit[0] clk_link
  link_tx_flit[396] clk_link
  link_tx_flit[511] clk_link
  host_rsp_valid clk_link
  mesh_out_data[0] clk_mesh
}
set inputs {
  host_req_data[0] clk_link
  link_rx_flit[0] clk_link
  mesh_in_data[0] clk_mesh
}

# Clock to output is the arrival at the port from the rising clock edge at its clock port. An input's
# setup or hold requirement is its latest check against that edge, from the port with no input delay
# and without uncertainty, which is how write_timing_model counts it.
proc port_figures { } {
  global outputs inputs
  set figures {}
  foreach { port clock } $outputs {
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
      if { $paths == {} } {
        error "no $delay path to $port"
      }
      dict set figures $port "output $delay" [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]
    }
  }
  foreach { port clock } $inputs {
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000 \
                   -endpoint_path_count 1]
      if { $paths == {} } {
        error "no $delay path from $port"
      }
      set worst {}
      foreach path $paths {
        set start [[$path path] start_path]
        set data [expr { [$path data_arrival_time] - [$start arrival] }]
        set latency [$path target_clk_delay]
        set margin [$path margin]
        set requirement [sta::time_sta_ui [expr { $delay == "max" ? $data - $latency + $margin
                                                                  : $latency - $data + $margin }]]
        if { $worst == {} || $requirement > $worst } {
          set worst $requirement
        }
      }
      dict set figures $port [dict get {max setup min hold} $delay] $worst
    }
  }
  return $figures
}

# MODEL IN A WRAPPER
# The wrapper's ports are the model's own, each bus whole.
read_liberty $model
set cell [get_lib_cells */frq]
set names {}
set declarations {}
set connections {}
set model_bits {}
set ports [$cell liberty_port_iterator]
while { [$ports has_next] } {
  set port [$ports next]
  set name [$port name]
  set range ""
  if { [$port is_bus] } {
    set bits {}
    set members [$port member_iterator]
    while { [$members has_next] } {
      lappend bits [[$members next] name]
    }
    regexp {\[(\d+)\]$} [lindex $bits 0] -> first
    regexp {\[(\d+)\]$} [lindex $bits end] -> last
    set range "\[$first:$last\] "
    lappend model_bits {*}$bits
  } else {
    lappend model_bits $name
  }
  lappend names $name
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper [file rootname $report].v
set output [open $wrapper w]
puts $output "module frq_wrapper ([join $names {, }]);"
puts $output [join $declarations "\n"]
puts $output "  frq u_frq (\n[join $connections ",\n"]\n  );\nendmodule"
close $output
read_verilog $wrapper
link_design -no_black_boxes frq_wrapper

# The model's clock pins carry the block's insertion delay, which ideal clocks would take out of
# every arc, so the clocks are propagated as at the chip's sign-off. The periods enter no figure.
foreach clock {clk_link clk_mesh clk_ring} {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
foreach { port clock } $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach { port clock } $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}
set model_figures [port_figures]

# FLAT NETLIST
set tag [dict get {slow SS fast FF} $corner]
set channel [open $netlist]
set text [read $channel]
close $channel
set flavours [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:L|R|SL)\M} $text]]
unset text
suppress_msg 1212
foreach flavour $flavours {
  set vt [string range $flavour 11 end]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]]
    if { $files == {} } {
      error "no $group library for flavour $vt at $tag"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design -no_black_boxes frq
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# The model's supply pins are plain inputs there, and the netlist has none.
set netlist_bits {}
foreach port [get_ports *] {
  lappend netlist_bits [get_full_name $port]
}
set missing {}
foreach bit $model_bits {
  if { [lsearch -exact $netlist_bits $bit] < 0 && $bit ni {VDD VSS} } {
    lappend missing $bit
  }
}
foreach bit $netlist_bits {
  if { [lsearch -exact $model_bits $bit] < 0 } {
    lappend missing $bit
  }
}
if { $missing != {} } {
  error "[llength $missing] ports differ between the model and the netlist, first [lindex $missing 0]"
}

set derated_figures [port_figures]
unset_timing_derate
set flat_figures [port_figures]

# TABLE
set lines [list "# corner $corner, model $model, flat $netlist with $spef and $sdc"]
lappend lines "# [llength $model_bits] model ports, VDD and VSS among them as plain inputs"
lappend lines "# ps; flat is the netlist without derates, flat_ocv with the constraints' 5% derates"
lappend lines [format "%-18s %-10s %9s %9s %9s %10s %14s" port figure model flat flat_ocv \
                 model-flat model-flat_ocv]
dict for { port checks } $model_figures {
  dict for { check value } $checks {
    set flat [dict get $flat_figures $port $check]
    set derated [dict get $derated_figures $port $check]
    lappend lines [format "%-18s %-10s %9.1f %9.1f %9.1f %10.1f %14.1f" $port $check $value $flat \
                     $derated [expr { $value - $flat }] [expr { $value - $derated }]]
  }
}

set output [open $report w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
