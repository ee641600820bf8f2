# ============================================================================
# liberty_revision.tcl
# Partition slack from a sign-off run with one Liberty folder
# ============================================================================

set signoff_dir $::env(SIGNOFF_DIR)
set cell_lib    $::env(CELL_LIB)
set corner      $::env(CORNER)
set sram_corner [string map {m40C m55C} $corner]

# Cell views
read_liberty $cell_lib
foreach macro {64x64 256x64 512x32 256x32} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_corner.lib
}

# Sign-off's netlist and parasitics
read_verilog $signoff_dir/layout/final.v
link_design csm_band
read_spef $signoff_dir/parasitics/$corner.spef

# Functional mode
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/csm_band_func.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -format full_clock_expanded -digits 4
