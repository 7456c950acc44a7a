# Worst slack of the ring ports in one mode at one corner, timed as sign-off times it

foreach library $::env(PORT_LIBS) {
  read_liberty $library
}
read_db $::env(PORT_DB)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)

set mode [file rootname [file tail $::env(PORT_SDC)]]
set corner $::env(PORT_CORNER)
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$corner eq "ss" ? "setup" : "hold"}]
set out [open $::env(PORT_OUT) a]
set failures 0

# Inputs from the previous node, outputs to the next
foreach {group direction ports} {
  ring_in   -from {ring_in_* ring_node_id*}
  ring_out  -to   {ring_out_*}
} {
  set paths [find_timing_paths $direction [get_ports $ports] -path_delay $delay \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "$mode $corner $group $check: no timed path"
    incr failures
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path endpoint_clock]]
  }]] 0]
  lassign $worst slack from to clock
  puts $out [format "%-8s %-3s %-9s %-6s %3d paths  worst %8.1f ps  %s -> %s (%s)" \
    $mode $corner $group $check [llength $paths] $slack $from $to $clock]
  if {$slack < 0} {
    incr failures
  }
}
close $out
if {$failures > 0} {
  exit 1
}
