# SCAN ORDER BY CLOCK TREE
# The chains are stitched by location before the clock tree exists, so most hops join flops on
# different leaf nets. Hold on such a hop carries the 5% derate on the clock path below the point
# where the two clocks part. In run 27 the hops within one leaf net took no hold buffer, and those
# whose clocks part four or more levels up took 6,726 of the 6,799 on scan inputs (446 um2). Once
# the tree stands, each domain's flops are therefore ordered by a walk of its tree and cut again
# into chains of their old lengths, on their old ports. The procs of flow/scan.tcl must be loaded.

# Net one level up the clock tree, through buffers, delay cells and clock gates
proc scan_clock_parent { net } {
  set driver [scan_driver $net]
  if { $driver eq "" || [string match "*dbBTerm*" $driver] } {
    return ""
  }
  set inst [$driver getInst]
  set input [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    return ""
  }
  return [$input getNet]
}

# Flop or port behind an SI pin or a scan_out port, through buffers
proc scan_chain_source { net } {
  set driver [scan_driver $net]
  while { $driver ne "" && ![string match "*dbBTerm*" $driver] } {
    set inst [$driver getInst]
    if { ![scan_is_buffer [[$inst getMaster] getName]] } {
      return $inst
    }
    set driver [scan_driver [[$inst findITerm A] getNet]]
  }
  return $driver
}

# The pin that joins the scan_out path to the last flop's QN net. The walk stops at a net that
# also drives logic, since moving a pin behind it would move that logic too.
proc scan_out_entry { bterm } {
  set load $bterm
  set driver [scan_driver [$bterm getNet]]
  while { $driver ne "" && ![string match "*dbBTerm*" $driver] } {
    set inst [$driver getInst]
    if { ![scan_is_buffer [[$inst getMaster] getName]] || [scan_net_sinks [$load getNet]] > 1 } {
      return $load
    }
    set load [$inst findITerm A]
    set driver [scan_driver [$load getNet]]
  }
  error "scan: [$bterm getName] is not driven by a flop"
}

proc scan_net_sinks { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc scan_distance { point x y } {
  return [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
}

# Depth-first walk of the tree below net. At each net the next item is the nearest of its own
# flops (taken together) and its subtrees, so that a leaf's flops stay together and the walk
# leaves a subtree only when it is done.
proc scan_tree_walk { net } {
  global scan_walk_order scan_walk_point scan_walk_leaf scan_walk_children scan_walk_sum
  set items {}
  if { [info exists scan_walk_leaf($net)] } {
    lappend items leaf
  }
  if { [info exists scan_walk_children($net)] } {
    lappend items {*}$scan_walk_children($net)
  }
  while { [llength $items] > 0 } {
    set best 0
    set best_distance 1e30
    for { set i 0 } { $i < [llength $items] } { incr i } {
      set item [lindex $items $i]
      set key [expr { $item eq "leaf" ? "leaf $net" : $item }]
      lassign $scan_walk_sum($key) count x y
      set distance [scan_distance $scan_walk_point [expr { $x / $count }] [expr { $y / $count }]]
      if { $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    if { $item ne "leaf" } {
      scan_tree_walk $item
      continue
    }
    set flops $scan_walk_leaf($net)
    while { [llength $flops] > 0 } {
      set best 0
      set best_distance 1e30
      for { set i 0 } { $i < [llength $flops] } { incr i } {
        lassign [scan_center [lindex $flops $i]] x y
        set distance [scan_distance $scan_walk_point $x $y]
        if { $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $flops $best]
      set flops [lreplace $flops $best $best]
      lappend scan_walk_order $inst
      set scan_walk_point [scan_center $inst]
    }
  }
}

# Flops in the order of a walk of their clock tree, starting nearest to start
proc scan_tree_order { flops start } {
  global scan_walk_order scan_walk_point scan_walk_leaf scan_walk_children scan_walk_sum
  array unset scan_walk_leaf
  array unset scan_walk_children
  array unset scan_walk_sum
  set parents {}
  set roots {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set net [[$inst findITerm CLK] getNet]
    lappend scan_walk_leaf($net) $inst
    foreach key [list "leaf $net" $net] {
      if { [info exists scan_walk_sum($key)] } {
        lassign $scan_walk_sum($key) count sum_x sum_y
        set scan_walk_sum($key) [list [incr count] [expr { $sum_x + $x }] [expr { $sum_y + $y }]]
      } else {
        set scan_walk_sum($key) [list 1 $x $y]
      }
    }

    # Sums up the tree, each net joined to its parent when first seen
    while { 1 } {
      if { ![dict exists $parents $net] } {
        set parent [scan_clock_parent $net]
        dict set parents $net $parent
        if { $parent eq "" } {
          lappend roots $net
        } else {
          lappend scan_walk_children($parent) $net
        }
      }
      set net [dict get $parents $net]
      if { $net eq "" } {
        break
      }
      if { [info exists scan_walk_sum($net)] } {
        lassign $scan_walk_sum($net) count sum_x sum_y
        set scan_walk_sum($net) [list [incr count] [expr { $sum_x + $x }] [expr { $sum_y + $y }]]
      } else {
        set scan_walk_sum($net) [list 1 $x $y]
      }
    }
  }

  set scan_walk_order {}
  set scan_walk_point $start
  foreach root $roots {
    scan_tree_walk $root
  }
  if { [llength $scan_walk_order] != [llength $flops] } {
    error "scan: the tree walk reached [llength $scan_walk_order] of [llength $flops] flops"
  }
  return $scan_walk_order
}

# Takes out the buffers left driving nothing, and their nets; returns how many buffers went
proc scan_drop_unloaded { net } {
  set removed 0
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return $removed
      }
    }
    set driver [scan_driver $net]
    if { $driver eq "" } {
      odb::dbNet_destroy $net
      return $removed
    }
    set inst [$driver getInst]
    if { ![scan_is_buffer [[$inst getMaster] getName]] } {
      return $removed
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# RESTITCH

proc scan_restitch { report_file } {
  set block [scan_block]
  set chain_count 0
  dict for { domain count } $::scan_chains {
    incr chain_count $count
  }

  # Chains as stitched
  set next {}
  set first {}
  foreach inst [scan_flops] {
    set source [scan_chain_source [[$inst findITerm SI] getNet]]
    if { $source eq "" } {
      error "scan: SI of [$inst getName] is not driven"
    } elseif { [string match "*dbBTerm*" $source] } {
      dict set first [$source getName] $inst
    } else {
      dict set next $source $inst
    }
  }
  set chains {}
  set chained 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set in_port [scan_port scan_in $chain]
    set out_port [scan_port scan_out $chain]
    if { ![dict exists $first [$in_port getName]] } {
      error "scan: scan_in\[$chain\] reaches no SI pin"
    }
    set last [scan_chain_source [$out_port getNet]]
    set inst [dict get $first [$in_port getName]]
    set members [list $inst]
    while { $inst ne $last } {
      if { ![dict exists $next $inst] } {
        error "scan: chain $chain ends at [$inst getName] before reaching scan_out\[$chain\]"
      }
      set inst [dict get $next $inst]
      lappend members $inst
    }
    set first_flop [lindex $members 0]
    dict set chains $chain [dict create domain [scan_clock_domain $first_flop] members $members \
      in_net [[$first_flop findITerm SI] getNet] out_entry [scan_out_entry $out_port] \
      start [scan_center $first_flop]]
    incr chained [llength $members]
  }
  if { $chained != [llength [scan_flops]] } {
    error "scan: $chained of [llength [scan_flops]] scan flops are on the chains"
  }

  # New order by domain
  set old_nets {}
  set chain 0
  set rows {}
  dict for { domain count } $::scan_chains {
    set flops {}
    set lengths {}
    set start ""
    for { set part 0 } { $part < $count } { incr part } {
      set members [dict get $chains [expr { $chain + $part }] members]
      if { [dict get $chains [expr { $chain + $part }] domain] ne $domain } {
        error "scan: chain [expr { $chain + $part }] is not on $domain"
      }
      lappend flops {*}$members
      lappend lengths [llength $members]
      if { $start eq "" } {
        set start [dict get $chains $chain start]
      }
    }
    foreach inst $flops {
      if { [scan_clock_domain $inst] ne $domain } {
        error "scan: [$inst getName] on a $domain chain is clocked by [scan_clock_domain $inst]"
      }
    }
    set ordered [scan_tree_order $flops $start]

    set offset 0
    foreach length $lengths {
      set members [lrange $ordered $offset [expr { $offset + $length - 1 }]]
      incr offset $length
      lappend rows [scan_relink_chain $chain $domain $members [dict get $chains $chain in_net] \
        [dict get $chains $chain out_entry] old_nets]
      incr chain
    }
  }

  set removed 0
  foreach name [lsort -unique $old_nets] {
    incr removed [scan_drop_unloaded [$block findNet $name]]
  }

  # Chain map, as scan_stitch writes it
  set report [open $report_file w]
  puts $report [format "%-6s %-9s %7s  %-s" chain domain length "first flop / last flop"]
  foreach row $rows {
    lassign $row chain domain length first_name last_name
    puts $report [format "%-6s %-9s %7d  %s / %s" $chain $domain $length $first_name $last_name]
  }
  close $report
  utl::report "scan: [llength [scan_flops]] flops in [llength $rows] chains ordered by clock tree, $removed buffers of the old order removed, map in $report_file"
}

proc scan_relink_chain { chain domain members in_net out_entry old_nets_name } {
  upvar $old_nets_name old_nets

  # As in scan_link_chain, the chain must not end on a synchronizer's first stage
  set end [expr { [llength $members] - 1 }]
  while { $end >= 0 && [scan_first_stage [lindex $members $end] $domain] } {
    incr end -1
  }
  if { $end < 0 } {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

  # Old SI nets, cleared once every chain is joined again
  foreach inst $members {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }

  # Each SI straight on its predecessor's QN net
  set net $in_net
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [scan_new_net [$inst getName]_scan_out]
      [$inst findITerm QN] connect $net
    }
  }
  $out_entry disconnect
  $out_entry connect $net

  return [list $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
