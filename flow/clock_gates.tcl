# CLOCK GATE CLONES
# A gate that clocks hundreds of flops needs a subtree of its own, and the tree builder then pads
# every ungated register to the gated branches' delay. Each gate is split into copies of at most
# $limit sinks, grouped by location, so that the gates sit at the leaves of the tree.
proc clone_clock_gates { limit } {
  set block [ord::get_db_block]
  set cloned 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match ICG* [$master getName]] } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if { $net == "NULL" } {
      continue
    }

    # sinks with their places
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [llength $sinks]
    if { $count <= $limit } {
      continue
    }

    # columns by x, then groups by y inside each column
    set groups [expr { ($count + $limit - 1) / $limit }]
    set columns [expr { max(1, int(round(sqrt($groups)))) }]
    set per_column [expr { ($count + $columns - 1) / $columns }]
    set sinks [lsort -integer -index 1 $sinks]
    set clusters {}
    for { set column 0 } { $column < $columns } { incr column } {
      set members [lrange $sinks [expr { $column * $per_column }] [expr { ($column + 1) * $per_column - 1 }]]
      set members [lsort -integer -index 2 $members]
      set rows [expr { ([llength $members] + $limit - 1) / $limit }]
      if { $rows == 0 } {
        continue
      }
      set per_row [expr { ([llength $members] + $rows - 1) / $rows }]
      for { set row 0 } { $row < $rows } { incr row } {
        lappend clusters [lrange $members [expr { $row * $per_row }] [expr { ($row + 1) * $per_row - 1 }]]
      }
    }

    # one copy for every cluster but the first, placed at its centre
    set clock_net [[$inst findITerm CLK] getNet]
    set enable_net [[$inst findITerm ENA] getNet]
    set test_net [[$inst findITerm SE] getNet]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set clone [odb::dbInst_create $block $master "[$inst getName]_clone$index"]
      [$clone findITerm CLK] connect $clock_net
      [$clone findITerm ENA] connect $enable_net
      [$clone findITerm SE] connect $test_net
      set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
      [$clone findITerm GCLK] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $clone_net
        incr sum_x $x
        incr sum_y $y
      }
      set size [llength $cluster]
      $clone setLocation [expr { $sum_x / $size }] [expr { $sum_y / $size }]
      $clone setPlacementStatus PLACED
      incr cloned
    }

    # The first cluster keeps the gate, which moves to its centre unless the floorplan fixed it
    if { [$inst getPlacementStatus] == "PLACED" } {
      set sum_x 0
      set sum_y 0
      foreach sink [lindex $clusters 0] {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set size [llength [lindex $clusters 0]]
      $inst setLocation [expr { $sum_x / $size }] [expr { $sum_y / $size }]
    }
  }
  utl::report "clock gates cloned: $cloned copies of at most $limit sinks"
}
