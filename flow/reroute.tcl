# ============================================================================
# reroute.tcl
# Legalizing and rerouting an edited routed database
# ============================================================================

# Each cell's master, place and the net on each of its pins, so that the
# nets of every cell that an edit adds, resizes or moves, and every net that
# a pin swap or a new buffer moves between pins, can be rerouted.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $states
}

# Cells whose master and place the edit left alone are locked around
# legalization, so that only new and resized cells move.
proc legalize_changed {before} {
  set block  [ord::get_db_block]
  set states [cell_states]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lrange [dict get $before $name] 0 2] eq [lrange [dict get $states $name] 0 2]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The wires of every net of an added, changed or moved cell, of every net
# that gained or lost a pin of an unchanged cell, and of the nets named, are
# removed for the incremental route to lay again. Repair's pin swaps move
# nets between the inputs of a cell that keeps its master and place; their
# old wires would otherwise stay as opens. Returns the count of nets and of
# cells.
proc unroute_changed {before extra_nets} {
  set block   [ord::get_db_block]
  set after   [cell_states]
  set touched {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $state 0 2]} {
      foreach old_net [lindex [dict get $before $name] 3] new_net [lindex $state 3] {
        if {$old_net eq $new_net} {
          continue
        }
        foreach net_name [list $old_net $new_net] {
          set net [$block findNet $net_name]
          if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net_name $net
          }
        }
      }
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list [dict size $touched] [expr {[dict size $after] - [dict size $before]}]]
}

# Detailed route, then a diode on every net within 30% of the antenna
# limit and a second detailed route: sign-off found three nets up to 1.35
# times over the ratio where the route stage's own check found none. A net
# still over the limit after that (one in the top's hold stage, at 226
# against 200) gets up to two more rounds. Returns the router's marker
# count.
proc route_changed {drc_report antenna_report} {
  set route_arguments [list \
    -output_drc          $drc_report \
    -drc_report_iter_step 10 \
    -verbose             1]
  detailed_route {*}$route_arguments
  set diode [lindex $::kit(antenna_cell) 0]
  repair_antennas $diode -iterations 1 -ratio_margin 30
  detailed_route {*}$route_arguments
  check_antennas -report_file $antenna_report
  for {set round 0} {$round < 2 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas $diode -iterations 1 -ratio_margin 30
    detailed_route {*}$route_arguments
    check_antennas -report_file $antenna_report
  }

  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# A net that bears an instance's name stops a Verilog reader, and a SPEF
# read back gives such a net no parasitics. The first partition trunk named
# its nets after their buffers; the tree stage now names them apart.
proc rename_clashing_nets {} {
  set block   [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "net $name shares an instance's name, and ${name}_net is taken"
    }
    $net rename ${name}_net
    incr renamed
  }
  return $renamed
}
