# Die, store rows and keep-outs of lumbyn_gfp

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set db [ord::get_db]

# Spare cells
# They are created here so that their area counts in the utilization, and
# placed once the stores and keep-outs stand.
source [file join [file dirname [info script]] spare_cells.tcl]
create_spare_cells

# Area after scan
# Each plain flop is counted at its scan twin's area, because the swap comes
# after the floorplan and the utilization target includes it. Spare flops
# are never swapped.
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set stores {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend stores $inst
    continue
  }
  set area [master_area $master]
  if {[regexp {^DFFHQN?x([1-4])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && ![string match spare_* [$inst getName]]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set area [master_area $twin]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set gate_area [master_area [$db findMaster AND2x2_ASAP7_75t_R]]
set cell_area [expr {$cell_area + $::env(SCAN_CHAINS) * $gate_area}]

# Core and die
# The core keeps release 2.0's outline, CORE_ROWS rows of CORE_SITES sites,
# so that a new layout takes the old one's place in the slice with the same
# pins and bumps. Release 2.0 sized it from its own netlist at
# CORE_UTILIZATION, 1.5 times as wide as tall.
set margin $::env(CORE_MARGIN)
set rows $::env(CORE_ROWS)
set sites $::env(CORE_SITES)
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

utl::report "Floorplan: cells after scan [format %.1f $cell_area] um2, stores [format %.1f $macro_area] um2"
utl::report "Floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um,\
  die [format %.3f $die_width] x [format %.3f $die_height] um,\
  utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site [$site getName]
source $::env(MAKE_TRACKS)

# Store rows
# Ingress stores form the north row and egress stores the south row, in facing
# pairs around a pin channel. The read-data pins end up nearest the middle band.
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set ingress {}
set egress {}
foreach inst $stores {
  if {[regexp {ing\w*\\?\[(\d+)} [$inst getName] -> index]} {
    lappend ingress [list $index $inst]
  } elseif {[regexp {egr\w*\\?\[(\d+)} [$inst getName] -> index]} {
    lappend egress [list $index $inst]
  } else {
    utl::error FLW 901 "Store [$inst getName] is neither ingress nor egress"
  }
}
if {[llength $ingress] != 4 || [llength $egress] != 4} {
  utl::error FLW 902 "Expected four ingress and four egress stores"
}

set store_master [[lindex $stores 0] getMaster]
set store_width [expr {double([$store_master getWidth]) / $dbu}]
set store_height [expr {double([$store_master getHeight]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set pair_width [expr {2 * $store_width + $channel}]
set row_width [expr {2 * $pair_width + $channel}]
set row_lx [expr {$core_lx + round(($core_ux - $core_lx - $row_width) / 2.0 / $site_width) * $site_width}]
set store_x [list \
  $row_lx \
  [expr {$row_lx + $store_width + $channel}] \
  [expr {$row_lx + $pair_width + $channel}] \
  [expr {$row_lx + $pair_width + $channel + $store_width + $channel}]]

# The placer moves each store onto the M4 tracks of its pins, which can lift
# the north row out of the core by a few nanometres. Such a store goes one
# track lower.
proc place_store_row {stores positions y orientations} {
  set step [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach entry [lsort -integer -index 0 $stores] position $positions orient $orientations {
    set inst [lindex $entry 1]
    place_macro -macro_name [$inst getName] -location [list $position $y] -orientation $orient
    if {[[$inst getBBox] yMax] > [[[ord::get_db_block] getCoreArea] yMax]} {
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $position [expr {$y - $step}]] \
        -orientation $orient
    }
  }
}

place_store_row $ingress $store_x [expr {$core_uy - $store_height}] {MY R0 MY R0}
place_store_row $egress $store_x $core_ly {R180 MX R180 MX}

# Keep-outs
# A hard blockage rings every store. Soft blockages cover each pin channel and
# its mouth, so that global placement leaves them to the hold buffers and the
# router.
proc add_blockage {lx ly ux uy soft} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {int(round($lx * $dbu))}] [expr {int(round($ly * $dbu))}] \
    [expr {int(round($ux * $dbu))}] [expr {int(round($uy * $dbu))}]]
  if {$soft} {
    $blockage setSoft
  }
}

foreach inst $stores {
  set box [$inst getBBox]
  add_blockage \
    [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}] 0
}

set mouth 4.0
foreach pair {0 2} {
  set channel_lx [expr {[lindex $store_x $pair] + $store_width + $halo}]
  set channel_ux [expr {[lindex $store_x [expr {$pair + 1}]] - $halo}]
  add_blockage $channel_lx [expr {$core_uy - $store_height - $halo - $mouth}] $channel_ux $core_uy 1
  add_blockage $channel_lx $core_ly $channel_ux [expr {$core_ly + $store_height + $halo + $mouth}] 1
}

place_spare_cells [file join $::env(REPORTS_DIR) spare_cells.csv]

# Pins
source [file join [file dirname [info script]] pins.tcl]
