# ============================================================================
# liard_csm_setup_eco.tcl
# Top port registers: far-sink clock buffers behind late ones
# ============================================================================

# Sign-off holds the port registers of a clock within 0.5 ns of their mean
# arrival at the slow corner. The far-sink buffers of the tree and eco
# stages (buffer_far_clock_sinks) stand beside their register and add
# their own delay, which put four gain_word registers of u_slice1 and
# u_slice2 0.653 ns after the mean in top-signoff-18. A far-sink buffer
# that clocks a port register more than 0.30 ns after the mean on this
# stage's extraction is removed, and the register takes the leaf buffer's
# net. This runs after the setup rounds, in a session of its own.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl
source $flow_dir/reroute.tcl

set ::clock_tree_built 1
load_stage 7_4_setup_eco
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_4_setup_eco_$corner.spef
}

# Port registers: clk_core registers whose output reaches an output port
proc port_clock_pins {} {
  set registers {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set registers [get_full_name $pin] $pin
  }
  set found {}
  foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[dict exists $registers $name]} {
      dict set found $name $start
    }
  }
  return $found
}

# Slow-corner clock arrival of each port register and their mean, in ns
proc port_arrivals {pins} {
  set arrivals {}
  set total 0.0
  dict for {name pin} $pins {
    set vertex  [lindex [$pin vertices] 0]
    set found   [::clock_arrival::at_vertex $vertex rise]
    set arrival [expr {[dict get $found clk_core slow] * 1e9}]
    dict set arrivals $name $arrival
    set total [expr {$total + $arrival}]
  }
  return [list $arrivals [expr {$total / [dict size $pins]}]]
}

set margin 0.30
set pins [port_clock_pins]
get_property [lindex [dict values $pins] 0] arrival_max_rise
lassign [port_arrivals $pins] arrivals mean
puts [format "port_skew: %d port registers, mean arrival %.3f ns" [dict size $pins] $mean]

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
lassign [unroute_changed $before $merged] nets cells
puts "port_skew: [llength $removed] far-sink buffers removed ($removed), $nets nets rerouted"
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
set pins [port_clock_pins]
get_property [lindex [dict values $pins] 0] arrival_max_rise
lassign [port_arrivals $pins] arrivals mean
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "port_skew: latest port register %.3f ns after the mean on the new extraction" [expr {$latest - $mean}]]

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
