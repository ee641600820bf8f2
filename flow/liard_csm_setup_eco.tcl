# ============================================================================
# liard_csm_setup_eco.tcl
# Top clock repeaters and partition feeds after setup rounds
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl
source $flow_dir/reroute.tcl

set ::clock_tree_built 1
load_stage 7_4_setup_eco
set_dont_use $::kit(dont_use)
set block [ord::get_db_block]
puts "clock_eco: [rename_clashing_nets] nets renamed apart from instances"
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_4_setup_eco_$corner.spef
}

# ----------------------------------------------------------------------------
# Weak clock repeaters
# ----------------------------------------------------------------------------
# repair_clock_nets repeats a long tree wire with the smallest buffer that
# meets the slew limit. On top-route-5 it left three sg13g2_buf_2, and one
# of them made u_slice2.gain_word[11] 0.502 ns later than the registers'
# mean at the slow corner, over sign-off's port skew limit of 0.5 ns. Every
# buffer on a clock net weaker than sg13g2_buf_4 takes the tree root's size.
set weak_masters {sg13g2_buf_1 sg13g2_buf_2}
set strong       [[ord::get_db] findMaster $::kit(clock_root)]

set before [cell_states]
global_route -start_incremental
set resized {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $weak_masters} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  puts "clock_eco: [$inst getName] [[$inst getMaster] getName] to [$strong getName]"
  $inst swapMaster $strong
  lappend resized $inst
}
puts "clock_eco: [llength $resized] clock repeaters sized up"

# ----------------------------------------------------------------------------
# Partition feeds at both corners
# ----------------------------------------------------------------------------
# The feed stages set each partition pin at the slow corner only. The
# trunk is mostly wire, whose delay falls less than the cells' from slow
# to fast, so on top-route-6 the east partition, with the fewest pads,
# clocked its registers 0.154 ns after the top's mean at the fast corner
# (0.007 ns at slow), over the 150 ps of the clock plan. Here the offsets
# are set at both corners together: root delay buffers move every
# partition earlier against the top, pads move one partition later, and
# the counts with the smallest worst offset are taken. Pads are only
# added, since removing one on a routed database stopped the incremental
# global route (GRT-0703).
proc corner_arrivals {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [list [expr {[dict get $found clk_core slow] * 1e9}] [expr {[dict get $found clk_core fast] * 1e9}]]
}

proc cell_delays {pattern} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lassign [corner_arrivals [$inst getName]/A] input_slow input_fast
    lassign [corner_arrivals [$inst getName]/X] output_slow output_fast
    set slow [expr {$slow + $output_slow - $input_slow}]
    set fast [expr {$fast + $output_fast - $input_fast}]
    incr count
  }
  return [list [expr {$slow / $count}] [expr {$fast / $count}] $count]
}

proc feed_offsets {feed_pins leads} {
  set means [list [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]
  set offsets {}
  foreach pin $feed_pins {
    lassign $pin inst_name pin_name
    lassign [corner_arrivals $inst_name/$pin_name] slow fast
    lappend offsets [list [expr {$slow + [lindex $leads 0] - [lindex $means 0]}] \
                          [expr {$fast + [lindex $leads 1] - [lindex $means 1]}]]
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  foreach offset $offsets {
    foreach value $offset {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

set feed_pins [partition_clock_pins $hardened $root_dir]
set leads {}
foreach corner {slow fast} {
  set handle [open $root_dir/build/csm_band/abstract/csm_band_clock_$corner.txt]
  lappend leads [lindex [read $handle] 1]
  close $handle
}
set offsets [feed_offsets $feed_pins $leads]
lassign [cell_delays clock_pad_*]        pad_slow  pad_fast  pad_count
lassign [cell_delays clock_root_delay_*] root_slow root_fast root_count
puts [format "feed_balance: pad %.3f / %.3f ns over %d, root delay %.3f / %.3f ns over %d (slow / fast)" \
  $pad_slow $pad_fast $pad_count $root_slow $root_fast $root_count]
foreach pin $feed_pins offset $offsets {
  puts [format "feed_balance: %s offset slow %+.3f fast %+.3f ns" [lindex $pin 0] {*}$offset]
}

set best_worst [worst_offset $offsets]
set best_roots 0
set best_pads  [lrepeat [llength $feed_pins] 0]
for {set roots 1} {$roots <= 3} {incr roots} {
  set pads  {}
  set worst 0.0
  foreach offset $offsets {
    lassign $offset slow fast
    set chosen 0
    set chosen_worst 1e9
    for {set count 0} {$count <= 4} {incr count} {
      set value [expr {max(abs($slow - $roots * $root_slow + $count * $pad_slow),
                           abs($fast - $roots * $root_fast + $count * $pad_fast))}]
      if {$value < $chosen_worst - 1e-6} {
        set chosen $count
        set chosen_worst $value
      }
    }
    lappend pads $chosen
    set worst [expr {max($worst, $chosen_worst)}]
  }
  if {$worst < $best_worst - 0.010} {
    set best_worst $worst
    set best_roots $roots
    set best_pads  $pads
  }
}
puts [format "feed_balance: worst offset %.3f ns now, %.3f ns expected with %d root delay buffers and pads %s" \
  [worst_offset $offsets] $best_worst $best_roots $best_pads]

if {$best_roots > 0} {
  delay_register_tree $best_roots $::kit(clock_root)
  foreach pin $feed_pins count $best_pads {
    lassign $pin inst_name pin_name
    lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found pin_x pin_y
    set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 20.0}]]
    for {set added 0} {$added < $count} {incr added} {
      set name clock_pad_[clock_pad_next]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [[feed_pin_net $inst_name/$pin_name] getName] \
        -load_pins [get_pins $inst_name/$pin_name] -location $location \
        -buffer_name $name -net_name ${name}_net
      [feed_pin_net $inst_name/$pin_name] setSigType CLOCK
    }
  }
}

# ----------------------------------------------------------------------------
# Legalize and reroute
# ----------------------------------------------------------------------------
legalize_changed $before
lassign [unroute_changed $before {}] nets cells
puts "clock_eco: $nets nets of changed cells rerouted"
global_route -end_incremental
if {$nets > 0} {
  set markers [route_changed $out_dir/reports/7_4_setup_eco.drc $out_dir/reports/7_4_setup_eco.antenna]
  puts "clock_eco: $markers router violations"
}
save_stage 7_4_setup_eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set ::env(EXTRACT_STAGE) 7_4_setup_eco
exec openroad -no_init -no_splash -exit $flow_dir/extract_corners.tcl >& $out_dir/logs/liard_csm_setup_eco_extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_4_setup_eco_$corner.spef
}

# The latest registers against the mean, at the slow corner
lassign [::clock_arrival::measure clk_core] name pins means
set mean [expr {[dict get $means slow] * 1e9}]
set arrivals {}
dict for {pin corners} $pins {
  lappend arrivals [list [expr {[dict get $corners slow] * 1e9}] $pin]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $arrivals] 0 4] {
  lassign $entry arrival pin
  if {[catch {get_full_name $pin} pin_name]} {
    set pin_name $pin
  }
  puts [format "clock_eco: %-50s slow %.3f ns, %.3f ns after the mean" $pin_name $arrival [expr {$arrival - $mean}]]
}

set test_pins [get_ports -quiet {scan_en test_mode}]
set_case_analysis 0 $test_pins
puts "clock_eco: functional slack on its own extraction"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
unset_case_analysis $test_pins
report_clock_skew -setup -digits 3 >  $out_dir/reports/7_4_setup_eco.skew
report_macro_clocks $out_dir/reports/7_4_setup_eco.sram clk_core
report_stage 7_4_setup_eco
