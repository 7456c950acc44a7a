# Pin order of lumbyn_gfp on all four edges

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set die_middle_y [expr {$die_height / 2.0}]

# Bus bits ascend from south to north on the west and east edges and from west
# to east on the north and south edges.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread pins evenly between two points of an edge, each on a track.
proc place_group {pins edge layer from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "west" || $edge eq "east"} {
    set tracks [$grid getGridY]
    set size {0.192 0.024}
  } else {
    set tracks [$grid getGridX]
    set size {0.024 0.192}
  }
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set count [llength $pins]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$count > 1 ? $from + $index * $pitch : ($from + $to) / 2.0}]
    set track [expr {round(($along * $dbu - $first) / double($step))}]
    set along [expr {($first + $track * $step) / double($dbu)}]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set location [list $along 0.0] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Free spans beside the store rows
set store_lx $die_width
set store_ux 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set store_lx [expr {min($store_lx, double([[$inst getBBox] xMin]) / $dbu)}]
    set store_ux [expr {max($store_ux, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}

# Clock pins sit alone, clear of data pins on either side.
set edge_clearance 6.0
set clock_clearance 5.0
set reset_offset 2.5

# West, client PCS
place_group clk_cli west M4 $die_middle_y $die_middle_y
place_group rst_cli_n west M4 [expr {$die_middle_y - $reset_offset}] [expr {$die_middle_y - $reset_offset}]
place_group [concat [bus cli_rx_block 66] cli_rx_valid [bus cli_rx_tag 2]] west M4 \
  [expr {$die_middle_y + $clock_clearance}] [expr {$die_height - $edge_clearance}]
place_group [concat [bus cli_tx_block 66] cli_tx_valid [bus cli_tx_tag 2]] west M4 \
  $edge_clearance [expr {$die_middle_y - $reset_offset - $clock_clearance}]

# East, ODTU multiplexer
place_group clk_core east M4 $die_middle_y $die_middle_y
place_group rst_core_n east M4 [expr {$die_middle_y - $reset_offset}] [expr {$die_middle_y - $reset_offset}]
place_group [concat [bus line_tx_data 64] line_tx_valid [bus line_tx_tag 2] [bus line_tx_req 4]] east M4 \
  [expr {$die_middle_y + $clock_clearance}] [expr {$die_height - $edge_clearance}]
place_group [concat [bus line_rx_data 64] line_rx_valid [bus line_rx_tag 2]] east M4 \
  $edge_clearance [expr {$die_middle_y - $reset_offset - $clock_clearance}]

# North, ring in, west of the ingress stores
set span_ux [expr {$store_lx - $edge_clearance}]
set clock_x [expr {$span_ux - $clock_clearance}]
place_group [concat ring_in_valid [bus ring_in_data 16] [bus ring_node_id 4] rst_ring_n] north M5 \
  $edge_clearance [expr {$clock_x - $clock_clearance}]
place_group clk_ring north M5 $clock_x $clock_x

# South, ring out west of the egress stores and scan east of them
# Slices stand in one column, so each ring output sits exactly below its ring
# input, with the same layer and size. The ring then crosses the channel
# between two slices in straight wires.
foreach name [concat ring_out_valid [bus ring_out_data 16]] {
  set partner [string map {ring_out ring_in} $name]
  set box [lindex [[lindex [[$block findBTerm $partner] getBPins] 0] getBoxes] 0]
  set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
  place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list $along 0.0] \
    -pin_size $size -force_to_die_boundary
}
set span_lx [expr {$store_ux + $edge_clearance}]
set clock_x [expr {$span_lx + $clock_clearance}]
place_group clk_shift south M5 $clock_x $clock_x
place_group [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]] south M5 \
  [expr {$clock_x + $clock_clearance}] [expr {$die_width - $edge_clearance}]
