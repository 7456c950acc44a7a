# Unit of each placed cell of a lumbyn_gfp database, with the die, stores and pins, as CSV

read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  format "%.3f,%.3f,%.3f,%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Clock nets
# A net that reaches a clock pin counts as well as those the tree builder marked, so that a
# buffer put on a clock net after the tree was built is still drawn as part of the tree.
set clock_net [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_net [$net getId] 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict set clock_net [$net getId] 1
      break
    }
  }
}

# Cells by name and kind
# A unit is the top-level instance that a cell sits in. The OCCs keep their own clock gates
# and mux, and every other cell that drives a clock net belongs to the clock trees. Clock
# gates outside the OCCs stay in their unit, and spare cells form a kind of their own.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  set id [$inst getId]
  set name [string map {\\ {}} [$inst getName]]
  lappend cells $id
  set instance($id) $inst
  set unit($id) ""
  set top [lindex [split $name .] 0]
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $clock_net [$net getId]]} {
      set drives_clock 1
    }
  }

  if {[string match spare_* $name]} {
    # A spare cell is in use once one of its inputs has left its group's tie net
    set kind($id) spare
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && ![string match spare_*_low [$net getName]]} {
        set kind($id) spare_used
      }
    }
    # Release 2.2's cells drive its start_* nets
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [string match start_* [$net getName]]} {
        set kind($id) spare_start
      }
    }
    set unit($id) spare
  } elseif {[string match ICG* [$master getName]] && ![string match u_occ_* $top]} {
    set kind($id) gate
  } elseif {[string match TIE* [$master getName]] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind($id) tie
  } elseif {$drives_clock && ![string match u_occ_* $top]} {
    set kind($id) clock
    set unit($id) clock
  } elseif {[$inst getSourceType] eq "TIMING"} {
    set kind($id) repair
  } else {
    set kind($id) logic
  }
  if {$kind($id) in {logic repair gate} && $unit($id) eq "" && [string first . $name] > 0} {
    set unit($id) $top
  }
}

# Fanout and fanin
# Stores count as sinks of their own unit. Clock pins are left out, or every register would
# pull the tree buffers into its unit.
set store_unit [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set store_unit [$inst getId] [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  }
}
foreach id $cells {
  set sinks($id) {}
  set drivers($id) {}
}
foreach id $cells {
  foreach iterm [$instance($id) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [dict exists $clock_net [$net getId]]} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_id [[$sink getInst] getId]
      if {[dict exists $store_unit $sink_id]} {
        lappend sinks($id) store:$sink_id
      } elseif {[info exists kind($sink_id)]} {
        lappend sinks($id) $sink_id
        lappend drivers($sink_id) $id
      }
    }
  }
}

# Most common unit among a list of neighbours, or none where two units share the lead
proc vote {neighbours} {
  global unit store_unit
  set counts [dict create]
  foreach neighbour $neighbours {
    if {[string match store:* $neighbour]} {
      set choice [dict get $store_unit [string range $neighbour 6 end]]
    } else {
      set choice $unit($neighbour)
    }
    if {$choice ni {"" clock spare}} {
      dict incr counts $choice
    }
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
  if {[llength $ranked] == 0 || ([llength $ranked] > 2 && [lindex $ranked 1] == [lindex $ranked 3])} {
    return ""
  }
  return [lindex $ranked 0]
}

# Units of unnamed cells
# Each round gives a cell without a unit the one that most of its sinks have, so that a logic
# cone joins the registers it feeds. Cells whose sinks never settle on a unit (port drivers, or
# a gate that feeds two units equally) then take the unit of their drivers in the same way. A
# cell waits until all its neighbours have a unit, and only when no cell can move does one
# round take the neighbours that have one, so that the result does not hang on the order.
set named_by_name 0
foreach id $cells {
  if {$unit($id) ne ""} {
    incr named_by_name
  }
}
foreach direction {sinks drivers} {
  set rounds 0
  set patient 1
  while 1 {
    set found {}
    foreach id $cells {
      if {$unit($id) ne ""} {
        continue
      }
      set neighbours [set ${direction}($id)]
      if {$patient && [lsearch -exact [lmap neighbour $neighbours {
          expr {[string match store:* $neighbour] ? "store" : $unit($neighbour)}}] ""] >= 0} {
        continue
      }
      set choice [vote $neighbours]
      if {$choice ne ""} {
        lappend found $id $choice
      }
    }
    if {[llength $found] == 0} {
      if {!$patient} {
        break
      }
      set patient 0
      continue
    }
    foreach {id choice} $found {
      set unit($id) $choice
    }
    set patient 1
    incr rounds
  }
  puts "unit_picture: $rounds rounds through $direction"
}

# CSV
set csv [open $::env(UNIT_CSV) w]
puts $csv "kind,name,master,unit,x_min,y_min,x_max,y_max"
puts $csv "die,[$block getName],,,[microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    puts $csv "store,$name,[[$inst getMaster] getName],[lindex [split $name .] 0],[microns [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  puts $csv "pin,[string map {\\ {}} [$bterm getName]],[$bterm getIoType],,[microns [$bterm getBBox]]"
}
set counts [dict create]
set without 0
foreach id $cells {
  set inst $instance($id)
  set name [string map {\\ {}} [$inst getName]]
  puts $csv "$kind($id),$name,[[$inst getMaster] getName],$unit($id),[microns [$inst getBBox]]"
  dict incr counts $kind($id)
  if {$unit($id) eq ""} {
    incr without
  }
}
close $csv

set total [llength $cells]
puts "unit_picture: $total cells, $named_by_name with a unit from their name or clock net"
foreach kind_name [lsort [dict keys $counts]] {
  puts "unit_picture: [dict get $counts $kind_name] $kind_name cells"
}
puts [format "unit_picture: %d cells without a unit (%.2f%%)" $without [expr {100.0 * $without / $total}]]
