# Release 2.1: route the changed nets alone, in a scratch session
#
# Every other net keeps its wires as special wires, which the routers take as
# fixed shapes, so that no wire of release 2.0 moves. The scratch database is
# read from the DEF (read from the .odb, the conversion crashes the router).
# Only the changed nets' routing is taken from it (lf_splice.py).
foreach lef $::env(LF_LEFS) {
  read_lef $lef
}
read_def $::env(LF_MAPPED_DEF)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(LF_CHANGED_NETS)]
while {[gets $list name] >= 0} {
  dict set changed $name 1
}
close $list

# Held nets: each wire shape becomes a special shape of the same net
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::report "Release 2.1 routing: $held nets held, [dict size $changed] nets to route"

# The changed nets on the layers that the change may use
set_routing_layers -signal $::env(LF_LAYERS)
set_global_routing_layer_adjustment $::env(LF_LAYERS) 0.3
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(LF_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(LF_LAYERS) -] 1] \
  -output_drc $::env(LF_ROUTE_DRC) -verbose 1

write_def $::env(LF_ROUTED_SCRATCH)
