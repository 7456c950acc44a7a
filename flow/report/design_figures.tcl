# Utilization, SLVT share and signal layers of a lumbyn_gfp database

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

# Utilization
# Fillers are left out, so that a filled database reads as its logic.
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "utilization   %.1f%% (%.0f of %.0f um2, cells and macros over the core)" \
  [expr {100.0 * $area / $core_area}] $area $core_area]

# SLVT share of the logic cells
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share    %.1f%% (%d of %d cells)" $share $slvt $cells]
if {$share > 28.0} {
  puts "FAIL SLVT share over 28%"
  incr failures
}

# Signal layers
# Every shape and via of a signal wire is walked. A via counts on both its layers.
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  puts "FAIL the router may use layers above M7"
  incr failures
}
set decoder [odb::dbWireDecoder]
set routed 0
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_nets [$net getName]
      break
    }
  }
}
puts "signal layers [llength $high_nets] of $routed routed nets above M7"
if {[llength $high_nets] > 0} {
  puts "FAIL signal wires above M7, for example [lrange $high_nets 0 4]"
  incr failures
}

if {$failures > 0} {
  exit 1
}
