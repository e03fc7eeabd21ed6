set platform $::env(FLOW_PLATFORM)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)
set report $::env(VIEW_REPORT)

foreach file [list $netlist $spef $sdc] {
  if { ![file exists $file] } {
    error "$file is missing"
  }
}

# CELL AND MACRO LIBRARIES
# Only the threshold flavours that the netlist instantiates are read. A group can have two names at
# one corner (the fast SIMPLE RVT file is a link to a later release), so only the first is read.
set tag [dict get {slow SS fast FF} $corner]
set channel [open $netlist]
set text [read $channel]
close $channel
set flavours [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:L|R|SL)\M} $text]]
unset text
# The platform's list of suppressed messages is written for OpenROAD, so its one message is named here.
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

# NETLIST, PARASITICS AND CONSTRAINTS
# The parasitics come before the constraints, because the port budgets are set against the mean
# clock arrival of the port registers on the routed wires. The SDC propagates its clocks only when
# told that the tree is built.
read_verilog $netlist
link_design -no_black_boxes frq
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# PARASITIC ANNOTATION
# Unused macro outputs, unused header inputs and the tree's dummy loads drive nets without a load,
# which the SPEF leaves out. Any other driver without parasitics fails the session.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  error "no parasitic annotation summary"
}
if { $partial > 0 } {
  error "$partial drivers with partial parasitics"
}
set loaded {}
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if { $driver != {} } {
    set nets [get_nets -quiet -of_objects $driver]
  } else {
    set nets [get_nets -quiet $name]
  }
  foreach net $nets {
    if { $net == "NULL" } {
      continue
    }
    if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      lappend loaded $name
    }
  }
}
if { $loaded != {} } {
  error "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}

# SLACK PER CLOCK
proc worst_slack { delay group } {
  set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if { $group != "all" } {
    lappend options -path_group $group
  }
  set worst {}
  foreach path [find_timing_paths {*}$options] {
    set slack [sta::time_sta_ui [$path slack]]
    if { $worst == {} || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == {} } {
    return "none"
  }
  return [format "%.1f" $worst]
}

proc failing_endpoints { delay group } {
  set options [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  if { $group != "all" } {
    lappend options -path_group $group
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths {*}$options] {
    set total [expr { $total + [sta::time_sta_ui [$path slack]] }]
    incr count
  }
  return [list $count [format "%.1f" $total]]
}

set check [dict get {slow max fast min} $corner]
set lines [list "# mode $mode, corner $corner, netlist $netlist, parasitics $spef, constraints $sdc"]
lappend lines "# $unannotated drivers without parasitics, none of them with a load"
foreach delay [list $check [expr { $check == "max" ? "min" : "max" }]] {
  set name [dict get {max setup min hold} $delay]
  foreach group {clk_link clk_mesh clk_ring all} {
    lassign [failing_endpoints $delay $group] count total
    lappend lines [format "%-5s %-5s %-8s WNS %8s ps  TNS %10s ps  failing %5d" \
                     $name $corner $group [worst_slack $delay $group] $total $count]
  }
}

# CONSTRAINT CHECKS
sta::redirect_string_begin
check_setup -verbose
set checks [sta::redirect_string_end]
set output [open [file rootname $report].checks w]
puts -nonewline $output $checks
close $output
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $checks -> unconstrained
lappend lines "unconstrained endpoints $unconstrained"
foreach line [split $checks "\n"] {
  if { [regexp {^Warning: } $line] } {
    lappend lines "check_setup: $line"
  }
}

set output [open $report w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
