# Spare cell groups for metal-only changes

# Each group sits in one row: a tie cell, then the gates and the flop, every
# input on the tie's net and every output open. Instances are named
# spare_<group>_<cell> and their tie net spare_<group>_low.
set ::spare_share 0.005
set ::spare_group {
  tie   TIELOx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  dff   DFFHQNx1_ASAP7_75t_R
}

# Creates the groups unplaced, about spare_share of the cells already in the
# block, and returns the number of groups.
proc create_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  set per_group [expr {[llength $::spare_group] / 2}]
  set groups [expr {max(1, int(round($::spare_share * $cells / $per_group)))}]

  for {set group 0} {$group < $groups} {incr group} {
    set low [odb::dbNet_create $block spare_${group}_low]
    foreach {cell master_name} $::spare_group {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 950 "Spare cell master $master_name not found"
      }
      set inst [odb::dbInst_create $block $master spare_${group}_$cell]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$cell eq "tie" || [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }

      # The flop gets no dont_touch, because the tree builder stops (ODB-0370)
      # on a dont_touch spare flop. Its clock pin stays on the tie.
      if {$cell ne "dff"} {
        $inst setDoNotTouch 1
      }
    }

    # The net can only be marked once its pins are on it.
    $low setDoNotTouch 1
  }
  utl::report "Spare cells: $groups groups of $per_group cells, [expr {$groups * $per_group}] cells,\
    [format %.2f [expr {100.0 * $groups * $per_group / $cells}]]% of $cells"
  return $groups
}

# Places the groups on a regular grid over the core, clear of the store rows
# with their halos and channels, and of every placement blockage, and fixes
# them. Writes the table of spare cells to table_path.
proc place_spare_cells {table_path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {double([$core xMin]) / $dbu}]
  set core_ly [expr {double([$core yMin]) / $dbu}]
  set core_ux [expr {double([$core xMax]) / $dbu}]
  set core_uy [expr {double([$core yMax]) / $dbu}]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set halo $::env(MACRO_HALO)
  set margin 1.0

  set names [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^spare_(\d+)_tie$} [$inst getName] -> group] ? $group : [continue]}
  }]]
  set groups [llength $names]
  set group_width 0.0
  foreach {cell master_name} $::spare_group {
    set group_width [expr {$group_width + double([[[ord::get_db] findMaster $master_name] getWidth]) / $dbu}]
  }

  # Rows around the stores
  # tapcell leaves every row that holds a placed cell uncut, and would then
  # put taps under the stores. The rows are cut here as tapcell would cut
  # them, so that it finds nothing left to cut.
  cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width [expr {2.0 * [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] / $dbu}]

  # Keep-outs
  # Each store row counts as one box with its halo, so that no group lands in
  # a channel between two stores, blocked or not.
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]
  }
  set stores [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
  }]
  foreach store $stores {
    set lx [$store xMin]
    set ux [$store xMax]
    foreach other $stores {
      if {[$other yMin] == [$store yMin]} {
        set lx [expr {min($lx, [$other xMin])}]
        set ux [expr {max($ux, [$other xMax])}]
      }
    }
    lappend keepouts [list [expr {double($lx) / $dbu - $halo}] [expr {double([$store yMin]) / $dbu - $halo}] \
      [expr {double($ux) / $dbu + $halo}] [expr {double([$store yMax]) / $dbu + $halo}]]
  }

  # Grid
  # tapcell puts a tap every 25 um (in sites) from the start of each row
  # piece, and it leaves out a tap that would land on a fixed cell. So a
  # group goes in the middle of every whole gap between taps of a row piece.
  # The grid gets more rows until it has enough free places, and any surplus
  # is dropped evenly.
  set tap_pitch [expr {floor(25.0 / $site_width) * $site_width}]
  set core_height [expr {$core_uy - $core_ly}]
  for {set tile_rows 2} {$tile_rows < 100} {incr tile_rows} {
    set places {}
    for {set row 0} {$row < $tile_rows} {incr row} {
      set y [expr {$core_ly + round(($row + 0.5) * $core_height / $tile_rows / $row_height) * $row_height}]
      set pieces [lsort -integer -index 0 [lmap piece [$block getRows] {
        set box [$piece getBBox]
        expr {[$box yMin] == int(round($y * $dbu)) ? [list [$box xMin] [$box xMax]] : [continue]}
      }]]
      foreach piece $pieces {
        set start [expr {double([lindex $piece 0]) / $dbu}]
        set gaps [expr {int((double([lindex $piece 1]) / $dbu - $start) / $tap_pitch + 1e-6)}]
        for {set gap 0} {$gap < $gaps} {incr gap} {
          set x [expr {$start + ($gap + 0.5) * $tap_pitch - $group_width / 2.0}]
          set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
          set clear 1
          foreach box $keepouts {
            lassign $box lx ly ux uy
            if {$x - $margin < $ux && $x + $group_width + $margin > $lx
                && $y - $margin < $uy && $y + $row_height + $margin > $ly} {
              set clear 0
              break
            }
          }
          if {$clear} {
            lappend places [list $x $y]
          }
        }
      }
    }
    if {[llength $places] >= $groups} {
      break
    }
  }
  if {[llength $places] < $groups} {
    utl::error FLW 951 "No grid holds $groups spare groups"
  }
  set chosen {}
  for {set index 0} {$index < $groups} {incr index} {
    lappend chosen [lindex $places [expr {int($index * [llength $places] / double($groups))}]]
  }
  utl::report "Spare cells: $tile_rows rows of groups, [llength $places] free places, $groups used"

  # Place and fix
  # Each cell takes the orientation of its row, as the rows alternate.
  set table [open $table_path w]
  puts $table "group,cell,instance,master,x_um,y_um,orientation"
  set record {}
  foreach group $names place $chosen {
    lassign $place x y
    set orient ""
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == int(round($y * $dbu))} {
        set orient [$row getOrient]
        break
      }
    }
    if {$orient eq ""} {
      utl::error FLW 952 "No row starts at y [format %.3f $y] um for spare group $group"
    }
    foreach {cell master_name} $::spare_group {
      set inst [$block findInst spare_${group}_$cell]
      $inst setOrient $orient
      $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
      # FIRM is the database's name for the DEF status FIXED.
      $inst setPlacementStatus FIRM
      lassign [$inst getLocation] location_x location_y
      lappend record [$inst getName] $master_name $location_x $location_y $orient
      puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%s" $group $cell [$inst getName] $master_name \
        [expr {double($location_x) / $dbu}] [expr {double($location_y) / $dbu}] $orient]
      set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
    }
  }
  close $table

  # The floorplan check compares every spare cell with this record.
  odb::dbStringProperty_create $block spare_cells [join $record " "]
  utl::report "Spare cells: [expr {[llength $record] / 5}] cells placed and fixed, table in $table_path"
}
