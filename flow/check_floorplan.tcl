# Floorplan and scan check of a placed lumbyn_gfp database

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Flow settings
set settings [dict create]
set config [open [file join [file dirname [info script]] config.mk]]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(\S.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name expected} {CORE_UTILIZATION 54 MAX_ROUTING_LAYER M7 SCAN_CHAINS 16 MACRO_HALO 2.0} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "setting $name is not $expected"
  }
}

read_db $::env(CHECK_DB)
write_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_NETLIST)]} {
  write_verilog $::env(CHECK_NETLIST)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.5) > 0.015} {
  fail "die ratio [format %.3f $ratio], not 1.5 west to east"
}
set cell_area 0.0
set macro_area 0.0
set stores {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend stores $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $utilization]
if {$utilization < 53.5 || $utilization > 62.0} {
  fail "utilization [format %.1f $utilization]% outside 53.5% to 62%"
}

# Stores
set halo [dict get $settings MACRO_HALO]
set rows [dict create ingress {} egress {}]
foreach inst $stores {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    fail "unexpected macro [$inst getName]"
  } elseif {[regexp {ing\w*\\?\[} [$inst getName]]} {
    dict lappend rows ingress [list [$box xMin] [$inst getOrient] [$box yMax] [$inst getName]]
  } elseif {[regexp {egr\w*\\?\[} [$inst getName]]} {
    dict lappend rows egress [list [$box xMin] [$inst getOrient] [$box yMin] [$inst getName]]
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
}
set channel [dict get $settings MACRO_CHANNEL]
set flush [[$tech findLayer M4] getPitch]
foreach {row orientations edge} [list ingress {MY R0 MY R0} [$core yMax] egress {R180 MX R180 MX} [$core yMin]] {
  set members [lsort -integer -index 0 [dict get $rows $row]]
  if {[llength $members] != 4} {
    fail "$row row has [llength $members] stores"
    continue
  }
  if {[lmap member $members {lindex $member 1}] ne $orientations} {
    fail "$row orientations [lmap member $members {lindex $member 1}], not $orientations"
  }
  foreach member $members {
    if {abs([lindex $member 2] - $edge) > $flush} {
      fail "[lindex $member 3] is not flush with the core edge"
    }
  }
  set width [[[lindex $stores 0] getMaster] getWidth]
  foreach pair {0 2} {
    set gap [um [expr {[lindex $members [expr {$pair + 1}] 0] - [lindex $members $pair 0] - $width}]]
    if {abs($gap - $channel) > 0.5} {
      fail "$row pin channel $pair is [format %.2f $gap] um"
    }
  }
  set middle [expr {([lindex $members 0 0] + [lindex $members 3 0] + $width) / 2.0}]
  if {abs([um [expr {$middle - ([$core xMin] + [$core xMax]) / 2.0}]]) > 1.0} {
    fail "$row row is not centred"
  }
}

# Keep-outs
# Global placement may still overlap a halo, so cells are held to the halos
# only once the placement is legal.
if {[info exists ::env(CHECK_LEGAL)]} {
  set keepout [expr {int(round($halo * $dbu)) - 1}]
  foreach inst $stores {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $keepout}]
    set ly [expr {[$box yMin] - $keepout}]
    set ux [expr {[$box xMax] + $keepout}]
    set uy [expr {[$box yMax] + $keepout}]
    foreach cell $cells {
      set other [$cell getBBox]
      if {[$other xMax] > $lx && [$other xMin] < $ux && [$other yMax] > $ly && [$other yMin] < $uy} {
        fail "[$cell getName] inside the halo of [$inst getName]"
      }
    }
  }
}
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
if {$soft < 4 || $hard < [llength $stores]} {
  fail "$hard halo and $soft channel blockages, expected [llength $stores] and 4"
}

# Pins
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set rules {
  {clk_cli west M4 any} {rst_cli_n west M4 any}
  {cli_rx_* west M4 north} {cli_tx_* west M4 south}
  {clk_core east M4 any} {rst_core_n east M4 any}
  {line_tx_* east M4 north} {line_rx_* east M4 south}
  {ring_in_* north M5 any} {ring_node_id* north M5 any} {clk_ring north M5 any} {rst_ring_n north M5 any}
  {ring_out_* south M5 any} {scan_* south M5 any} {clk_shift south M5 any} {test_mode south M5 any}
}
set pin_points {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $dbu} {
    set side west
  } elseif {$x >= [$die xMax] - $dbu} {
    set side east
  } elseif {$y <= [$die yMin] + $dbu} {
    set side south
  } else {
    set side north
  }
  set layer [[$box getTechLayer] getName]
  lappend pin_points [list $name $x $y]
  set matched 0
  foreach rule $rules {
    lassign $rule pattern edge expected half
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    if {$side ne $edge || $layer ne $expected} {
      fail "port $name on $side $layer, expected $edge $expected"
    } elseif {($half eq "north" && $y < $middle_y) || ($half eq "south" && $y > $middle_y)} {
      fail "port $name is not in the $half half"
    }
    break
  }
  if {!$matched} {
    fail "port $name has no side rule"
  }
}
# Ring outputs, each exactly below its ring input with the same layer and size
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ring_out_* $name] || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set partner [$block findBTerm [string map {ring_out ring_in} $name]]
  if {$partner eq "NULL" || [llength [$partner getBPins]] == 0} {
    fail "port $name has no ring input partner"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set other [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
  if {[$box xMin] != [$other xMin] || [$box xMax] != [$other xMax] || [$box getDY] != [$other getDY]
      || [[$box getTechLayer] getName] ne [[$other getTechLayer] getName]} {
    fail [format "port %s at x %.3f um on %s, %.3f x %.3f um, not as %s" $name \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [[$box getTechLayer] getName] \
      [um [$box getDX]] [um [$box getDY]] [$partner getName]]
  }
}

foreach clock {clk_core clk_cli clk_ring clk_shift} {
  set point [lsearch -inline -index 0 $pin_points $clock]
  foreach other $pin_points {
    set distance [expr {hypot([lindex $other 1] - [lindex $point 1], [lindex $other 2] - [lindex $point 2])}]
    if {[string match rst_* [lindex $other 0]] || [lindex $other 0] eq $clock} {
      continue
    }
    if {$distance < 4.0 * $dbu} {
      fail "data port [lindex $other 0] within 4 um of $clock"
    }
  }
}

# Routing layers
if {[$block getMaxRoutingLayer] > [[$tech findLayer M7] getRoutingLevel]} {
  fail "signal routing reaches above M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  foreach layer {M1 M2 M5 M8 M9} {
    if {$layer ni $layers} {
      fail "[$net getName] has no straps on $layer"
    }
  }
}
# Before legalization the cells sit off their rails, so only the grid itself
# is checked.
set grid_mode [expr {[info exists ::env(CHECK_LEGAL)] ? {} : {-floorplanning}}]
check_power_grid -net VDD {*}$grid_mode
check_power_grid -net VSS {*}$grid_mode

# Clock domains, traced as in the stitch
proc clock_ports {net} {
  global clock_port_memo
  set id [$net getId]
  if {[info exists clock_port_memo($id)]} {
    return $clock_port_memo($id)
  }
  set clock_port_memo($id) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      continue
    } else {
      set inputs [$inst getITerms]
    }
    foreach input $inputs {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set clock_port_memo($id) [lsort -unique $ports]
  return $clock_port_memo($id)
}

proc domain {inst} {
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  foreach name {clk_core clk_cli clk_ring clk_shift} {
    if {[lsearch -exact $ports $name] >= 0} {
      return [string map {clk_shift ring clk_ring ring clk_core core clk_cli cli} $name]
    }
  }
  return none
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Register behind a pin through buffers and inverters, or NULL
proc source_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set output [driver $net]
    if {$output eq "NULL"} {
      return "NULL"
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Port behind a net through buffers and pairs of inverters, or an empty string
proc port_behind {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 == 0 ? [$bterm getName] : ""}]
    }
    set output [driver $net]
    if {$output eq "NULL"} {
      return ""
    }
    set master [[[$output getInst] getMaster] getName]
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
  return ""
}

# Chains
set on_chain [dict create]
set chain_count [dict get $settings SCAN_CHAINS]
for {set index 0} {$index < $chain_count} {incr index} {
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set gate [[driver $port_net] getInst]
  while {[regexp {^BUF} [[$gate getMaster] getName]]} {
    set gate [[driver [[$gate findITerm A] getNet]] getInst]
  }
  set inputs [lmap pin {A B} {[$gate findITerm $pin] getNet}]
  if {![string match AND2* [[$gate getMaster] getName]] || [port_behind [lindex $inputs 1]] ne "test_mode"} {
    fail "scan_out\[$index\] is not gated by test_mode"
    continue
  }
  # The last chain holds the two OCC count registers alone, client count last.
  if {$index == $chain_count - 1} {
    set inst [source_register [$gate findITerm A]]
    if {$inst eq "NULL" || ![string match u_occ_cli.* [$inst getName]]
        || [string match SDFH* [[$inst getMaster] getName]]} {
      fail "chain $index does not end on the client OCC count register"
    } else {
      puts "chain $index: OCC counts, ends on [$inst getName]"
    }
    continue
  }
  set flops {}
  set domains {}
  set inst [source_register [$gate findITerm A]]
  while {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set on_chain [$inst getName] $index
    lappend domains [domain $inst]
    if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "scan enable of [$inst getName] does not come from scan_en"
    }
    set inst [source_register [$inst findITerm SI]]
  }
  set head [expr {$inst eq "NULL" ? "scan_in" : [$inst getName]}]
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    fail "chain $index spans the domains $domains"
  }
  set tail [lindex $flops 0]
  set source [source_register [$tail findITerm D]]
  if {($source ne "NULL" && [domain $source] ne [domain $tail]) || [regexp {\.meta(\$|$)} [$tail getName]]} {
    fail "chain $index ends on the synchronizer first stage [$tail getName]"
  }
  puts "chain $index: [llength $flops] flops, domain $domains, from $head"
}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    fail "[$inst getName] is on no chain"
  }
}

# Spare cells, each where the floorplan fixed it and on no chain
set record [odb::dbStringProperty_find $block spare_cells]
if {$record eq "NULL" || [$record getValue] eq ""} {
  fail "no record of spare cells in the database"
  set record {}
} else {
  set record [$record getValue]
}
set recorded [dict create]
set present 0
set spare_area 0.0
set halves [dict create west 0 east 0 south 0 north 0]
foreach {name master_name x y orient} $record {
  dict set recorded $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare cell $name is missing"
    continue
  }
  incr present
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  lassign [$inst getLocation] at_x at_y
  if {[$master getName] ne $master_name} {
    fail "spare cell $name is [$master getName], not $master_name"
  }
  if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
    fail [format "spare cell %s moved to (%.3f, %.3f) %s from (%.3f, %.3f) %s" $name \
      [um $at_x] [um $at_y] [$inst getOrient] [um $x] [um $y] $orient]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "spare cell $name is [$inst getPlacementStatus], not fixed"
  }
  if {[string match SDF* [$master getName]] || [dict exists $on_chain $name]} {
    fail "spare cell $name is a scan cell or on a chain"
  }
  regexp {^spare_(\d+)_} $name -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && ![string match *_tie $name]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        fail "spare cell $name drives [$net getName]"
      }
    } elseif {[$net getName] ne "spare_${group}_low"} {
      fail "spare cell $name pin [[$iterm getMTerm] getName] is on [$net getName], not its tie"
    }
  }
  if {[string match *_tie $name]} {
    set box [$inst getBBox]
    dict incr halves [expr {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
    dict incr halves [expr {([$box yMin] + [$box yMax]) / 2 < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}]
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $recorded [$inst getName]]} {
    fail "spare cell [$inst getName] is not in the record"
  }
}
set groups [expr {[dict get $halves west] + [dict get $halves east]}]
puts [format "spare cells: %d in %d groups, %.1f um2, %.2f%% of %d cells (west %d, east %d, south %d, north %d groups)" \
  $present $groups $spare_area [expr {100.0 * $present / max(1, [llength $cells])}] \
  [llength $cells] {*}[dict values $halves]]
foreach half {west east south north} {
  if {[dict get $halves $half] == 0} {
    fail "no spare group in the $half half"
  }
}

set fanout 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set fanout [expr {max($fanout, [llength [[[$inst findITerm SE] getNet] getITerms]])}]
  }
}
puts "scan enable: largest fanout $fanout"
if {[info exists ::env(CHECK_LEGAL)] && $fanout > 64} {
  fail "scan_en has no buffer tree (a net with $fanout loads)"
}

if {$failures > 0} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: pass"
