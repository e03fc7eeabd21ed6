# Global-route trial (run 38): routes a repair-stage database once with the global-route stage's
# layers and settings, and reports slack, clock latency and skew on global-route parasitics,
# before any repair. TRIAL_DB names the database, TRIAL_FLAGS holds extra global_route options,
# TRIAL_OUT the folder for the reports; the flow's environment (FLOW_PLATFORM, FLOW_DONT_USE,
# FLOW_SDC_FILE, SCAN_TCL) as for a stage. Run from the repository's root:
#   openroad -exit -no_init -threads 1 scripts/groute_trial.tcl
# It is outside the flow and CI; run 38 ran it at commit ee00efe on run 35's 4_3_repair.odb with
# TRIAL_FLAGS empty and with -resistance_aware.
source flow/corners.tcl
source flow/vt_swap.tcl
source flow/hold_chain.tcl
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
read_corners {slow fast}
set_estimate_rc
set_dont_use $::env(FLOW_DONT_USE)
set_dont_use $slvt_cells
set ::clock_tree_built 1
read_constraints
hold_scan_inputs
source flow/route_layers.tcl
set_route_layers
pin_access
global_route -congestion_iterations 30 -verbose {*}$::env(TRIAL_FLAGS)
estimate_parasitics -global_routing
report_slack_table $::env(TRIAL_OUT)/slack.txt {slow fast}
report_clock_skew -hold -scene fast > $::env(TRIAL_OUT)/skew_fast.txt
report_clock_skew -setup -scene slow > $::env(TRIAL_OUT)/skew_slow.txt
report_clock_latency -scene slow > $::env(TRIAL_OUT)/latency_slow.txt
set out [open $::env(TRIAL_OUT)/clocknets.txt w]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } continue
  set box [$net getTermBBox]
  set hpwl [expr { ([$box dx] + [$box dy]) / 1000.0 }]
  set len 0
  foreach g [$net getGuides] {
    set b [$g getBox]
    set len [expr { $len + max([$b dx], [$b dy]) / 1000.0 }]
  }
  puts $out [format "%10.1f %10.1f %s" $hpwl $len [$net getName]]
}
close $out
