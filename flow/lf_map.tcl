# Release 2.1 on the spare cells of release 2.0's routed database
#
# Each row connects one pin to a net. A net named @INSTANCE/PIN is the net on
# that pin in release 2.0, read before any change, and a net that does not
# exist yet is created. Every other pin of a spare cell stays on its group's
# tie net. Writes the mapped database with the changed nets' wires removed,
# the list of changed nets and the count by cell type and group.

read_db $::env(LF_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synchronizer pairs, one foreign flag each, first stage behind an AO22 scan
# mux and second stage on the first stage's QN. Both stages share a clock leaf
# of clk_cli that drives only flip-flops. Each pair is stitched into scan
# chain 13 between the two flip-flops named, the next one on the same clock
# leaf where chain 13 has one there, for hold in shift.
#   name  first second  flag_net    leaf  scan_en  scan_en_n  chain_prev chain_next
set pairs {
  sync0 16 15 lf_flag0_west 78 net928  net891 {u_egr\[3\].u_fifo.out_data\[40\]$_DFF_P_} {u_ing\[2\].u_fifo.wr_index\[1\]$_DFFE_PP_}
  sync1 23 24 lf_flag1_west 79 net655  net642 {u_ing\[2\].u_fifo.wr_gray_far\[0\]$_DFFE_PP_} {u_ing\[2\].u_fifo.g_ptr_sync\[3\].u_rd_gray.meta$_DFF_P_}
  sync2 22 14 lf_flag2_west 55 net729  net803 {u_ing\[2\].u_fifo.wr_gray\[1\]$_DFFE_PP_} {u_ing\[2\].u_fifo.wr_index\[2\]$_DFFE_PP_}
  sync3 30 37 lf_flag3_west 45 net722  net616 {u_ing\[2\].u_fifo.wr_index\[2\]$_DFFE_PP_} {u_ing\[2\].u_fifo.wr_index\[3\]$_DFFE_PP_}
  core  8  7  @u_core_reset_sync.meta$_DFF_P_/D 70 net1032 net1021 {u_egr\[3\].u_fifo.out_data\[0\]$_DFF_P_} {u_egr\[3\].u_fifo.u_rd_peer_ack.meta$_DFF_P_}
}

# Hunt state into the west: a buffer beside the hunt and one halfway
set rows {}
foreach {client east middle} {0 28 18  1 36 26  2 35 25  3 38 33} {
  lappend rows [list spare_${east}_buf A in_sync$client]
  lappend rows [list spare_${east}_buf Y lf_flag${client}_east]
  lappend rows [list spare_${middle}_buf A lf_flag${client}_east]
  lappend rows [list spare_${middle}_buf Y lf_flag${client}_west]
}

foreach {name first second flag leaf scan_en scan_en_n prev next} $pairs {
  lappend rows [list spare_${first}_ao22 A1 $flag]
  lappend rows [list spare_${first}_ao22 A2 $scan_en_n]
  lappend rows [list spare_${first}_ao22 B1 "@$next/SI"]
  lappend rows [list spare_${first}_ao22 B2 $scan_en]
  lappend rows [list spare_${first}_ao22 Y lf_${name}_d]
  lappend rows [list spare_${first}_dff D lf_${name}_d]
  lappend rows [list spare_${first}_dff CLK clknet_leaf_${leaf}__017571_]
  lappend rows [list spare_${first}_dff QN lf_${name}_meta]
  lappend rows [list spare_${second}_dff D lf_${name}_meta]
  lappend rows [list spare_${second}_dff CLK clknet_leaf_${leaf}__017571_]
  lappend rows [list spare_${second}_dff QN lf_${name}_q]
  lappend rows [list $next SI lf_${name}_q]
}

# Flag of the slot's client: in_sync by slot, then the core reset
lappend rows {spare_15_ao22 A1 lf_sync0_q}
lappend rows {spare_15_ao22 A2 {@u_encoder.slot\[0\]$_DFF_P_/QN}}
lappend rows {spare_15_ao22 B1 lf_sync1_q}
lappend rows {spare_15_ao22 B2 @_058842_/Y}
lappend rows {spare_15_ao22 Y lf_in_sync_01}
lappend rows {spare_14_ao22 A1 lf_sync2_q}
lappend rows {spare_14_ao22 A2 {@u_encoder.slot\[0\]$_DFF_P_/QN}}
lappend rows {spare_14_ao22 B1 lf_sync3_q}
lappend rows {spare_14_ao22 B2 @_058842_/Y}
lappend rows {spare_14_ao22 Y lf_in_sync_23}
lappend rows {spare_15_inv A {@u_encoder.slot\[1\]$_DFF_P_/QN}}
lappend rows {spare_15_inv Y lf_slot1}
lappend rows {spare_7_ao22 A1 lf_in_sync_01}
lappend rows {spare_7_ao22 A2 {@u_encoder.slot\[1\]$_DFF_P_/QN}}
lappend rows {spare_7_ao22 B1 lf_in_sync_23}
lappend rows {spare_7_ao22 B2 lf_slot1}
lappend rows {spare_7_ao22 Y lf_in_sync_slot}
lappend rows {spare_7_inv A lf_core_q}
lappend rows {spare_7_inv Y lf_core_up}
lappend rows {spare_4_nand2 A lf_in_sync_slot}
lappend rows {spare_4_nand2 B lf_core_up}
lappend rows {spare_4_nand2 Y lf_out_of_sync}

# Idle choice. _040861_ is low while the slot's client is between frames
# (neither busy nor owing a terminate), and _049380_ is low there exactly when
# the encoder chooses an idle rather than an ordered set or a start.
lappend rows {spare_6_nor2 A @_081618_/Y}
lappend rows {spare_6_nor2 B @_090020_/Y}
lappend rows {spare_6_nor2 Y lf_idle}

# Select: an idle block in the slot of a client out of SYNC or in core reset
lappend rows {spare_6_ao22 A1 lf_idle}
lappend rows {spare_6_ao22 A2 lf_out_of_sync}
lappend rows {spare_6_ao22 Y lf_select}
lappend rows {spare_6_nand2 A lf_idle}
lappend rows {spare_6_nand2 B lf_out_of_sync}
lappend rows {spare_6_nand2 Y lf_select_n}

# Forcing gates at the TX pin register: bits 2, 8, 26 and 58 to 1, bits 3 and 5 to 0
foreach {bit group} {2 4 26 2 8 0 58 14} {
  set flop "u_encoder.tx_block\\\[$bit\\\]\$_DFF_P_"
  lappend rows [list spare_${group}_nor2 A "@$flop/D"]
  lappend rows [list spare_${group}_nor2 B lf_select]
  lappend rows [list spare_${group}_nor2 Y lf_tx_block_${bit}_n]
  lappend rows [list spare_${group}_inv A lf_tx_block_${bit}_n]
  lappend rows [list spare_${group}_inv Y lf_tx_block_$bit]
  lappend rows [list $flop D lf_tx_block_$bit]
}
foreach {bit group} {3 4 5 2} {
  set flop "u_encoder.tx_block\\\[$bit\\\]\$_DFF_P_"
  lappend rows [list spare_${group}_ao22 A1 "@$flop/D"]
  lappend rows [list spare_${group}_ao22 A2 lf_select_n]
  lappend rows [list spare_${group}_ao22 Y lf_tx_block_$bit]
  lappend rows [list $flop D lf_tx_block_$bit]
}

proc in_sync_net {qn_net} {
  foreach iterm [$qn_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  utl::error FLW 961 "no inverter on [$qn_net getName]"
}

# Resolve every @ reference before the first change
proc find_pin {ref} {
  set block [ord::get_db_block]
  set slash [string last / $ref]
  set name [string map {\\ {}} [string range $ref 0 [expr {$slash - 1}]]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "instance $name not found"
  }
  set iterm [$inst findITerm [string range $ref [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 963 "pin $ref not found"
  }
  return $iterm
}

set resolved {}
set hunt_nets [dict create]
foreach row $rows {
  lassign $row inst pin net
  if {[string index $net 0] eq "@"} {
    set found [[find_pin [string range $net 1 end]] getNet]
    if {$found eq "NULL"} {
      utl::error FLW 964 "$net has no net"
    }
    set net [$found getName]
  }
  lappend resolved [list [string map {\\ {}} $inst] $pin $net]
}
set final_rows $resolved

# in_sync of each client is the inverter on its state flip-flop's QN
set source_nets [dict create]
foreach {client ref} {
  0 {u_hunt.state\[0\]\[1\]$_SDFFE_PP0P_/QN}
  1 {u_hunt.state\[1\]\[1\]$_SDFFE_PP0P_/QN}
  2 {u_hunt.state\[2\]\[1\]$_SDFFE_PP0P_/QN}
  3 {u_hunt.state\[3\]\[1\]$_SDFFE_PP0P_/QN}
} {
  dict set source_nets in_sync$client [[in_sync_net [[find_pin $ref] getNet]] getName]
}

# Connect. Nets marked dont_touch (the spare tie nets and the static scan
# enable nets) are marked again afterwards.
set kept_nets [dict create]
set changed [dict create]
set cells_used [dict create]
foreach row $final_rows {
  lassign $row inst_name pin net_name
  if {[dict exists $source_nets $net_name]} {
    set net_name [dict get $source_nets $net_name]
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 965 "instance $inst_name not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 966 "pin $inst_name/$pin not found"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match lf_* $net_name]} {
      utl::error FLW 967 "net $net_name not found"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      dict set kept_nets [$touched getName] 1
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    if {$old eq $net} {
      utl::error FLW 968 "$inst_name/$pin is already on $net_name"
    }
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
  if {[string match spare_* $inst_name]} {
    dict set cells_used $inst_name 1
  }
}

# Spare cells and the nets that were marked stay out of reach of any later repair
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group type] && $type ne "dff"} {
    $inst setDoNotTouch 1
  }
}
foreach name [dict keys $kept_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# A spare cell's loads must all be connected
foreach inst_name [dict keys $cells_used] {
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
      utl::error FLW 969 "$inst_name/[[$iterm getMTerm] getName] drives nothing"
    }
  }
}

# Wires of the changed nets are routed again
set list [open $::env(LF_CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
  puts $list $name
}
close $list
utl::report "Release 2.1 mapping: [llength $final_rows] connections, [dict size $changed] changed nets,\
  [dict size $cells_used] spare cells"

# Count by cell type and group, with the distance from each cell to its loads
set report [open $::env(LF_MAP_REPORT) w]
puts $report "cell                 type   group  x_um    y_um    farthest_load_um  load"
set per_type [dict create]
set per_group [dict create]
foreach inst_name [lsort -dictionary [dict keys $cells_used]] {
  regexp {^spare_(\d+)_(\w+)$} $inst_name -> group type
  dict incr per_type $type
  dict lappend per_group $group $type
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set far 0.0
  set far_name ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set other [[$load getInst] getBBox]
      set distance [expr {(abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])) / double($dbu)}]
      if {$distance > $far} {
        set far $distance
        set far_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  puts $report [format "%-20s %-6s %5d  %6.2f  %6.2f  %16.1f  %s" $inst_name $type $group $x $y $far $far_name]
}
puts $report ""
puts $report "By type: [join [lmap type [lsort [dict keys $per_type]] {format %s=%d $type [dict get $per_type $type]}] {, }]"
set west 0
foreach group [dict keys $per_group] {
  set box [[$block findInst spare_${group}_tie] getBBox]
  if {[$box xMin] < 65 * $dbu} {
    incr west [llength [dict get $per_group $group]]
  }
}
puts $report "Groups used: [dict size $per_group], cells west of x = 65 um: $west"
foreach group [lsort -integer [dict keys $per_group]] {
  puts $report [format "  group %2d: %s" $group [join [lsort [dict get $per_group $group]] {, }]]
}
close $report

write_db $::env(LF_MAPPED_DB)
write_def $::env(LF_MAPPED_DEF)
