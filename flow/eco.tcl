# ECO on the routed design: slew on the static test nets and hold in shift

# Shift alone, timed one mode at a time as sign-off times it. Loaded beside
# the other modes, the port paths into the parser read up to 14 ps more hold
# than they have, and the flow's own repair passes over them.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc

source [file join [file dirname [info script]] static_nets.tcl]

set block [ord::get_db_block]

# Extracted wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORTS_DIR)/5_4_eco_before_slew.rpt
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Cells before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Port paths in the hold repair. With both corners loaded, the latency of the
# reference pin of a port's input delay mixes the corners, and in shift the
# data and scan inputs' paths read up to 13 ps more hold here than sign-off
# gives them (run r20). In this session alone, the minimum delay of those
# inputs stands ECO_PORT_HOLD_GUARD ps earlier than the constraint, so that
# the repair leaves them that much more margin. The resets, test_mode and
# scan_en are left out: with the guard, the repair slowed rst_core_n by a
# 100 ps delay cell, which its setup in func then lost (run r21). The
# written constraints are unchanged.
set guarded [get_ports {cli_rx_* line_rx_* line_tx_req* ring_in_* ring_node_id* scan_in*}]
set_input_delay {*}[at_mean_arrival clk_shift] -min [expr {-$::env(ECO_PORT_HOLD_GUARD)}] $guarded
utl::report "ECO: hold guard of $::env(ECO_PORT_HOLD_GUARD) ps on [llength $guarded] inputs"

# Edits
remove_fillers
global_route -start_incremental
repair_static_nets $::env(STATIC_SLEW_MARGIN_ECO) {test_mode 1 scan_en 1}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move in legalisation. Every signal net at one of
# them loses its wires and is routed again.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Slew after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORTS_DIR)/5_4_eco_after_slew.rpt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
