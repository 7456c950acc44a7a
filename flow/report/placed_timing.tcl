# Placed timing of one mode at the slow corner, wires estimated from placement

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(TIMING_MODE)
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
estimate_parasitics -placement

# Worst setup and hold slack of each clock
set report [open $::env(TIMING_OUT) w]
puts $report "mode $mode, slow corner, placed, ideal clocks"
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
    set slack [get_property [lindex $paths 0] slack]
    puts $report [format "%-10s %-5s %10.1f ps" $clock $kind $slack]
  }
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $::env(TIMING_OUT).paths
