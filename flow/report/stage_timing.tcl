# Test modes and the timing report of a layout step

# Shift and capture as modes of their own beside func, each at both corners.
# Mode func must exist already, because the first mode named replaces the
# default one and drops its constraints.
proc read_test_modes {constraints} {
  foreach mode {shift capture} {
    read_sdc -mode $mode [file join $constraints $mode.sdc]
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  set_mode func
}

proc report_stage_timing {path title} {
  file delete $path.paths
  set report [open $path w]
  puts $report $title
  set worst_setup inf

  # Setup at the slow corner, hold at the fast one
  puts $report [format "%-10s %-5s %-5s %10s %12s %8s" clock check corner "worst ps" "total ps" failing]
  foreach clock {clk_core clk_cli clk_ring clk_shift} {
    foreach {check delay corner} {setup max slow hold min fast} {
      set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach timing_path $paths {
        set total [expr {$total + [get_property $timing_path slack]}]
      }
      set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner]
      if {[llength $worst] == 0} {
        puts $report [format "%-10s %-5s %-5s %10s" $clock $check $corner none]
        continue
      }
      set slack [get_property [lindex $worst 0] slack]
      if {$check eq "setup"} {
        set worst_setup [expr {min($worst_setup, $slack)}]
      }
      puts $report [format "%-10s %-5s %-5s %10.1f %12.1f %8d" $clock $check $corner \
        $slack $total [llength $paths]]
    }
  }

  # Every mode and corner loaded
  puts $report ""
  puts $report [format "%-14s %10s %8s %10s %8s" scene "setup ps" failing "hold ps" failing]
  foreach scene [get_scenes] {
    set line [format "%-14s" [get_name $scene]]
    foreach delay {max min} {
      set worst [find_timing_paths -path_delay $delay -scene $scene -sort_by_slack]
      set failing [find_timing_paths -path_delay $delay -scene $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      append line [format " %10.1f %8d" [get_property [lindex $worst 0] slack] [llength $failing]]
    }
    puts $report $line
  }
  close $report

  # Insertion and skew of the fast clocks
  foreach corner {slow fast} {
    report_clock_latency -clock {clk_core clk_cli} -corner $corner -digits 1 >> $path
    report_clock_skew -clock {clk_core clk_cli} -corner $corner -digits 1 >> $path
  }

  # Worst paths per clock at the slow corner
  foreach clock {clk_core clk_cli clk_ring clk_shift} {
    report_checks -path_group $clock -path_delay max -corner slow -group_path_count 3 \
      -fields {fanout cap slew} -digits 1 >> $path.paths
  }
  return $worst_setup
}
