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

# Store gates off the tree
# The tree builder would give the stores a macro tree of their own and clock
# them well before the registers. Each store's clock gate keeps driving the
# store, and its CLK pin leaves the net here. post_cts.tcl hangs it on the
# register tree.
set ::store_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 920 "Store [$inst getName] has no clock"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 921 "Store [$inst getName] is not clocked by a clock gate"
  }
  if {[llength [$net getITerms]] != 2} {
    utl::error FLW 922 "Gate [[$driver getInst] getName] drives more than the store [$inst getName]"
  }
  set gate [$driver getInst]
  set gate_clock [$gate findITerm CLK]
  lappend ::store_gates [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
utl::report "Clock trees: [llength $::store_gates] store gates taken off their nets"
