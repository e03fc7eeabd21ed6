# HOLD BUFFER CHAINS
# The resizer's hold repair does not end on this design (flow/groute.tcl), so a hold miss that the
# flavour swaps leave gets a chain of delay cells in front of its pin, chosen from fixed delays a
# cell and bounded by the pin's setup slack. Each pin is visited once a round, so the repair ends.
#
# The cells are the kit's RVT hold buffers, which give about twice the delay of a BUFx2 for the
# same area. The counted delays are those of Liberty's tables at 10 ps input slew and 0.72 fF of
# load, rounded down at FF (the delay a cell is trusted to add) and up at SS (what it may take from
# setup): HB1xp67 14.8 and 28.3 ps, HB2xp67 21.7 and 42.2, HB3xp67 29.4 and 57.8, HB4xp67 37.8 and
# 74.8. Run 22 chained BUFx2 cells counted at 12 ps and put in 7,698 of them at 4,425 endpoints in
# one round; legalizing them beside the repair's own buffers moved wire buffers by up to 54 um.
# Cell and {fast slow} delay in ps, smallest first
set hold_chain_cells {
  HB1xp67_ASAP7_75t_R {14.0 30.0}
  HB2xp67_ASAP7_75t_R {21.0 44.0}
  HB3xp67_ASAP7_75t_R {28.0 60.0}
  HB4xp67_ASAP7_75t_R {36.0 78.0}
}

# Hold-failing endpoint pins at the fast corner, worst first, as {pin slack margin} (pin objects,
# which stay valid while cells go in front of them). port_margins maps input port patterns to a
# margin that replaces margin where an endpoint's worst path starts at such a port.
proc hold_chain_endpoints { margin { port_margins {} } } {
  set widest $margin
  foreach port_margin [dict values $port_margins] {
    set widest [expr { max($widest, $port_margin) }]
  }
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $widest \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    set slack [get_property $path_end slack]
    set end_margin $margin
    set start [get_property $path_end startpoint]
    if { [get_property $start is_port] } {
      dict for { pattern port_margin } $port_margins {
        if { [string match $pattern [get_full_name $start]] } {
          set end_margin $port_margin
        }
      }
    }
    if { $slack < $end_margin } {
      lappend ends [list $pin $slack $end_margin]
    }
  }
  return $ends
}

# SCAN INPUT HOLD
# The flow reads the functional constraints, which cut hold from scan_in. Shift mode times scan_in
# from its chain clock's mean register arrival into the chain's first register, and run 27 missed
# it there at every corner (scan_in[13], -18.2 ps at FF), so for hold repair that check is set
# here the same way: each scan_in's earliest arrival is its clock's mean arrival at the fast corner.
proc hold_scan_inputs { } {
  unset_path_exceptions -hold -from [get_ports scan_in*]
  for { set chain 0 } { $chain < 32 } { incr chain } {
    set clock [expr { $chain < 28 ? "clk_link" : ($chain < 31 ? "clk_mesh" : "clk_ring") }]
    set_input_delay -min [mean_clock_arrival $clock fast] -clock $clock [get_ports scan_in\[$chain\]]
  }
}

# Worst setup slack at a pin over the loaded scenes, or a large number where nothing is timed
proc hold_chain_setup_slack { pin } {
  set slack [get_property $pin slack_max]
  if { $slack eq "" || $slack eq "INF" } {
    return 1e30
  }
  return $slack
}

# Cells for one endpoint, first to last: while hold (slack less margin) is short, the smallest cell
# whose fast delay covers what is left, else the largest; where the setup slack at the pin, less
# setup_margin, does not hold that cell's slow delay, the largest cell that it does hold, else
# none. Returns {cells short}, short being 1 where the chain does not cover the miss.
proc hold_chain_cells_for { pin slack margin setup_margin } {
  global hold_chain_cells
  set need [expr { $margin - $slack }]
  set room [expr { [hold_chain_setup_slack $pin] - $setup_margin }]
  set cells {}
  while { $need > 0 } {
    set pick ""
    dict for { cell delays } $hold_chain_cells {
      set pick $cell
      if { [lindex $delays 0] >= $need } {
        break
      }
    }
    if { [lindex [dict get $hold_chain_cells $pick] 1] > $room } {
      set pick ""
      dict for { cell delays } $hold_chain_cells {
        if { [lindex $delays 1] <= $room } {
          set pick $cell
        }
      }
    }
    if { $pick eq "" } {
      break
    }
    lappend cells $pick
    lassign [dict get $hold_chain_cells $pick] fast slow
    set need [expr { $need - $fast }]
    set room [expr { $room - $slow }]
  }
  return [list $cells [expr { $need > 0 }]]
}

# Puts the cells in front of a pin, the first nearest the driver, at the pin's cell; names them
# ${prefix}_N from index on, and returns the next index
proc hold_chain_insert { pin cells prefix index } {
  # The timer prints names without the database's escapes, so the cell is found through the pin.
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # insert_buffer puts each new cell between the pin and what drives it, so the list goes in
  # from its last cell to its first.
  foreach cell [lreverse $cells] {
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name ${prefix}_$index
    incr index
  }
  return $index
}

# One round over the endpoints with hold slack under margin. The chains are all chosen before the
# first cell goes in, since each insertion would time the design again. Returns
# {cells endpoints endpoints_short area_um2}.
proc hold_chain_round { round margin port_margins setup_margin } {
  set chains {}
  set short 0
  foreach end [hold_chain_endpoints $margin $port_margins] {
    lassign $end pin slack end_margin
    lassign [hold_chain_cells_for $pin $slack $end_margin $setup_margin] cells missed
    incr short $missed
    if { [llength $cells] > 0 } {
      lappend chains [list $pin $cells]
    }
  }
  # Each insertion updates the parasitics of the nets that it touches. From global-route
  # parasitics inside an incremental global route, that reroutes the dirty nets and sums the
  # overflow of the whole grid for every cell (run 23's first try was still inserting after 30
  # minutes), so the cells go in on placement estimates, and the caller's end of the incremental
  # route and its next estimate from the global routes take them up.
  estimate_parasitics -placement
  set count 0
  foreach chain $chains {
    lassign $chain pin cells
    set count [hold_chain_insert $pin $cells hold_chain$round $count]
  }
  return [list $count [llength $chains] $short]
}
