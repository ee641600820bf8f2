# ============================================================================
# clock_report.tcl
# Clock arrivals at SRAM pins against the registers
# ============================================================================

# The registers' earliest, mean and latest arrival per corner, then one row
# per SRAM clock pin and corner: its arrival and its lead over the mean, all
# in ns. Clock gates are left out of the register figures, since their pins
# are clocked early by design.
proc report_macro_clocks {path clock} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure $clock] name pins means

  set spread {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend spread $corner $seconds
    }
  }
  set handle [open $path w]
  puts $handle [format "%-44s %-6s %9s %9s %9s" registers corner earliest mean latest]
  dict for {corner values} $spread {
    puts $handle [format "%-44s %-6s %9.3f %9.3f %9.3f" $name $corner \
      [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[dict get $means $corner] * 1e9}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e9}]]
  }
  puts $handle ""
  puts $handle [format "%-44s %-6s %9s %9s %9s" pin corner arrival mean lead]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set name   [$inst getName]/[[$iterm getMTerm] getName]
      set vertex [lindex [[get_pins $name] vertices] 0]
      set found  [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $found $clock]} {
        puts $handle [format "%-44s %-6s %9s" $name - untimed]
        continue
      }
      dict for {corner seconds} [dict get $found $clock] {
        set arrival [expr {$seconds * 1e9}]
        set mean    [expr {[dict get $means $corner] * 1e9}]
        puts $handle [format "%-44s %-6s %9.3f %9.3f %9.3f" $name $corner $arrival $mean [expr {$mean - $arrival}]]
      }
    }
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# The tree builder left the root buffers of some gated branches driving 16
# and 32 sinks, over the kit's fanout limit of 8. Each such net's sinks are
# split by position into groups of at most the limit, one buffer each,
# placed at the group's centre.
proc split_clock_fanout {limit buffer_master} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength $sinks] <= $limit} {
      continue
    }
    set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
    set per    [expr {int(ceil([llength $sinks] / double($groups)))}]
    set sorted [lsort -real -index 1 $sinks]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
      if {[llength $members] == 0} {
        continue
      }
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
                         [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]]
      set name clock_split_$added
      insert_buffer -buffer_cell $buffer_master -net [$net getName] -load_pins $pins \
        -location $location -buffer_name $name -net_name ${name}_net
      [[lindex [lindex $members 0] 0] getNet] setSigType CLOCK
      incr added
    }
    puts "clock fanout: [$net getName] had [llength $sinks] sinks, now $groups buffers"
  }
  return $added
}

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------
# The tree builder hung a few registers straight on an upper tree net, up
# to 310 um from its driver, and their clock slew reached 236 ps against
# the 150 ps limit. A register pin that far from its driver gets a buffer
# of its own beside it.
proc buffer_far_clock_sinks {max_distance buffer_master} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_distance]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $net $iterm $x $y]
      }
    }
  }
  set index 0
  foreach entry $far {
    lassign $entry net iterm x y
    set name clock_far_$index
    insert_buffer -buffer_cell $buffer_master -net [$net getName] \
      -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
    incr index
  }
  puts "clock sinks: $index registers more than $max_distance um from their clock driver buffered"
  return $index
}

# ----------------------------------------------------------------------------
# Partition clock feed
# ----------------------------------------------------------------------------
# The vertex walk reads arrivals as they stand, so timing is brought up to
# date first. Slow corner, in ns.
proc feed_pin_arrival {inst_name pin_name} {
  get_property [get_pins $inst_name/$pin_name] arrival_max_rise
  set vertex [lindex [[get_pins $inst_name/$pin_name] vertices] 0]
  set found  [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $found clk_core slow] * 1e9}]
}

# insert_buffer appends a number to the net name it is given, so a new
# net is found from its load.
proc feed_pin_net {name} {
  set split [string last / $name]
  set inst  [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  return [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
}

# The pad buffers in front of a pin, nearest the pin first.
proc feed_pads {inst_name pin_name} {
  set pads {}
  set net  [feed_pin_net $inst_name/$pin_name]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} {
      break
    }
    lappend pads [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $pads
}

# Each partition pin gets pad buffers beside it, or loses some, until it
# leads the registers' mean arrival by its partition's own latency. On a
# routed database removing a pad stopped the incremental global route
# (GRT-0703), so there a late pin delays the register tree instead, by
# buffers of the delay given, and the other pins get more pads. Returns
# the nets whose wiring changed.
proc retune_partition_feeds {feed_pins pad_buffer pad_delay {root_buffer ""} {root_delay 0.10}} {
  set block   [ord::get_db_block]
  set changed {}
  if {$root_buffer ne "" && [llength $feed_pins] > 0} {
    set mean [mean_clock_arrival clk_core slow]
    set late -1e9
    foreach pin $feed_pins {
      lassign $pin inst_name pin_name pin_lead
      set late [expr {max($late, [feed_pin_arrival $inst_name $pin_name] - ($mean - $pin_lead))}]
    }
    if {$late > $pad_delay / 2} {
      set count [expr {int(ceil($late / $root_delay))}]
      delay_register_tree $count $root_buffer
      foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
        dict set changed [[$iterm getNet] getName] 1
      }
      puts [format "clock feed: latest pin %.3f ns late, %d root delay buffers, register mean %.3f to %.3f ns" \
        $late $count $mean [mean_clock_arrival clk_core slow]]
    }
  }
  foreach pin $feed_pins {
    lassign $pin inst_name pin_name pin_lead
    set mean    [mean_clock_arrival clk_core slow]
    set arrival [feed_pin_arrival $inst_name $pin_name]
    set short   [expr {$mean - $pin_lead - $arrival}]
    set count   [expr {int(floor($short / $pad_delay + 0.5))}]
    set pads    [feed_pads $inst_name $pin_name]
    if {$count < 0} {
      set count [expr {$root_buffer ne "" ? 0 : max($count, -[llength $pads])}]
    }
    puts [format "clock feed: %s/%s arrives %.3f ns, target %.3f ns, %d pads, %+d" \
      $inst_name $pin_name $arrival [expr {$mean - $pin_lead}] [llength $pads] $count]
    if {$count == 0} {
      continue
    }
    lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found pin_x pin_y
    set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 20.0}]]
    for {set added 0} {$added < $count} {incr added} {
      set name clock_pad_[clock_pad_next]
      insert_buffer -buffer_cell $pad_buffer -net [[feed_pin_net $inst_name/$pin_name] getName] \
        -load_pins [get_pins $inst_name/$pin_name] -location $location \
        -buffer_name $name -net_name ${name}_net
      [feed_pin_net $inst_name/$pin_name] setSigType CLOCK
    }
    # remove_buffers strips every buffer when given no name, so each call
    # names one pad. Three chained pads in one call stopped the incremental
    # global route (GRT-0703).
    if {$count < 0} {
      foreach inst [lrange $pads 0 [expr {-$count - 1}]] {
        remove_buffers [$inst getName]
      }
    }
    foreach iterm [[feed_pin_net $inst_name/$pin_name] getITerms] {
      dict set changed [[$iterm getNet] getName] 1
      set inst [$iterm getInst]
      if {[string match clock_pad_* [$inst getName]]} {
        dict set changed [[[$inst findITerm A] getNet] getName] 1
      }
    }
  }
  return [dict keys $changed]
}

proc clock_pad_next {} {
  set index 0
  while {[[ord::get_db_block] findInst clock_pad_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# Each partition clock pin with the registers' mean arrival from it at the
# slow corner, which the partition's abstract gives.
proc partition_clock_pins {hardened root_dir} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $hardened} {
      continue
    }
    set handle [open $root_dir/build/$master/abstract/${master}_clock_slow.txt]
    set lead   [lindex [read $handle] 1]
    close $handle
    lappend pins [list [$inst getName] clk_core $lead]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Slow clock sinks
# ----------------------------------------------------------------------------
# After extraction a gated branch's leaf net carried 170 fF of detoured
# wire, and four registers 110 to 140 um from its driver saw 164 ps of
# clock slew at the typical corner against the 150 ps limit; 208 ps at the
# slow corner. A register whose clock slew at the slow corner exceeds the
# value given gets a buffer of its own beside it.
proc buffer_slow_clock_sinks {max_slew buffer_master} {
  set block [ord::get_db_block]
  set slow  {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max_rise] > $max_slew} {
        lassign [$iterm getAvgXY] found x y
        lappend slow [list $net $iterm $pin $x $y]
      }
    }
  }
  set index 0
  foreach entry $slow {
    lassign $entry net iterm pin x y
    set name clock_slew_$index
    insert_buffer -buffer_cell $buffer_master -net [$net getName] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
    incr index
  }
  puts "clock sinks: $index registers over $max_slew ns of clock slew buffered"
  return $index
}

# Buffers between the clock port and the register tree's root, which
# delay every register and SRAM tap but no partition pin. The port's loads
# other than the partition trunk are the tree's root.
proc delay_register_tree {count buffer_master} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm clk_core] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[string match clock_trunk_* [[$iterm getInst] getName]]} {
      continue
    }
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set index 0
  for {set added 0} {$added < $count} {incr added} {
    while {[$block findInst clock_root_delay_$index] ne "NULL"} {
      incr index
    }
    set name clock_root_delay_$index
    insert_buffer -buffer_cell $buffer_master -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
      -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net
    [feed_pin_net [get_full_name [lindex $loads 0]]] setSigType CLOCK
  }
}

# Clock sinks below a net, through its buffers.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || ![string match {*_buf_*} [$master getName]]} {
      lappend sinks $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# The nearest tap within the window of a target arrival, else the nearest
# in arrival within reach.
proc best_tap {taps target pin_x pin_y window reach} {
  set best {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set error    [expr {abs($arrival - $target)}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {$error <= $window ? $distance : 1e9 + $error}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $x $y]
    }
  }
  return $best
}
