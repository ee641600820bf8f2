# ============================================================================
# abstract.tcl
# Partition abstract: LEF and one Liberty view per session
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One corner per session: with several corners loaded the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
file mkdir $out_dir/abstract

read_physical
define_corners $corner
foreach lib $::kit(lib_$corner) {
  read_liberty -corner $corner $lib
}
foreach block $hardened {
  read_liberty -corner $corner $root_dir/build/$block/abstract/${block}_$corner.lib
}
# The views come from the finished layout and its extraction. A top can
# start early from the placed partition, whose outline, pins and blocked
# layers are the same; its views then have ideal clocks and estimated wires.
set source $::env(ABSTRACT_SOURCE)
set ::abstract_view 1
unset -nocomplain ::flow_test_pins_free
if {$source eq "finish"} {
  read_db $out_dir/final.odb
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  # Each view takes the extraction of its own corner, as sign-off scales it.
  read_spef $out_dir/[dict get {slow 7_4_setup_eco_slow.spef typ final.spef fast 7_4_setup_eco_fast.spef} $corner]
} else {
  read_db $out_dir/5_place.odb
  read_constraints func
  estimate_parasitics -placement
}
puts "abstract: $corner view from $source"

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $out_dir/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$level.lef
}

# The registers' mean clock arrival from the clock pin, by which the top
# clocks this level's pin early. Placed views have ideal clocks.
set handle [open $out_dir/abstract/${level}_clock_$corner.txt w]
puts $handle [format "%s %.3f" $corner [expr {$source eq "finish" ? [mean_clock_arrival clk_core $corner] : 0.0}]]
close $handle
