# Functional ECO on the routed design: exact frame acceptance in the deframer

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_accept_in.odb 5_4_accept_in.sdc

source $::env(ECO_NETLIST_HOOK)
source [file join [file dirname [info script]] dead_ties.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc is_fill {inst} {
  return [expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

# Cells that were there before and differ now, listed after each step
proc count_changed {step} {
  global block cells_before
  set changed 0
  set list [open $::env(REPORTS_DIR)/5_4_accept_changed_[string map {" " _} $step].txt w]
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [cell_state $inst] ne $state} {
      puts $list "$name $state -> [cell_state $inst]"
      incr changed
    }
  }
  close $list
  utl::report "ECO: $changed cells that were there before differ after $step"
}

# Cells before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
global_route -start_incremental

# Target netlist
# The register inputs that change are counted in the log of the netlist step.
# Registers that go take loads off scan enable nets that are dont_touch, so
# dont_touch is lifted for the step and set again on what is left.
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 0
}
set changed_nets [take_netlist $::env(ECO_NETLIST)]
utl::report "ECO: $changed_nets nets have other pins"
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach name $held_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
count_changed "the netlist step"

# Tie cells that drive nothing
set dead_ties [remove_dead_ties]

# New cells take the ECO's prefix
proc name_new_cells {} {
  global block cells_before
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] && ![string match $::env(ECO_PREFIX)* $name] && ![is_fill $inst]} {
      lappend added $inst
    }
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    $inst rename [format "%s%d" $::env(ECO_PREFIX) $::eco_index]
    incr ::eco_index
  }
}
set ::eco_index 0
name_new_cells

# Placement of the new cells
# Repair pushes neighbours aside as it sizes and buffers, so every cell that
# was there before goes back to its place first. Fill is then taken out only
# around the new cells, within 2 um and one row of where they stand. The cells
# that were there before are locked, so legalisation moves only the new ones,
# and fill closes the gaps after routing.
proc free_room {margin} {
  global block cells_before
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set freed 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || [is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set left [expr {[$box xMin] - $margin}]
    set right [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $height}]
    set top [expr {[$box yMax] + $height}]
    foreach y [dict keys $rows] {
      if {$y + $height <= $bottom || $y >= $top} {
        continue
      }
      set kept {}
      foreach entry [dict get $rows $y] {
        lassign $entry x0 x1 filler
        if {$x1 > $left && $x0 < $right} {
          odb::dbInst_destroy $filler
          incr freed
        } else {
          lappend kept $entry
        }
      }
      dict set rows $y $kept
    }
  }
  utl::report "ECO: $freed fill cells taken out"
}

proc place_new_cells {} {
  global block cells_before
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master x y orient
      if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
      }
    }
  }
  utl::report "ECO: $restored cells set back to their places"
  free_room [expr {2 * [$block getDbUnitsPerMicron]}]

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells
count_changed "placement"

# Repair
# The new acceptance logic waits for the ac word's claim, which release 1.1
# computes late in the cycle, and the netlist step keeps that logic. First
# only the new cells are sized and buffered, with every other cell
# dont_touch. The cells on paths that still fail then get a faster threshold
# voltage in place, which keeps their footprint, or are copied or buffered.
# No cell that was there before moves.
proc fence {open body} {
  global block cells_before
  set fenced {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && ![dict exists $open $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend fenced $inst
    }
  }
  uplevel 1 $body
  foreach inst $fenced {
    $inst setDoNotTouch 0
  }
}

proc failing_cells {} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  utl::report "ECO: [dict size $cells] cells on failing paths open to repair"
  return $cells
}

estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -digits 1 \
  > $reports/5_4_accept_placed_setup.rpt

fence {} {
  repair_timing -setup -verbose -skip_cell_moves -skip_placing_again
}
name_new_cells
place_new_cells
count_changed "repair of the new cells"

estimate_parasitics -placement
fence [failing_cells] {
  repair_timing -setup -verbose -sequence "remap clone buffer vt_swap swap" -skip_cell_moves -skip_placing_again
}
name_new_cells
place_new_cells
count_changed "repair of the late paths"

estimate_parasitics -placement
fence {} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
name_new_cells
place_new_cells
count_changed "hold repair"
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -digits 1 \
  > $reports/5_4_accept_repaired_setup.rpt

# Routing
# Every signal net at a new cell, or at a cell that took another footprint,
# loses its wires and is routed again. A threshold-voltage swap keeps the
# footprint and the pin shapes, so its wires stay. Nets whose pins changed
# lost their wires in the netlist step and in repair already.
set db [ord::get_db]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    set before [$db findMaster [lindex [dict get $cells_before $name] 0]]
    set now [$inst getMaster]
    if {[lrange [dict get $cells_before $name] 1 end] eq [lrange [cell_state $inst] 1 end]
        && [$before getWidth] == [$now getWidth] && [$before getHeight] == [$now getHeight]} {
      continue
    }
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getId] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/5_4_accept_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# What changed
set added 0
set removed 0
set changed 0
set report [open $reports/5_4_accept_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $report [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr added
  }
}
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $report "removed $name [lindex $state 0]"
    incr removed
  } elseif {[cell_state $inst] ne $state} {
    puts $report "changed $name $state -> [cell_state $inst]"
    incr changed
  }
}
close $report
utl::report "ECO: $added cells added, $removed removed, $changed changed, fill included"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
