# Power of a routed layout from a simulated activity dump, per instance and split as sign-off splits it
# Variables: POWER_LIBS, POWER_DB, POWER_SPEF, POWER_PORTS, POWER_ACTIVITY, POWER_SCOPE,
# POWER_GROUP_SDC, POWER_TABLE; see make test-power

set table_file $::env(POWER_TABLE)
set macro_mw [expr {[info exists ::env(POWER_MACRO_MW)] ? $::env(POWER_MACRO_MW) : 1.5}]
set min_annotated [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 0.95}]

# Design and parasitics
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# Port loads and drivers of the sign-off power run, in its units
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# Activity
# Reading a dump needs a clock in the constraints. A virtual one is used because
# it reaches no pin, so every pin keeps the activity of the dump.
create_clock -name activity -period 10
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# Instance table, and the pins that the dump left unannotated
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
set watts [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name $cell {*}$power] \t]
  dict set watts $name [list $cell {*}$power]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
}
close $table
puts [format "test_power: %d of %d pins annotated from %s" $annotated $pins $::env(POWER_ACTIVITY)]
if {$pins == 0 || $annotated < $min_annotated * $pins} {
  utl::error PSM 910 "test_power: the dump annotates [format %.1f [expr {$pins ? 100.0 * $annotated / $pins : 0}]]% of the pins, under [expr {100 * $min_annotated}]%"
}

# Groups
# Flip-flops and clock-tree cells are found as sign-off finds them, with the
# mission-mode constraints: a clock tree cell has a clock on an output pin.
# The store view used for power has a combinational arc from clk to rd_out,
# which would carry the clock into the read logic, so the stores' arcs are
# disabled first.
set_cmd_units -time ps -capacitance fF
set_disable_timing [get_cells -filter "ref_name =~ fakeram_*" *]
set ::clock_tree_built 1
source $::env(POWER_GROUP_SDC)
set group [dict create]
foreach inst [all_registers -cells] {
  dict set group [string map {\\ {}} [get_full_name $inst]] flip_flops
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {![dict exists $group $name]} {
      dict set group $name clock_trees
    }
  }
}

# Totals in mW
# Each store also counts the fixed figure that the IR budget takes for it.
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 stores 0.0 flip_flops 0.0 clock_trees 0.0 logic 0.0]
set stores 0
dict for {name row} $watts {
  lassign $row cell internal switching leakage total
  dict set sums internal [expr {[dict get $sums internal] + $internal * 1e3}]
  dict set sums switching [expr {[dict get $sums switching] + $switching * 1e3}]
  dict set sums leakage [expr {[dict get $sums leakage] + $leakage * 1e3}]
  if {[string match fakeram_* $cell]} {
    set kind stores
    set total [expr {$total + $macro_mw * 1e-3}]
    incr stores
  } elseif {[dict exists $group $name]} {
    set kind [dict get $group $name]
  } else {
    set kind logic
  }
  dict set sums $kind [expr {[dict get $sums $kind] + $total * 1e3}]
}
set total_mw [expr {[dict get $sums stores] + [dict get $sums flip_flops] + [dict get $sums clock_trees] + [dict get $sums logic]}]
puts [format "test_power: total %.3f mW, of which %.3f mW for %d stores at %.2f mW each" \
  $total_mw [expr {$stores * $macro_mw}] $stores $macro_mw]
foreach key {internal switching leakage stores flip_flops clock_trees logic} {
  puts [format "test_power: %-12s %8.3f mW" $key [dict get $sums $key]]
}
