# Synthesis of lumbyn_gfp at the slow corner
# Words: output folder, RTL folder, threads, source list (package first), Liberty files
lassign $argv out_dir rtl_dir threads sources
set libraries [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# Libraries
# The first file sets the units (ps, fF), so the SRAM comes last.
read_liberty $libraries

# Cell choice
# Besides the platform's own bars, flops without a scan twin stay out: DFFHQx4 and DFFLQx4 have
# Q, while every SDF cell has only QN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# SLVT share
# SLVT flops and latches are barred, so SLVT goes only to gates on late paths. Synthesis prices
# the leakier twin of a cell higher, which keeps the share near 4% against the 28% limit.
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Sources
read_rtl -top lumbyn_gfp $sources

# Registers as written
# Equal and constant registers stay, because the sign-off RTL check pairs flops by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Mission-mode constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates and clock muxes stay as instantiated, an always-open gate too
set_dont_touch [get_cells -quiet {*.u_icg *.u_mux}]

synthesize -stages $out_dir/stages
write_netlist $out_dir/lumbyn_gfp.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_wns > $out_dir/timing.txt
report_tns >> $out_dir/timing.txt
foreach clock {clk_core clk_cli clk_ring clk_shift} {
  report_checks -path_delay max -to [get_clocks $clock] >> $out_dir/timing.txt
}

# Cells by unit
# Registers and instantiated cells carry the path of their unit (an instance that the top's text
# names), while the gates of the flat netlist do not. A gate is counted with the unit of the first
# cell it drives that has one, in passes backwards from the registers.
set modules [dict create]
set text [read [open $rtl_dir/lumbyn_gfp.sv]]
foreach {match module instance} [regexp -all -inline {(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(} $text] {
  dict set modules $instance $module
}

set units [dict create]
set gates {}
foreach cell [get_cells *] {
  set path {}
  set unit ""
  foreach part [lrange [split [get_full_name $cell] .] 0 end-1] {
    lappend path $part
    if {[dict exists $modules [regsub {\[\d+\]$} $part ""]]} { set unit [join $path .]; break }
  }
  if {$unit ne ""} { dict set units [get_full_name $cell] $unit } else { lappend gates $cell }
}
while {[llength $gates]} {
  set left {}
  foreach gate $gates {
    set found ""
    foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set reader [get_full_name [get_cells -of_objects $load]]
        if {[dict exists $units $reader]} { set found [dict get $units $reader]; break }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} { lappend left $gate } else { dict set units [get_full_name $gate] $found }
  }
  if {[llength $left] == [llength $gates]} break
  set gates $left
}
foreach gate $gates { dict set units [get_full_name $gate] "(top)" }

set counts [dict create]
set areas [dict create]
set slvt 0
set cells [get_cells *]
foreach cell $cells {
  set unit [dict get $units [get_full_name $cell]]
  dict incr counts $unit
  if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
  dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
}

set report [open $out_dir/cells_by_unit.txt w]
set totals [dict create]
puts $report [format "%-32s %-14s %8s %10s" unit module cells area_um2]
foreach unit [lsort -dictionary [dict keys $counts]] {
  set instance [regsub {\[\d+\]$} [lindex [split $unit .] end] ""]
  set module lumbyn_gfp
  if {[dict exists $modules $instance]} { set module [dict get $modules $instance] }
  dict incr totals $module [dict get $counts $unit]
  puts $report [format "%-32s %-14s %8d %10.1f" $unit $module [dict get $counts $unit] [dict get $areas $unit]]
}
puts $report ""
puts $report [format "%-14s %8s" module cells]
foreach module [lsort [dict keys $totals]] {
  puts $report [format "%-14s %8d" $module [dict get $totals $module]]
}
puts $report [format "%-14s %8d" total [llength $cells]]
puts $report [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / [llength $cells]}]]
close $report
