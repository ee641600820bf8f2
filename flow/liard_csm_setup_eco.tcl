# ============================================================================
# liard_csm_setup_eco.tcl
# Top clock repeaters sized up after the setup rounds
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
