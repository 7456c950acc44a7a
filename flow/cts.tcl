# Clock tree set-up of lumbyn_gfp

set block [ord::get_db_block]

# OCCs beside their clock pins
# Global placement leaves both OCCs at the east end, which sends clk_cli
# across the die and back. Every cell of an OCC goes to the core edge next to
# its clock pin before the tree is built.
set core [$block getCoreArea]
set inset [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach {occ port} {u_occ_core clk_core u_occ_cli clk_cli} {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - $inset)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "$occ.*" [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  utl::report "Clock trees: $moved cells of $occ moved beside $port"
}
detailed_placement

# Clock wires on M5 to M7
# The platform estimates clock wires at 51 ohm/um, almost three times M5's
# value, which would make the tree builder stack up buffers.
set_wire_rc -clock -layer M5
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# Store clock pins off the tree
# The tree builder would give the stores a macro tree of their own and clock
# them well before the registers. Their clock pins leave the net here, and
# post_cts.tcl hangs them on the register tree.
set ::store_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 920 "Store [$inst getName] has no clock"
  }
  lappend ::store_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::report "Clock trees: [llength $::store_clocks] store clock pins taken off their nets"
