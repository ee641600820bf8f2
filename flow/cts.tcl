# ============================================================================
# cts.tcl
# Clock tree, SRAM clock skew and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl

load_stage 5_place
set_dont_use $::kit(dont_use)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The clock pins of SRAMs and partitions stay off the tree and are hung on
# an earlier tap once it is built. The tree builder would otherwise balance
# them with the registers, and it ignores a set_clock_latency on a pin.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. The root is buffered every 200 um along its trunk; at
# 100 um the partition's tree was 13 buffers and 2.1 ns deep.
set_propagated_clock [all_clocks]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf                     $::kit(clock_root) \
  -buf_list                     $::kit(clock_buffers) \
  -sink_clustering_enable \
  -sink_clustering_size         $::kit(max_fanout) \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     200 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr                    none

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The tree builder takes a clock gate for a sink of a tree of its own and
# sets each gate's clock pin ahead of the free registers by delay buffers
# on that tree, as far as its balancer estimates the gate's own branch.
# Right after the builder the gated registers sat -0.32 to +0.19 ns from
# the free registers' mean on the partition and -0.11 to +0.48 ns on the
# top (cts-trial-1). A gate whose registers lead gets buffers of the delay
# given ahead of its clock pin. A gate whose registers lag is hung instead,
# through a tap buffer of its own, on the register-tree net near it whose
# driver arrives earlier by the lag, and the buffers of the gates' tree
# left without a load are removed. Later rounds measure again: a gate
# that still lags moves its tap buffer's input to a net earlier by what
# is left, near the buffer, so that the wire to the gate stays as it is.
set gate_buffer       sg13g2_buf_4
set gate_buffer_delay 0.11
set gate_buffer_limit 4
set tap_buffer        sg13g2_buf_8
set tap_buffer_delay  0.15
set tap_window        0.12
set tap_reach         1500.0

proc iterm_arrival {iterm} {
  return [feed_pin_arrival [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Gated registers' mean against the free registers' mean, slow corner.
proc gate_lag {gate} {
  set arrivals {}
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    lappend arrivals [iterm_arrival $sink]
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$mean - [mean_clock_arrival clk_core slow]}]
}

# Register-tree nets, with their driver's arrival and place.
proc register_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *clk_core_regs* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::kit(clock_buffers) && [[$inst getMaster] getName] ne $::kit(clock_root)} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net [iterm_arrival $driver] $x $y]
  }
  return $taps
}

# Buffers of the gates' tree left without a load.
proc remove_unloaded_clock_buffers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {*_buf_*} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst  [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The tap buffer on a gate's clock path, if it has one.
proc tap_buffer_of {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match gate_clock_buffer_* [$inst getName]]} {
      return $inst
    }
    if {![string match {*_buf_*} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc delay_gate {gate count name_prefix} {
  global gate_buffer
  set clock_pin [$gate findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set index 0} {$index < $count} {incr index} {
    set name ${name_prefix}_$index
    insert_buffer -buffer_cell $gate_buffer -net [[$clock_pin getNet] getName] \
      -load_pins [get_pins [$gate getName]/CLK] -location $location \
      -buffer_name $name -net_name ${name}_net
  }
}

proc tap_gate {gate lag taps} {
  global tap_buffer tap_buffer_delay tap_window tap_reach
  set block     [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set tap_inst  [tap_buffer_of $gate]
  if {$tap_inst eq ""} {
    set target [expr {[iterm_arrival $clock_pin] - $lag - $tap_buffer_delay}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
  } else {
    set input  [$tap_inst findITerm A]
    set target [expr {[iterm_arrival $input] - $lag}]
    lassign [$input getAvgXY] found pin_x pin_y
  }
  set best [best_tap $taps $target $pin_x $pin_y $tap_window [ord::microns_to_dbu $tap_reach]]
  if {$best eq ""} {
    error "cts: no register-tree net within $tap_reach um of [$gate getName]"
  }
  lassign $best cost net arrival x y
  puts [format "cts: %s lags by %.3f ns, on %s (target %.3f ns, driver arrival %.3f ns, %.0f um away)" \
    [$gate getName] $lag [$net getName] $target $arrival \
    [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]

  if {$tap_inst eq ""} {
    set index 0
    while {[$block findInst gate_clock_buffer_$index] ne "NULL"} {
      incr index
    }
    set old_net [$clock_pin getNet]
    set buffer  [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] gate_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block gate_clock_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $clock_pin disconnect
    $clock_pin connect $branch
    remove_unloaded_clock_buffers $old_net
  } else {
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    remove_unloaded_clock_buffers $old_net
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::kit(clock_gate)} {
    lappend gates $inst
  }
}
puts "cts: [llength $gates] clock gates"

# Taps are odb edits, so the estimate is renewed before delay buffers go
# in; insert_buffer stopped on the stale one (EST-0104).
foreach round {1 2 3 4} {
  set taps    [register_taps]
  set lags    {}
  foreach gate $gates {
    lappend lags [gate_lag $gate]
  }
  set changed 0
  foreach gate $gates lag $lags {
    if {$lag ne "" && $lag > $tap_window} {
      tap_gate $gate $lag $taps
      incr changed
    }
  }
  global_connect
  estimate_parasitics -placement
  foreach gate $gates lag $lags {
    if {$lag eq "" || $lag > $tap_window} {
      continue
    }
    set count [expr {min($gate_buffer_limit, int(-$lag / $gate_buffer_delay + 0.5))}]
    if {$count > 0} {
      delay_gate $gate $count gate_delay_${round}_[lsearch $gates $gate]
      puts [format "cts: %s registers lead by %.3f ns, %d buffers" [$gate getName] [expr {-$lag}] $count]
      incr changed
    }
  }
  puts "cts: round $round changed $changed gates"
  if {$changed == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  repair_clock_wires 400
  detailed_placement
  estimate_parasitics -placement
}
foreach gate $gates {
  set lag [gate_lag $gate]
  if {$lag ne ""} {
    puts [format "cts: %s registers lag the register mean by %.3f ns" [$gate getName] $lag]
  }
}

set split [split_clock_fanout $::kit(max_fanout) $::kit(clock_root)]
incr split [buffer_far_clock_sinks 150.0 sg13g2_buf_4]
if {$split > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each SRAM is clocked about 0.7 ns ahead of the registers' mean arrival at
# the slow corner. A pin gets a buffer of its own on the tree net whose
# driver arrives nearest its target: the nearest such net within the
# window, else the best one within reach.
set sram_lead        0.70
set tap_buffer       sg13g2_buf_8
set tap_buffer_delay 0.15
set tap_window       0.12
set tap_reach       1500.0
set db               [ord::get_db]

set register_mean [mean_clock_arrival clk_core slow]
puts [format "cts: register mean arrival %.3f ns" $register_mean]

# Tree nets that may take a tap, with their driver's arrival and place.
# Pads of the partition feed may later be removed, and the nets of SRAM
# tap branches feed only SRAMs.
proc tree_taps {} {
  set block [ord::get_db_block]
  set taps  {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master getName] ni $::kit(clock_buffers) && [$master getName] ne $::kit(clock_root)} {
      continue
    }
    if {[string match clock_pad_* [$inst getName]] ||
        [string match clock_feed_* [$inst getName]] ||
        [string match macro_clock_buffer_* [$inst getName]]} {
      continue
    }
    set register_sink 0
    foreach sink [clock_sinks $net] {
      if {![[[$sink getInst] getMaster] isBlock]} {
        set register_sink 1
        break
      }
    }
    if {!$register_sink} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net [get_property $pin arrival_max_rise] $x $y]
  }
  return $taps
}

set taps [tree_taps]
puts "cts: [llength $taps] tree nets are candidate taps"

set index 0
set reach [ord::microns_to_dbu $tap_reach]
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name
  set inst   [$block findInst $inst_name]
  if {[[$inst getMaster] getName] in $hardened} {
    continue
  }
  set iterm  [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set tap_target [expr {$register_mean - $sram_lead - $tap_buffer_delay}]

  set best [best_tap $taps $tap_target $pin_x $pin_y $tap_window $reach]
  if {$best eq ""} {
    error "cts: no tree net within $tap_reach um of $inst_name/$pin_name"
  }
  lassign $best cost net arrival x y
  puts [format "cts: %s/%s on %s (target %.3f ns, driver arrival %.3f ns, %.0f um away)" \
    $inst_name $pin_name [$net getName] $tap_target $arrival \
    [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]

  set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] macro_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block macro_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $iterm connect $branch
  incr index
}

# A tap far from its pin gets repeaters on the way.
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_wires 400
detailed_placement
estimate_parasitics -placement

# The tap's repeaters and wire made the SRAM pins 0.28 to 0.45 ns later
# than their target on the first routed partition. A pin still later than
# the window moves its tap to a tree net earlier by that much, once.
set moved 0
foreach inst [$block getInsts] {
  if {![string match macro_clock_buffer_* [$inst getName]]} {
    continue
  }
  set input   [$inst findITerm A]
  set sinks   [clock_sinks [[$inst findITerm X] getNet]]
  set sram    [lindex $sinks 0]
  if {[llength $sinks] != 1} {
    continue
  }
  set arrival [feed_pin_arrival [[$sram getInst] getName] [[$sram getMTerm] getName]]
  set late    [expr {$arrival - ($register_mean - $sram_lead)}]
  if {$late <= $tap_window} {
    continue
  }
  if {$moved == 0} {
    set taps [tree_taps]
  }
  set old_net [$input getNet]
  set old_arrival [get_property [get_pins [[[$old_net getFirstOutput] getInst] getName]/[[[$old_net getFirstOutput] getMTerm] getName]] arrival_max_rise]
  lassign [$sram getAvgXY] found pin_x pin_y
  set best [best_tap $taps [expr {$old_arrival - $late}] $pin_x $pin_y $tap_window $reach]
  if {$best eq "" || [lindex $best 1] eq $old_net} {
    continue
  }
  lassign $best cost net arrival x y
  puts [format "cts: %s late by %.3f ns, tap moved from %s to %s (driver arrival %.3f ns)" \
    [[$sram getInst] getName]/[[$sram getMTerm] getName] $late [$old_net getName] [$net getName] $arrival]
  $input disconnect
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $input connect $net
  incr moved
}
puts "cts: $moved SRAM taps moved"
if {$moved > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_clock_wires 400
  detailed_placement
  estimate_parasitics -placement
}
set register_mean [mean_clock_arrival clk_core slow]
foreach inst [$block getInsts] {
  if {[string match macro_clock_buffer_* [$inst getName]]} {
    set sram [lindex [clock_sinks [[$inst findITerm X] getNet]] 0]
    set arrival [feed_pin_arrival [[$sram getInst] getName] [[$sram getMTerm] getName]]
    puts [format "cts: %s/%s leads the register mean by %.3f ns" \
      [[$sram getInst] getName] [[$sram getMTerm] getName] [expr {$register_mean - $arrival}]]
  }
}

# ----------------------------------------------------------------------------
# Partition clock feed
# ----------------------------------------------------------------------------
# A partition's registers are clocked its own insertion delay after its
# pin, which its abstract gives, so the pin leads the top's registers by
# that much. Taps on the tree's own nets left the end partitions' pins 0.7
# to 1.6 ns short of that lead (top-route-1): near the strip's ends no tree
# net is early enough. Each partition pin is fed instead from a trunk of
# clock buffers along the strip's top rows, from the clock port, and padded
# with buffers beside the pin up to its target. A pin that arrives late
# even unpadded delays the whole register tree at its root instead. The
# feed comes after the tree's repeaters, which at 400 um would split the
# trunk's spans and add 0.3 ns to the east pins. Over
# the 6.3 mm to the east partition's pin, buf_8 every 250 um arrived at
# 4.20 ns, buf_16 every 400 um at 3.27 and every 600 um at 3.11 ns.
set trunk_buffer  $::kit(trunk_buffer)
set trunk_spacing 600.0
set pad_buffer    sg13g2_buf_4
set root_buffer   sg13g2_buf_8

proc feed_pin_position {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc feed_create_buffer {master name x y input} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

# Register tree delayed at its root while any pin is late.
proc feed_lateness {pins} {
  set mean [mean_clock_arrival clk_core slow]
  set late -1e9
  foreach pin $pins {
    lassign $pin inst_name pin_name pin_lead
    set late [expr {max($late, [feed_pin_arrival $inst_name $pin_name] - ($mean - $pin_lead))}]
  }
  return $late
}

set feed_pins [partition_clock_pins $hardened $root_dir]
if {[llength $feed_pins] > 0} {
  set port       [$block findBTerm clk_core]
  set port_net   [$port getNet]
  set port_box   [$port getBBox]
  set port_x     [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

  # Trunk along the strip's top rows, under the partitions' clock pins.
  set trunk_x  [expr {$port_x + [ord::microns_to_dbu 30.0]}]
  set trunk_y  0
  set trunk_end 0
  foreach pin $feed_pins {
    lassign [feed_pin_position {*}[lrange $pin 0 1]] x y
    set trunk_y   [expr {$y - [ord::microns_to_dbu 20.0]}]
    set trunk_end [expr {max($trunk_end, $x)}]
  }
  set step   [ord::microns_to_dbu $trunk_spacing]
  set trunk  {}
  set input  $port_net
  for {set x $trunk_x} {$x <= $trunk_end} {incr x $step} {
    set input [feed_create_buffer $trunk_buffer clock_trunk_[llength $trunk] $x $trunk_y $input]
    lappend trunk [list $input $x]
  }
  puts "cts: partition clock trunk of [llength $trunk] buffers"

  set index 0
  foreach pin $feed_pins {
    lassign $pin inst_name pin_name
    lassign [feed_pin_position $inst_name $pin_name] pin_x pin_y
    set source [lindex $trunk 0 0]
    foreach stage $trunk {
      if {[lindex $stage 1] <= $pin_x} {
        set source [lindex $stage 0]
      }
    }
    set iterm  [[$block findInst $inst_name] findITerm $pin_name]
    set branch [feed_create_buffer $trunk_buffer clock_feed_$index $pin_x $trunk_y $source]
    $iterm connect $branch
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  for {set round 0} {$round < 3} {incr round} {
    set late [feed_lateness $feed_pins]
    puts [format "cts: feed round %d, latest partition pin %.3f ns past its target" $round $late]
    if {$late <= -0.05} {
      break
    }
    set before [mean_clock_arrival clk_core slow]
    set count  [expr {int(ceil(($late + 0.10) / 0.10))}]
    delay_register_tree $count $root_buffer
    detailed_placement
    estimate_parasitics -placement
    puts [format "cts: %d root delay buffers, register mean %.3f to %.3f ns" \
      $count $before [mean_clock_arrival clk_core slow]]
  }

  # Pads beside each pin, in two rounds, each measured.
  set pad_delay 0.13
  foreach round {1 2} {
    if {[llength [retune_partition_feeds $feed_pins $pad_buffer $pad_delay]] == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # Both corners are set only on extracted wires, in the eco and hold
  # stages. On the placement estimate the fast corner's offsets read -0.25
  # to +0.34 ns (cts-trial-1), and pads added here cannot be removed later.
  foreach pin $feed_pins offset [feed_offsets $feed_pins] {
    puts [format "cts: %s/%s offset slow %+.3f fast %+.3f ns" [lindex $pin 0] [lindex $pin 1] {*}$offset]
  }
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

report_cts -out_file $out_dir/reports/6_cts.cts
report_macro_clocks $out_dir/reports/6_cts_pre_repair.sram clk_core
report_clock_skew -setup -digits 3 >  $out_dir/reports/6_cts_pre_repair.skew
report_clock_skew -hold  -digits 3 >> $out_dir/reports/6_cts_pre_repair.skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup reads worse at global route than here, so setup is repaired with
# margin. A hold margin of 0.03 ns was used up by sign-off on this kit.
repair_timing -setup -setup_margin $::flow(setup_margin_cts) -sequence "unbuffer,sizeup,swap,clone,split"
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $::flow(hold_margin)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_skew -setup -digits 3 >  $out_dir/reports/6_cts.skew
report_clock_skew -hold  -digits 3 >> $out_dir/reports/6_cts.skew
report_macro_clocks $out_dir/reports/6_cts.sram clk_core
report_stage 6_cts
save_stage 6_cts
