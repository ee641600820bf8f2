# ============================================================================
# liard_csm_cts.tcl
# Top clock gates hung on earlier register-tree taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
load_stage 6_cts
set_dont_use $::kit(dont_use)
estimate_parasitics -placement
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Late gated branches
# ----------------------------------------------------------------------------
# The tree builder gives the loop slices' clock gates a tree of their own
# from the clock port and balances their clock pins, not their registers,
# with the register tree. The gate and its branch then come on top: on the
# first tree the gated registers lagged the register mean by up to
# 0.59 ns, and by 1.6 ns after extraction over that tree's 6 mm wires,
# which cost csm_maf's third stage its setup slack. The stage's own
# gated-branch step only delays gates that lead. Every gate here is hung
# instead, through a buffer of its own, on the register-tree net near it
# whose driver arrives earlier by the lag, and moved in later measured
# rounds while it lags by more than the tap window.
set tap_buffer       sg13g2_buf_8
set tap_buffer_delay 0.15
set tap_window       0.12
set tap_reach        1500.0

proc iterm_arrival {iterm} {
  return [feed_pin_arrival [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc gate_lag {gate} {
  set arrivals {}
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    lappend arrivals [iterm_arrival $sink]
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

# Buffers of the gates' own tree left without a load.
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
    puts "gate_taps: [$inst getName] removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc settle_clock_placement {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 400
  detailed_placement
  estimate_parasitics -placement
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::kit(clock_gate)} {
    lappend gates $inst
  }
}
puts "gate_taps: [llength $gates] clock gates"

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

# A gate gets its tap buffer in the first round. Later rounds move the
# buffer's input to a net earlier by the lag still measured, near the
# buffer, so that the wire to the gate stays as it is.
set reach [ord::microns_to_dbu $tap_reach]
set index 0
foreach round {1 2 3 4} {
  set taps  [register_taps]
  set moved 0
  foreach gate $gates {
    set lag [gate_lag $gate]
    set tap_inst [tap_buffer_of $gate]
    if {$round > 1 && ($lag <= $tap_window || $tap_inst eq "")} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    if {$tap_inst eq ""} {
      set target [expr {[iterm_arrival $clock_pin] - $lag - $tap_buffer_delay}]
      lassign [$clock_pin getAvgXY] found pin_x pin_y
    } else {
      set input  [$tap_inst findITerm A]
      set target [expr {[iterm_arrival $input] - $lag}]
      lassign [$input getAvgXY] found pin_x pin_y
    }
    set best [best_tap $taps $target $pin_x $pin_y $tap_window $reach]
    if {$best eq ""} {
      error "gate_taps: no register-tree net within $tap_reach um of [$gate getName]"
    }
    lassign $best cost net arrival x y
    puts [format "gate_taps: round %d, %s lags by %.3f ns, on %s (target %.3f ns, driver arrival %.3f ns, %.0f um away)" \
      $round [$gate getName] $lag [$net getName] $target $arrival \
      [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]

    if {$tap_inst eq ""} {
      set old_net [$clock_pin getNet]
      set buffer  [odb::dbInst_create $block [$db findMaster $tap_buffer] gate_clock_buffer_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block gate_clock_$index]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $clock_pin disconnect
      $clock_pin connect $branch
      remove_unloaded_clock_buffers $old_net
      incr index
    } else {
      set old_net [$input getNet]
      $input disconnect
      $input connect $net
      remove_unloaded_clock_buffers $old_net
    }
    incr moved
  }
  puts "gate_taps: round $round moved $moved gates"
  if {$moved == 0} {
    break
  }
  settle_clock_placement
}

foreach gate $gates {
  puts [format "gate_taps: %s registers lag the register mean by %.3f ns" [$gate getName] [gate_lag $gate]]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# As after the tree: setup with margin, then hold.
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
