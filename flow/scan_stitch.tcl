# Scan chains of lumbyn_gfp, stitched by placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Clock ports that reach a net, through buffers, clock gates and muxes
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

# Domain of a register. The fast clocks win, because every domain also sees
# clk_shift in test mode.
proc domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return none
  }
  set ports [clock_ports [$clock getNet]]
  foreach name {clk_core clk_cli clk_ring clk_shift} {
    if {[lsearch -exact $ports $name] >= 0} {
      return [string map {clk_shift ring clk_ring ring clk_core core clk_cli cli} $name]
    }
  }
  return none
}

# Register behind a data pin, through buffers and inverters only
proc source_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
      }
      return $net
    }
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain
# A synchronizer's first stage travels with its second stage, which always
# follows it, so no chain ends on a first stage. A first stage is a register
# fed straight from another domain, or the register that sync_cell names meta
# (its input may come from a port or from reset logic).
set flops [dict create core {} cli {} ring {}]
set sources [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [source_register [$inst findITerm D]]
  dict set sources [$inst getName] $source
  if {($source ne "NULL" && [domain $source] ne [domain $inst])
      || [regexp {\.meta(\$|$)} [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}
set followers [dict create]
foreach {name source} $sources {
  if {$source ne "NULL" && [dict exists $first_stages [$source getName]]
      && ![dict exists $followers [$source getName]]
      && [domain $source] eq [domain [$block findInst $name]]} {
    dict set followers [$source getName] [$block findInst $name]
  }
}
set following [dict create]
foreach {name next} $followers {
  dict set following [$next getName] 1
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $following [$inst getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set key [domain $inst]
  if {$key eq "none"} {
    utl::error FLW 920 "Scan flop [$inst getName] has no clock"
  }
  dict lappend flops $key $inst
}
utl::report "Scan: [dict size $followers] of [dict size $first_stages] synchronizer first stages lead their second stage"

# Chains per domain
# The OCC count registers keep the last chain to themselves, as in the RTL,
# so that the tester finds them at the same place on every netlist. The other
# chains are shared out in proportion to the flop count, at least one a
# domain, by largest remainder.
# The scan swap has already joined the path's end to the last scan output,
# with the RTL's polarity.
set occ_path [odb::dbStringProperty_find $block scan_occ_path]
set occ_chain 0
if {$occ_path ne "NULL" && [$occ_path getValue] ne ""} {
  set occ_chain 1
  incr chain_count -1
}
set total 0
foreach key {core cli ring} {
  incr total [llength [dict get $flops $key]]
}
set shares [dict create]
set remainders {}
set given 0
foreach key {core cli ring} {
  set exact [expr {double($chain_count - 3) * [llength [dict get $flops $key]] / $total}]
  dict set shares $key [expr {1 + int($exact)}]
  incr given [expr {1 + int($exact)}]
  lappend remainders [list $key [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given < $chain_count} {
    dict incr shares [lindex $entry 0]
    incr given
  }
}

# Order by location
# Each domain is cut into strips of equal count from west to east. A chain
# climbs the west half of its strip and comes back down the east half, so both
# of its ends lie near the south edge, where the scan pins are. A first stage
# with no second stage of its own is moved off the end of its chain.
set chains {}
foreach key {core cli ring} {
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $key] {
    list $inst {*}[location $inst]
  }]]
  set count [dict get $shares $key]
  set size [expr {double([llength $members]) / $count}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $members [expr {int(round($strip * $size))}] [expr {int(round(($strip + 1) * $size)) - 1}]]
    set half [expr {[llength $part] / 2}]
    set west [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $part $half end]]
    set chain {}
    foreach entry [concat $west $east] {
      set inst [lindex $entry 0]
      lappend chain $inst
      if {[dict exists $followers [$inst getName]]} {
        lappend chain [dict get $followers [$inst getName]]
      }
    }
    if {[dict exists $first_stages [[lindex $chain end] getName]]} {
      for {set other [expr {[llength $chain] - 2}]} {$other >= 0} {incr other -1} {
        if {![dict exists $first_stages [[lindex $chain $other] getName]]} {
          set chain [concat [lreplace $chain $other $other] [list [lindex $chain $other]]]
          break
        }
      }
    }
    lappend chains [list $key $chain]
  }
}

# Stitch
set index 0
foreach entry $chains {
  lassign $entry key chain
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $bterm connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  [[$block findInst "scan_out_gate_$index"] findITerm A] connect $net
  utl::report "Scan: chain $index, $key, [llength $chain] flops"
  incr index
}
if {$occ_chain} {
  utl::report "Scan: chain $index, OCC counts [$occ_path getValue]"
}
