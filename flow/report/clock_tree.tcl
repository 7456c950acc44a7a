# Insertion delay and skew of the fast clock trees, one mode and corner

foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CLOCK_MODE)
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc

# The tree is measured at nominal delay, without the on-chip variation derates of the constraints.
unset_timing_derate

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set insertion_limit 350
set skew_limit 80
set new_file [expr {![file exists $::env(CLOCK_OUT)] || [file size $::env(CLOCK_OUT)] == 0}]
set report [open $::env(CLOCK_OUT) a]
if {$new_file} {
  puts $report [format "%-8s %-7s %-9s %6s %10s %10s %10s  %s" \
    mode corner clock sinks "first ps" "insert ps" "skew ps" verdict]
}

# Register clock pins behind each OCC
# The OCC's own registers sit on the free-running clock ahead of its gates and are left out.
set misses 0
foreach clock {clk_core clk_cli} {
  set first ""
  set last ""
  set sinks 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match u_occ_* [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$first eq "" || $arrival < $first} {
      set first $arrival
    }
    if {$last eq "" || $arrival > $last} {
      set last $arrival
    }
    incr sinks
  }
  if {$sinks == 0} {
    puts $report [format "%-8s %-7s %-9s %6d %10s %10s %10s  %s" $mode $::env(CLOCK_CORNER) $clock 0 - - - "no sinks"]
    incr misses
    continue
  }
  set skew [expr {$last - $first}]
  set faults {}
  if {$last > $insertion_limit} {
    lappend faults "insertion over $insertion_limit ps"
  }
  if {$skew > $skew_limit} {
    lappend faults "skew over $skew_limit ps"
  }
  set verdict [expr {[llength $faults] == 0 ? "pass" : [join $faults ", "]}]
  incr misses [llength $faults]
  puts $report [format "%-8s %-7s %-9s %6d %10.1f %10.1f %10.1f  %s" \
    $mode $::env(CLOCK_CORNER) $clock $sinks $first $last $skew $verdict]
}
close $report

if {$misses > 0} {
  exit 1
}
