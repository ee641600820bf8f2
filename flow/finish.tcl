# ============================================================================
# finish.tcl
# Fill, supply connection and final views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reroute.tcl

set ::clock_tree_built 1
load_stage 7_4_setup_eco
set block [ord::get_db_block]

puts "finish: [rename_clashing_nets] nets renamed apart from instances"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Plain fill only: decap cells beside routed Metal1 break M1.b.
filler_placement $::kit(fill_cells)
check_placement -verbose
global_connect
report_design_area

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog $out_dir/final.v

# Extraction of the final names, for the hand-off.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out_dir/final.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout finds a technology's LEF files relative to the DEF's folder, and
# a DEF read without them loses its vias with warnings only. The run-time
# copy of the kit's technology names every LEF by its full path.
set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
set layer_map   $klayout_dir/sg13g2.map
set lef_files   [list $::kit(tech_lef) $::kit(cell_lef) {*}$::kit(macro_lefs)]

set handle [open $klayout_dir/sg13g2.lyt]
set technology [read $handle]
close $handle
set lef_entries ""
foreach lef $lef_files {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$layer_map</map-file>" technology
regsub {<read-lef-with-def>true</read-lef-with-def>} $technology \
  {<read-lef-with-def>false</read-lef-with-def>} technology
set handle [open $out_dir/sg13g2_run.lyt w]
puts -nonewline $handle $technology
close $handle

# Standard cells and SRAMs are merged from the kit's own GDS. The SRAM
# GDS holds a few empty edge and corner cells of its bit array, which the
# merge would otherwise count as missing.
set gds_files [list $::kit(cell_gds) {*}$::kit(macro_gds)]
foreach partition $hardened {
  lappend gds_files [file normalize $root_dir/build/$partition/final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
  -rd design_name=$level \
  -rd in_def=[file normalize $out_dir/final.def] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd tech_file=[file normalize $out_dir/sg13g2_run.lyt] \
  -rd layer_map=$layer_map \
  -rd out_file=[file normalize $out_dir/final.gds] \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $out_dir/logs/gds.log
puts "finish: [file normalize $out_dir/final.gds] written"
