# Release 2.2 on the spare cells of release 2.1's routed database
#
# Each egress FIFO's valid into the encoder's slot select is gated while its
# head starts a frame without ending it and no second entry is behind it:
#   start_sof    = !sof_n
#   start_single = NAND(start_sof, eof_n)          low for a start without its end
#   start_more   = NAND(eq01, eq23)                 rd_gray != synchronized wr_gray
#   start_wait   = NOR(start_single, start_more)
#   start_valid  = NOR(out_valid_n, start_wait)     into the select's AND3
# eq01 and eq23 are the pointer comparisons of release 2.1's netlist, two bits
# each (make start-nets proves them). A net named @INSTANCE/PIN is the net on
# that pin before any change. The groups were chosen by distance to the FIFO's
# flags, comparisons and select gate.

read_db $::env(START_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

#   client select_pin  eq01     eq23     inv nand_single nand_more nor_wait nor_valid
set clients {
  0 _081997_/C _060416_ _060418_ 23 23 15 23 15
  1 _074381_/B _059149_ _059151_  8  8 31 32 31
  2 _074384_/B _059153_ _059155_ 16 16 14 16  8
  3 _074387_/C _059157_ _059159_ 24 24  7 24  7
}

set rows {}
foreach {client select eq01 eq23 inv single more wait valid} $clients {
  set fifo "u_egr\\\[$client\\\].u_fifo"
  lappend rows [list spare_${inv}_inv A "@$fifo.out_data\\\[68\\\]\$_DFF_P_/QN"]
  lappend rows [list spare_${inv}_inv Y start_sof$client]
  lappend rows [list spare_${single}_nand2 A start_sof$client]
  lappend rows [list spare_${single}_nand2 B "@$fifo.out_data\\\[69\\\]\$_DFF_P_/QN"]
  lappend rows [list spare_${single}_nand2 Y start_single$client]
  lappend rows [list spare_${more}_nand2 A "@$eq01/Y"]
  lappend rows [list spare_${more}_nand2 B "@$eq23/Y"]
  lappend rows [list spare_${more}_nand2 Y start_more$client]
  lappend rows [list spare_${wait}_nor2 A start_single$client]
  lappend rows [list spare_${wait}_nor2 B start_more$client]
  lappend rows [list spare_${wait}_nor2 Y start_wait$client]
  lappend rows [list spare_${valid}_nor2 A "@$fifo.out_valid\$_DFFE_PP_/QN"]
  lappend rows [list spare_${valid}_nor2 B start_wait$client]
  lappend rows [list spare_${valid}_nor2 Y start_valid$client]
  lappend rows [list {*}[split $select /] start_valid$client]
}

# Resolve every @ reference before the first change
proc find_pin {ref} {
  set block [ord::get_db_block]
  set slash [string last / $ref]
  set name [string map {\\ {}} [string range $ref 0 [expr {$slash - 1}]]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "instance $name not found"
  }
  set iterm [$inst findITerm [string range $ref [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "pin $ref not found"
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
      utl::error FLW 974 "$net has no net"
    }
    set net [$found getName]
  }
  lappend resolved [list [string map {\\ {}} $inst] $pin $net]
}
set final_rows $resolved

# Connect. Nets marked dont_touch (the spare tie nets and the static scan
# enable nets) are marked again afterwards.
set kept_nets [dict create]
set changed [dict create]
set cells_used [dict create]
foreach row $final_rows {
  lassign $row inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "instance $inst_name not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 976 "pin $inst_name/$pin not found"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match start_* $net_name]} {
      utl::error FLW 977 "net $net_name not found"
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
      utl::error FLW 978 "$inst_name/$pin is already on $net_name"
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
      utl::error FLW 979 "$inst_name/[[$iterm getMTerm] getName] drives nothing"
    }
  }
}

# Wires of the changed nets are routed again
set list [open $::env(START_CHANGED_NETS) w]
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
utl::report "Release 2.2 mapping: [llength $final_rows] connections, [dict size $changed] changed nets,\
  [dict size $cells_used] spare cells"

# Count by cell type and group, with the distance from each cell to its loads
set report [open $::env(START_MAP_REPORT) w]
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

write_db $::env(START_MAPPED_DB)
write_def $::env(START_MAPPED_DEF)
