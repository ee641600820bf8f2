# ============================================================================
# kit_setup.tcl
# Run-time platform built from the installed IHP kit
# ============================================================================

# Reads only from the kit and writes build/kit/. It removes cells from use and
# tightens settings; it never edits or copies a kit file.

set kit_root  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir   [lindex $argv 0]
file mkdir $out_dir

proc require_file {path} {
  if {![file exists $path]} {
    puts stderr "kit_setup: missing kit file $path"
    exit 1
  }
  return $path
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set stdcell   $kit_root/sg13g2_stdcell
set sram      $kit_root/sg13g2_sram

set tech_lef    [require_file $stdcell/lef/sg13g2_tech.lef]
set cell_lef    [require_file $stdcell/lef/sg13g2_stdcell.lef]
set cell_gds    [require_file $stdcell/gds/sg13g2_stdcell.gds]

set corners {
  slow  slow_1p08V_125C  slow_1p08V_125C
  typ   typ_1p20V_25C    typ_1p20V_25C
  fast  fast_1p32V_m40C  fast_1p32V_m55C
}

set macros {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# The kit's SRAM fast views are characterized at -55 C, the cells at -40 C.
set macro_lefs {}
set macro_gds  {}
foreach macro $macros {
  lappend macro_lefs [require_file $sram/lef/$macro.lef]
  lappend macro_gds  [require_file $sram/gds/$macro.gds]
}

set libs {}
foreach {role cell_corner macro_corner} $corners {
  set files [list [require_file $stdcell/lib/sg13g2_stdcell_$cell_corner.lib]]
  foreach macro $macros {
    lappend files [require_file $sram/lib/${macro}_$macro_corner.lib]
  }
  lappend libs $role $files
}

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------
set cell_names {}
set site_size  {}
set lef_handle [open $cell_lef]
foreach line [split [read $lef_handle] "\n"] {
  if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
    lappend cell_names $name
  }
  if {$site_size eq "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set site_size [list $width $height]
  }
}
close $lef_handle

# Cells kept out of synthesis and repair, each with its reason.
set dont_use_reasons {
  sg13g2_lgcp_1      "clock gates are explicit wrapper instances of sg13g2_slgcp_1 only"
  sg13g2_slgcp_1     "placed only through the csm_clock_gate wrapper, never inferred"
  sg13g2_sighold     "bus holder, no logic function in this design"
  sg13g2_dfrbp_2     "no use for the complementary output at double drive; the kit flow also bars it"
  sg13g2_dfrbp_1     "complementary output unused; dfrbpq_1 is the register of choice"
  sg13g2_sdfbbp_1    "set and reset scan flop, no such register in this design"
  sg13g2_sdfrbp_1    "complementary output unused; sdfrbpq_1 is the scan register"
  sg13g2_sdfrbp_2    "complementary output unused; sdfrbpq_2 is the scan register"
  sg13g2_dlhq_1      "no latches in this design"
  sg13g2_dlhr_1      "no latches in this design"
  sg13g2_dlhrq_1     "no latches in this design"
  sg13g2_dllr_1      "no latches in this design"
  sg13g2_dllrq_1     "no latches in this design"
  sg13g2_ebufn_2     "no tri-state buses"
  sg13g2_ebufn_4     "no tri-state buses"
  sg13g2_ebufn_8     "no tri-state buses"
  sg13g2_einvn_2     "no tri-state buses"
  sg13g2_einvn_4     "no tri-state buses"
  sg13g2_einvn_8     "no tri-state buses"
  sg13g2_antennanp   "antenna diode, placed only by antenna repair"
  sg13g2_fill_1      "filler"
  sg13g2_fill_2      "filler"
  sg13g2_fill_4      "filler"
  sg13g2_fill_8      "filler"
  sg13g2_decap_4     "decap, placed only as fill"
  sg13g2_decap_8     "decap, placed only as fill"
  sg13g2_tiehi       "tie cell, placed only by tie mapping"
  sg13g2_tielo       "tie cell, placed only by tie mapping"
  sg13g2_buf_16      "drive far above any logic or tree net here; its input pin loads the driver 4 times a buf_4; placed only as the top's clock trunk buffer"
  sg13g2_inv_16      "drive far above any net here"
}

# Cells kept out of synthesis only. Scan replacement and later repair may
# use them.
set synth_dont_use_reasons {
  sg13g2_sdfrbpq_1   "scan flops come only from scan replacement, after synthesis"
  sg13g2_sdfrbpq_2   "scan flops come only from scan replacement, after synthesis"
}

foreach {cell reason} [concat $dont_use_reasons $synth_dont_use_reasons] {
  if {[lsearch -exact $cell_names $cell] < 0} {
    puts stderr "kit_setup: dont-use cell $cell is not in the kit"
    exit 1
  }
}
set dont_use [dict keys $dont_use_reasons]
set synth_dont_use [concat $dont_use [dict keys $synth_dont_use_reasons]]

# Fill without decap: decap cells break rule M1.b next to signal wires.
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}
set antenna_cell   {sg13g2_antennanp A}
set tap_cells      {}
set clock_buffers  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root     sg13g2_buf_8

# The top's clock trunk to the partition pins runs 6.3 mm along the strip.
# flow/cts.tcl places it past the don't-use list: sg13g2_buf_16 every
# 600 um arrives 1.1 ns earlier than sg13g2_buf_8 every 250 um.
set trunk_buffer   sg13g2_buf_16
set hold_cells     {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set scan_flop      sg13g2_sdfrbpq_1
set clock_gate     sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Rows, tracks and layers
# ----------------------------------------------------------------------------
# Tracks on the cells' grid: 0.48 in x and 0.42 in y on Metal1 to Metal5.
set tracks_file $out_dir/tracks.tcl
set handle [open $tracks_file w]
puts $handle "# Generated by flow/kit_setup.tcl"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $handle "make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42"
}
puts $handle "make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28"
puts $handle "make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0"
close $handle

# ----------------------------------------------------------------------------
# Platform file
# ----------------------------------------------------------------------------
set handle [open $out_dir/kit.tcl w]
puts $handle "# Generated by flow/kit_setup.tcl from $kit_root"
puts $handle "set ::kit(tech_lef)       [list $tech_lef]"
puts $handle "set ::kit(cell_lef)       [list $cell_lef]"
puts $handle "set ::kit(cell_gds)       [list $cell_gds]"
puts $handle "set ::kit(macro_lefs)     [list $macro_lefs]"
puts $handle "set ::kit(macro_gds)      [list $macro_gds]"
foreach {role files} $libs {
  puts $handle "set ::kit(lib_$role)       [list $files]"
}
puts $handle "set ::kit(site)           CoreSite"
puts $handle "set ::kit(site_width)     [lindex $site_size 0]"
puts $handle "set ::kit(row_height)     [lindex $site_size 1]"
puts $handle "set ::kit(tracks)         [list $tracks_file]"
puts $handle "set ::kit(dont_use)       [list $dont_use]"
puts $handle "set ::kit(synth_dont_use) [list $synth_dont_use]"
puts $handle "set ::kit(fill_cells)     [list $fill_cells]"
puts $handle "set ::kit(tie_high)       [list $tie_high]"
puts $handle "set ::kit(tie_low)        [list $tie_low]"
puts $handle "set ::kit(antenna_cell)   [list $antenna_cell]"
puts $handle "set ::kit(tap_cells)      [list $tap_cells]"
puts $handle "set ::kit(clock_buffers)  [list $clock_buffers]"
puts $handle "set ::kit(clock_root)     $clock_root"
puts $handle "set ::kit(trunk_buffer)   $trunk_buffer"
puts $handle "set ::kit(hold_cells)     [list $hold_cells]"
puts $handle "set ::kit(scan_flop)      $scan_flop"
puts $handle "set ::kit(clock_gate)     $clock_gate"
puts $handle "set ::kit(signal_layers)  {Metal2 TopMetal1}"
puts $handle "set ::kit(pin_layer_h)    Metal3"
puts $handle "set ::kit(pin_layer_v)    Metal4"
puts $handle "set ::kit(max_fanout)     8"
puts $handle "set ::kit(layer_rc)       [list [file normalize [file dirname [info script]]/layer_rc.tcl]]"
close $handle

set handle [open $out_dir/dont_use.txt w]
foreach {cell reason} $dont_use_reasons {
  puts $handle [format "%-20s %-10s %s" $cell all $reason]
}
foreach {cell reason} $synth_dont_use_reasons {
  puts $handle [format "%-20s %-10s %s" $cell synthesis $reason]
}
close $handle

puts "kit_setup: [llength $cell_names] kit cells, [llength $dont_use] kept out of use"
