# ============================================================================
# setup_round.tcl
# One setup repair round on a routed stage's extraction
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl
source $flow_dir/reroute.tcl

# The hold stage repairs setup on the eco stage's extraction, and its own
# reroute can take the gain back: band-route-5 repaired the cell table's
# multiply-add to +0.007 ns there and read -0.155 ns on the final
# extraction. A round repairs on the extraction of the stage that it
# reads and is judged on an extraction of its own.
set source_stage $::env(ROUND_SOURCE)
set ::clock_tree_built 1
load_stage $source_stage
set_dont_use $::kit(dont_use)
puts "setup_eco: [rename_clashing_nets] nets renamed apart from instances"
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${source_stage}_$corner.spef
}

# Functional slack, as sign-off holds scan shift and test mode off
set test_pins [get_ports -quiet {scan_en test_mode}]
set_case_analysis 0 $test_pins
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair estimates the wires of resized cells' nets from placement, which
# read 0.18 ns better than their extraction on the multiply-add path.
set setup_round_margin 0.25
set hold_round_margin  0.03
if {$hardened ne ""} {
  set hold_round_margin 0.06
}

set before [cell_states]
global_route -start_incremental

# Capacitance and slew on this round's extraction
repair_design -slew_margin 5 -cap_margin 5

# On top-route-11 a buffer move stopped with RSZ-0074 on a net whose
# global route reached 1 of its 5 pins after the hold stage's reroute.
# The round then goes on with sizing and pin swaps alone.
if {[catch {repair_timing -setup -setup_margin $setup_round_margin -sequence "sizeup,swap,buffer,split"} message]} {
  puts "setup_eco: repair stopped ($message), sizing and swaps only"
  repair_timing -setup -setup_margin $setup_round_margin -sequence "sizeup,swap"
}
unset_case_analysis $test_pins
repair_timing -hold -hold_margin $hold_round_margin
legalize_changed $before
lassign [unroute_changed $before {}] nets cells
puts "setup_eco: $nets nets of $cells added and changed cells rerouted"
global_route -end_incremental

if {$nets > 0} {
  set markers [route_changed $out_dir/reports/7_4_setup_eco.drc $out_dir/reports/7_4_setup_eco.antenna]
  puts "setup_eco: $markers router violations"
}
save_stage 7_4_setup_eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set ::env(EXTRACT_STAGE) 7_4_setup_eco
exec openroad -no_init -no_splash -exit $flow_dir/extract_corners.tcl >& $out_dir/logs/setup_eco_extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_4_setup_eco_$corner.spef
}
set_case_analysis 0 $test_pins
puts "setup_eco: functional slack on its own extraction"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set handle [open $out_dir/reports/7_4_setup_eco.round w]
puts $handle [format "%.3f %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $handle
unset_case_analysis $test_pins
report_clock_skew -setup -digits 3 >  $out_dir/reports/7_4_setup_eco.skew
report_macro_clocks $out_dir/reports/7_4_setup_eco.sram clk_core
report_stage 7_4_setup_eco
