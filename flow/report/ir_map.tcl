# Static IR drop of a routed layout, fed at the bump points of the sign-off configuration
# Variables: IR_DB, IR_POWER (the power table), IR_SOURCES, IR_OUT, IR_LOW_R, IR_STORE_MW; see make ir-map

set db_file $::env(IR_DB)
set power_file $::env(IR_POWER)
set sources_file [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/power_sources.toml"}]
set out_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "ir_map"}]
# Layers listed in IR_LOW_R get a thousandth of their resistance, to show
# how much of the drop each one carries.
set low_layers [expr {[info exists ::env(IR_LOW_R)] ? $::env(IR_LOW_R) : {}}]
file mkdir $out_dir

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Die and macro outlines for the pictures
set outline [open [file join $out_dir outline.csv] w]
puts $outline "name,x_min,y_min,x_max,y_max"
set die [$block getDieArea]
puts $outline [format "die,%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $outline [format "%s,%.3f,%.3f,%.3f,%.3f" [string map {\\ {}} [$inst getName]] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outline

# Sheet and via resistance
# These are the sign-off analysis values, with M8 and M9 at 0.4 ohm a square.
# The solver reads them from the database only while no set_layer_rc is in
# force, so run this script in a session of its own.
set layer_ohms {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
  M5 0.463  V5 11.8  M6 0.38   V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
  M9 0.401
}
foreach {name ohms} $layer_ohms {
  if {[lsearch -exact $low_layers $name] >= 0} {
    set ohms [expr {$ohms / 1000.0}]
  }
  [$tech findLayer $name] setResistance $ohms
}

# Supply voltages
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power
# Sign-off adds the fixed SRAM figure of the IR budget to each store's own
# Liberty power in the table, so it is added here too. IR_STORE_MW instead
# sets every store to exactly that figure in mW.
set sram_mw 1.5
set store_mw [expr {[info exists ::env(IR_STORE_MW)] ? $::env(IR_STORE_MW) : ""}]
if {$store_mw ne "" && !([string is double -strict $store_mw] && $store_mw >= 0 && $store_mw < Inf)} {
  utl::error PSM 903 "ir_map: IR_STORE_MW must be a power in mW, not '$store_mw'"
}
set watts [dict create]
set stores 0
set store_w 0.0
set table [open $power_file]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  set total [lindex $fields end]
  if {[string match fakeram_* [lindex $fields 1]]} {
    if {$store_mw ne ""} {
      set total [expr {$store_mw * 1e-3}]
    } else {
      set total [expr {$total + $sram_mw * 1e-3}]
    }
    incr stores
    set store_w [expr {$store_w + $total}]
  }
  if {$total > 0} {
    dict set watts [lindex $fields 0] $total
  }
}
close $table
puts [format "ir_map: %d stores, %.2f mW together" $stores [expr {$store_w * 1e3}]]

set matched 0
set total_w 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set power [dict get $watts $name]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  incr matched
  set total_w [expr {$total_w + $power}]
}
puts [format "ir_map: power of %d of %d listed instances set, %.2f mW" \
  $matched [dict size $watts] [expr {$total_w * 1e3}]]
if {$matched != [dict size $watts]} {
  utl::error PSM 900 "ir_map: [expr {[dict size $watts] - $matched}] instances of the power table are not in the layout"
}

# Feed points
# Each point becomes a square as wide as the strap under it. A point that
# misses its net's wires is an error, since the solver would quietly move it
# to the nearest node.
set sources_text [read [open $sources_file]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]" $sources_text -> points]} {
    utl::error PSM 901 "ir_map: no sources.$net_name in $sources_file"
  }
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set vsrc_file [file join $out_dir $net_name.vsrc]
  set vsrc [open $vsrc_file w]
  set count 0
  foreach {- layer_name x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $points] {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set width [expr {max($width, min([$box getDX], [$box getDY]))}]
        }
      }
    }
    if {$width == 0} {
      utl::error PSM 902 "ir_map: $net_name feed point ($x, $y) is not on a $layer_name wire of the net"
    }
    puts $vsrc [format "%.4f,%.4f,%.4f,%.3f" $x $y [expr {double($width) / $dbu}] $voltage]
    incr count
  }
  close $vsrc
  puts "ir_map: $net_name fed at $count points"

  analyze_power_grid -net $net_name -vsrc $vsrc_file \
    -voltage_file [file join $out_dir $net_name.voltage.csv]
}
