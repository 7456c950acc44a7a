# Setup and hold of one mode at the slow corner on a routed or mapped
# database, every wire estimated from placement and the clock trees
# propagated, so that a mapped change and its start compare alike

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(TIMING_MODE)
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(TIMING_OUT) w]
puts $report "mode $mode, slow corner, wires estimated from placement, propagated clocks"
foreach clock {clk_core clk_cli clk_ring clk_shift} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report [format "%-10s %-5s %10s" $clock $kind none]
      continue
    }
    puts $report [format "%-10s %-5s %10.1f ps" $clock $kind [get_property [lindex $paths 0] slack]]
  }
}

# Worst path through each cell named in TIMING_THROUGH
foreach name $::env(TIMING_THROUGH) {
  set pins [get_pins -quiet $name/Y]
  if {[llength $pins] == 0} {
    puts $report [format "%-16s not in this database" $name]
    continue
  }
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
    puts $report [format "%-16s %-5s %10.1f ps  to %s" $name $kind [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report

report_checks -through [get_pins $::env(TIMING_WORST_THROUGH)] -path_delay max -fields {cap slew} -digits 1 \
  > $::env(TIMING_OUT).paths
