# Stores, constraints and timing repair behind the clock trees

source [file join [file dirname [info script]] report stage_timing.tcl]
source [file join [file dirname [info script]] static_nets.tcl]

# Nets of a built tree from its root, each flagged if it reaches a register
# or a store, and if a clock gate lies above it. The walk goes on below the
# gates, whose own nets are trunks as long as they drive buffers.
proc clock_tree_nets {root} {
  set nets {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $gated]
      } elseif {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"} {
        if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend queue [list [[$inst findITerm GCLK] getNet] 1]
        }
      } else {
        set leaf 1
      }
    }
    lappend nets [list $net $leaf $gated]
  }
  return $nets
}

set block [ord::get_db_block]

# Store gates onto the register tree
# Each store's gate branches off the tree where the clock of the registers
# feeding the store does: at the input of the clock gate above them, or for
# ungated registers at the input of their leaf buffer, so that the gate takes
# the place of that buffer. It sits beside the store's clock pin. The nearest
# ungated leaf buffer is no guide once most banks are gated: on one such
# netlist its input already arrived with the registers, and the stores landed
# 30 to 50 ps after them. The walk goes up through buffers alone, because an
# inverter's input carries the other edge.
proc clock_branch {net} {
  set leaf_input ""
  set gate_input ""
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        set gate_input $net
      }
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
      if {$leaf_input eq "" && $net ne "NULL"} {
        set leaf_input $net
      }
    } else {
      break
    }
  }
  return [expr {$gate_input ne "" ? $gate_input : $leaf_input}]
}

foreach entry $::store_gates {
  lassign $entry store_name gate_name
  set store [$block findInst $store_name]
  set gate [$block findInst $gate_name]
  set inputs [get_pins -of_objects [get_cells $store_name] -filter "direction == input && name != clk"]
  set branches {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || $iterm eq "" || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set branch [clock_branch [$iterm getNet]]
    if {$branch ne ""} {
      lappend branches [$branch getName]
    }
  }
  if {[llength $branches] == 0} {
    utl::error FLW 923 "No clocked register feeds the store $store_name"
  }

  # The branch of most of the registers
  set most 0
  foreach name [lsort -unique $branches] {
    set count [llength [lsearch -all -exact $branches $name]]
    if {$count > $most} {
      set branch $name
      set most $count
    }
  }

  lassign [[$store findITerm clk] getAvgXY] found pin_x pin_y
  [$gate findITerm CLK] connect [$block findNet $branch]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  utl::report "Clock trees: $store_name on $gate_name, from $branch ($most of [llength $branches] registers)"
}

# Constraints with the trees built
# Port delays now count from the mean clock arrival at the registers. The
# mission mode's constraints are read afresh, as mode func.
set ::clock_tree_built 1
read_sdc -mode func $::env(POST_CTS_SDC)
estimate_parasitics -placement

# Store gate sizes
# A store pin that lands after the registers feeding the store eats into the
# store's 50 ps input hold at the fast corner. Each gate is tried in every
# size of STORE_GATE_CELLS and keeps the one at which its store pin lands
# nearest those registers, late arrival at the slow corner and early at the
# fast one. The flow bars all clock gates from repair, so the size stays.
proc arrival_offset {pin late early} {
  expr {max(abs([get_property $pin arrival_max_rise] - $late),
            abs([get_property $pin arrival_min_rise] - $early))}
}

foreach entry $::store_gates {
  lassign $entry store_name gate_name
  set store [get_cells $store_name]
  set gate [get_cells $gate_name]
  set clock_pin [get_pins -of_objects $store -filter "direction == input && name == clk"]
  set inputs [get_pins -of_objects $store -filter "direction == input && name != clk"]
  set late {}
  set early {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[sta::is_clock $pin]} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  if {[llength $late] == 0} {
    utl::error FLW 924 "No clock arrives at the registers feeding the store $store_name"
  }
  set late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]

  set best_cell [get_property $gate ref_name]
  set best_offset [arrival_offset $clock_pin $late $early]
  set first_offset $best_offset
  foreach cell $::env(STORE_GATE_CELLS) {
    replace_cell $gate $cell
    set offset [arrival_offset $clock_pin $late $early]
    if {$offset < $best_offset} {
      set best_cell $cell
      set best_offset $offset
    }
  }
  replace_cell $gate $best_cell
  utl::report [format "Clock trees: %s as %s, %.1f ps from its registers (%.1f ps as built)" \
    $gate_name $best_cell $best_offset $first_offset]
}

# Setup and hold repair
repair_timing_helper

# Hold in the test modes
# The flow times the mission mode alone, where scan_en holds the chains and
# the ports have no tester budgets. Shift and capture get a round of hold
# repair of their own.
read_test_modes [file dirname $::env(POST_CTS_SDC)]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Static test nets
# The flow's port buffering passes over inputs under case analysis, so each
# test port gets a strong buffer of its own ahead of the repair. The margin
# leaves room for the routed wires, which placement estimates short.
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $port -buffer_name ${port}_port_buffer -net_name ${port}_port
}
repair_static_nets $::env(STATIC_SLEW_MARGIN_CTS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Non-default rule on the trunks
# The nets that reach registers and stores keep the default rule, so that
# pin access stays free. A net that feeds only buffers and clock gates is a
# trunk, as it was before the gates, but the short nets below a gate are not.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
set rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach root {u_occ_core.u_mux u_occ_cli.u_mux u_ring_clk_mux.u_mux} {
  foreach tree_net [clock_tree_nets [[[$block findInst $root] findITerm Y] getNet]] {
    lassign $tree_net net leaf gated
    if {!$leaf && !$gated} {
      $net setNonDefaultRule $rule
      incr trunks
    }
  }
}
utl::report "Clock trees: rule clock_trunk on $trunks nets"

report_stage_timing $::env(REPORTS_DIR)/4_cts_timing.rpt "After the clock trees and repair, placement parasitics"
