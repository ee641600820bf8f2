# ============================================================================
# setup_eco.tcl
# Setup rounds on the routed database until extraction meets
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Each round runs in a session of its own, as the trial of band-setup-eco-1
# did: three rounds took the partition from -0.155 to +0.045 ns.
set max_rounds 4
set source     7_3_hold
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ::env(ROUND_SOURCE) $source
  set log $out_dir/logs/setup_eco_$round.log
  exec openroad -no_init -no_splash -exit $flow_dir/setup_round.tcl >& $log
  set handle [open $out_dir/reports/7_4_setup_eco.round]
  lassign [string trim [read $handle]] setup hold
  close $handle
  puts "setup_eco: round $round from $source, setup $setup ns, hold $hold ns"
  set source 7_4_setup_eco
  if {$setup >= 0.0 && $hold >= 0.0} {
    break
  }
}

if {$setup < 0.0 || $hold < 0.0} {
  puts "setup_eco: timing still missed after $max_rounds rounds"
}
