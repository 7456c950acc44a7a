# Endpoints short of the hold margin in one mode, timed as sign-off times it

# One mode and one corner per session, with the extracted parasitics. With both corners loaded
# in one session, the latency of a port's reference clock mixes the corners, and the fast
# corner's hold reads up to 6 ps better than alone (run r20).
#   HOLD_CORNER fast: write each endpoint under the margin with its hold slack and startpoint
#   HOLD_CORNER slow: read that list back and add each endpoint's setup slack
foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

set corner $::env(HOLD_CORNER)
set margin $::env(HOLD_MARGIN)
set mode [file tail $::env(HOLD_SDC)]
if {$corner eq "fast"} {
  set list [open $::env(HOLD_OUT).fast w]
  set paths [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    puts $list [format "%s %.2f %s" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  close $list
  utl::report "Hold list: [llength $paths] endpoints under $margin ps in $mode"
} elseif {$corner eq "slow"} {
  set in [open $::env(HOLD_OUT).fast r]
  set list [open $::env(HOLD_OUT) w]
  set count 0
  while {[gets $in line] >= 0} {
    lassign $line endpoint hold startpoint
    set setup [find_timing_paths -path_delay max -to [get_pins $endpoint]]
    set setup_slack [expr {[llength $setup] ? [format %.2f [get_property [lindex $setup 0] slack]] : "inf"}]
    puts $list "$endpoint $hold $setup_slack $startpoint"
    incr count
  }
  close $in
  close $list
  utl::report "Setup slack added to $count endpoints in $mode"
} else {
  utl::error FLW 1 "HOLD_CORNER is fast or slow, not '$corner'"
}
