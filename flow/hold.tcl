# ============================================================================
# hold.tcl
# Clock pads, setup and hold on sign-off's corner extraction
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl
source $flow_dir/reroute.tcl

# ----------------------------------------------------------------------------
# Corner extraction
# ----------------------------------------------------------------------------
# On the eco stage's nominal extraction the top read +0.033 ns of hold at
# the fast corner, where sign-off read -0.045 ns on 11 partition inputs
# (top-signoff-3). The partition trunk's nets bore their buffers' names
# there, so the SPEF read back gave them no wire, and the partition pins
# arrived 0.6 ns earlier than sign-off found.
set ::env(EXTRACT_STAGE) 7_2_eco
exec openroad -no_init -no_splash -exit $flow_dir/extract_corners.tcl >& $out_dir/logs/hold_extract.log

set ::clock_tree_built 1
load_stage 7_2_eco
set_dont_use $::kit(dont_use)
set block [ord::get_db_block]
puts "hold: [rename_clashing_nets] nets renamed apart from instances"
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_2_eco_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The partition pins' pads are set again on these wires, at both
# corners, then hold is
# repaired with a margin for sign-off's reading of each corner in a
# session of its own.
set hold_stage_margin  0.03
set setup_stage_margin 0.05

# Flat timing of top-route-3 read a partition input 0.035 ns tighter than
# the top did through the partition's fast view (-0.005 against +0.030),
# so the top repairs hold with a wider margin.
if {$hardened ne ""} {
  set hold_stage_margin 0.06
}
set before [cell_states]
global_route -start_incremental
set feed_nets [balance_partition_feeds [partition_clock_pins $hardened $root_dir] sg13g2_buf_4 sg13g2_buf_8]

# Setup is repaired first, with scan shift and test mode held off as
# sign-off holds them. On the nominal extraction the partition read
# +0.094 ns and on the slow corner's -0.259 ns, where weak gates drive
# long wires (band-route-3).
# Capacitance and slew are repaired on these extracted wires too. The eco
# stage repairs them before its new nets are routed: on top-route-11 its
# port buffer for apb_prdata[25] drove 759.4 fF of routed wire.
repair_design -slew_margin 5 -cap_margin 5

set test_pins [get_ports -quiet {scan_en test_mode}]
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin $setup_stage_margin -sequence "sizeup,swap,split"
unset_case_analysis $test_pins
repair_timing -hold -hold_margin $hold_stage_margin
legalize_changed $before
lassign [unroute_changed $before $feed_nets] nets cells
puts "hold: $nets nets of $cells added and changed cells rerouted"
global_route -end_incremental

# A database with nothing to mend keeps its routes as they are.
if {$nets > 0} {
  set markers [route_changed $out_dir/reports/7_3_hold.drc $out_dir/reports/7_3_hold.antenna]
  puts "hold: $markers router violations"
}
save_stage 7_3_hold

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set ::env(EXTRACT_STAGE) 7_3_hold
exec openroad -no_init -no_splash -exit $flow_dir/extract_corners.tcl >& $out_dir/logs/hold_extract_final.log
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_3_hold_$corner.spef
}
report_clock_skew -setup -digits 3 >  $out_dir/reports/7_3_hold.skew
report_clock_skew -hold  -digits 3 >> $out_dir/reports/7_3_hold.skew
report_macro_clocks $out_dir/reports/7_3_hold.sram clk_core
report_stage 7_3_hold
