# ============================================================================
# liard_csm_setup_eco.tcl
# Top port registers: far-sink clock buffers behind late ones
# ============================================================================

# Sign-off holds each port register of a clock within 0.5 ns of the mean
# arrival of all the clock's registers at the slow corner. The far-sink
# buffers of the tree and eco stages (buffer_far_clock_sinks) stand beside
# their register and add their own delay, which put four gain_word
# registers of u_slice1 and u_slice2 0.653 ns after that mean in
# top-signoff-18. A far-sink buffer that clocks a port register more than
# 0.35 ns after that mean on this stage's extraction is removed, and the
# register takes the leaf buffer's net; port registers more than 0.35 ns
# before it are delayed. The 0.15 ns left to the limit covers the
# difference between this extraction and sign-off's (0.08 ns on
# top-route-16). This runs after the setup rounds, in a session of its own.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl
source $flow_dir/reroute.tcl

set ::clock_tree_built 1
load_stage 7_4_setup_eco
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_4_setup_eco_$corner.spef
}
set_propagated_clock [all_clocks]

# clk_core register clock pins by name
proc register_clock_pins {} {
  set registers {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set registers [get_full_name $pin] $pin
  }
  return $registers
}

# Port registers: clk_core registers that drive a functional output port
# through buffers and inverters alone.
proc port_clock_pins {} {
  set registers [register_clock_pins]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    # scan outputs are held out of the functional mode
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst   [[$net getFirstOutput] getInst]
      set master [[$inst getMaster] getName]
      # the database escapes the brackets that the timer's names carry bare
      set name   [string map {\\ {}} [$inst getName]]/CLK
      if {[dict exists $registers $name]} {
        dict set found $name [dict get $registers $name]
        break
      }
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $found
}

# Slow-corner clock arrival of each register and their mean, in ns
proc clock_arrivals {pins} {
  set arrivals {}
  set total 0.0
  dict for {name pin} $pins {
    # the search is lazy: the property brings this pin's arrival up to date
    get_property $pin arrival_max_rise
    set vertex  [lindex [$pin vertices] 0]
    set found   [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found clk_core slow]} {
      puts "port_skew: $name has no clk_core arrival"
      continue
    }
    set arrival [expr {[dict get $found clk_core slow] * 1e9}]
    dict set arrivals $name $arrival
    set total [expr {$total + $arrival}]
  }
  return [list $arrivals [expr {$total / [dict size $arrivals]}]]
}

set margin 0.35
set pins [port_clock_pins]
lassign [clock_arrivals $pins] arrivals port_mean
lassign [clock_arrivals [register_clock_pins]] unused mean
puts [format "port_skew: %d port registers, %d with an arrival, mean %.3f ns; mean of all clk_core registers %.3f ns" \
  [dict size $pins] [dict size $arrivals] $port_mean $mean]

# ----------------------------------------------------------------------------
# Far-sink buffers behind late port registers
# ----------------------------------------------------------------------------
set block   [ord::get_db_block]
set removed {}
set merged  {}
set before  [cell_states]
global_route -start_incremental
dict for {name arrival} $arrivals {
  if {$arrival - $mean <= $margin} {
    continue
  }
  set iterm  [sta::sta_to_db_pin [dict get $pins $name]]
  set net    [$iterm getNet]
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  puts [format "port_skew: %s at %+.3f ns, clocked by %s" $name [expr {$arrival - $mean}] [$buffer getName]]
  if {![string match clock_far_* [$buffer getName]] || [llength [$net getITerms]] != 2} {
    continue
  }
  set source [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $source
  lappend removed [$buffer getName]
  lappend merged [$source getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
puts "port_skew: [llength $removed] far-sink buffers removed ($removed)"

# ----------------------------------------------------------------------------
# Detoured nets
# ----------------------------------------------------------------------------
# The eco stage's buffer_ports put a second input buffer in front of the
# port buffer of apb_pwdata[8]. With no free site beside the west-edge pin
# it was legalized 737 um away beside the APB bridge, and the incremental
# route laid the port net over 5,810 um for pins 736 um apart (relayout-4):
# 727 fF on the port against the 600 fF limit. Routed again to the same
# buffer, it took the same detour. Nets routed more than twice their pins'
# span plus 200 um are routed again with the edits below; on an input port
# net whose buffer only drives another buffer, that stacked buffer is taken
# out first, so the port drives the buffer that the route stage reached.
set detoured {}
foreach line [split [exec env DATABASE=$out_dir/7_4_setup_eco.odb \
    openroad -python -no_init -no_splash -exit $flow_dir/liard_csm_setup_eco_detours.py] \n] {
  if {[lindex $line 0] eq "detour"} {
    lassign $line unused name length span
    puts [format "detour: %s routed %.1f um for pins %.1f um apart" $name $length $span]
    lappend detoured $name
  }
}

# loads of a net, antenna diodes aside
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne [lindex $::kit(antenna_cell) 0]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set unstacked 0
foreach name $detoured {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    continue
  }
  set loads [net_loads $net]
  if {[llength $loads] != 1} {
    continue
  }
  set stacked [[lindex $loads 0] getInst]
  set output  [[$stacked findITerm X] getNet]
  set next    [net_loads $output]
  if {![string match sg13g2_buf_* [[$stacked getMaster] getName]] || [llength $next] != 1 ||
      ![string match sg13g2_buf_* [[[[lindex $next 0] getInst] getMaster] getName]]} {
    continue
  }
  puts "detour: [$stacked getName] taken out of $name, which now drives [[[lindex $next 0] getInst] getName]"
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $stacked} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $stacked
  odb::dbNet_destroy $output
  incr unstacked
}
puts "detour: [llength $detoured] nets routed again, $unstacked stacked input buffers taken out"

# ----------------------------------------------------------------------------
# Delay in front of early port registers
# ----------------------------------------------------------------------------
# Port registers more than 0.35 ns before the mean get two buffers in
# front of them on their leaf net, about 0.28 ns.
set early {}
dict for {name arrival} $arrivals {
  if {$mean - $arrival <= $margin} {
    continue
  }
  set iterm [sta::sta_to_db_pin [dict get $pins $name]]
  dict lappend early [[$iterm getNet] getName] [dict get $pins $name]
}
set delayed 0
dict for {net_name loads} $early {
  set x 0.0
  set y 0.0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set location [list [ord::dbu_to_microns [expr {round($x / [llength $loads])}]] \
                     [ord::dbu_to_microns [expr {round($y / [llength $loads])}]]]
  set net $net_name
  for {set stage 0} {$stage < 2} {incr stage} {
    set name port_delay_[incr delayed]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net
    set net [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
    [[ord::get_db_block] findNet $net] setSigType CLOCK
  }
  puts "port_skew: [llength $loads] early port registers on $net_name behind two buffers"
}
legalize_changed $before
lassign [unroute_changed $before [concat $merged $detoured]] nets cells
puts "port_skew: $delayed delay buffers added, $nets nets rerouted"
global_route -end_incremental

if {$nets > 0} {
  set markers [route_changed $out_dir/reports/7_4_setup_eco.drc $out_dir/reports/7_4_setup_eco.antenna]
  puts "port_skew: $markers router violations"
}
save_stage 7_4_setup_eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set ::env(EXTRACT_STAGE) 7_4_setup_eco
exec openroad -no_init -no_splash -exit $flow_dir/extract_corners.tcl >& $out_dir/logs/setup_eco_port_extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_4_setup_eco_$corner.spef
}
set_propagated_clock [all_clocks]
set pins [port_clock_pins]
lassign [clock_arrivals $pins] arrivals port_mean
lassign [clock_arrivals [register_clock_pins]] unused mean
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
puts [format "port_skew: port registers from %.3f to %+.3f ns about the registers' mean on the new extraction" \
  [expr {$earliest - $mean}] [expr {$latest - $mean}]]
foreach name [lsort [dict keys $arrivals]] {
  puts [format "port_skew:   %-44s %+.3f" $name [expr {[dict get $arrivals $name] - $mean}]]
}

set test_pins [get_ports -quiet {scan_en test_mode}]
set_case_analysis 0 $test_pins
puts "port_skew: functional slack on its own extraction"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set handle [open $out_dir/reports/7_4_setup_eco.round w]
puts $handle [format "%.3f %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $handle
unset_case_analysis $test_pins
report_clock_skew -setup -digits 3 >  $out_dir/reports/7_4_setup_eco.skew
report_macro_clocks $out_dir/reports/7_4_setup_eco.sram clk_core
report_stage 7_4_setup_eco
