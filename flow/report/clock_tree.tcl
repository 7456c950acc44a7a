# Insertion delay and skew of the fast clock trees, one mode and corner, from extracted parasitics

foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)

# A SPEF of another layout leaves most drivers bare; a few unused outputs are bare in any.
with_output_to_variable annotation report_parasitic_annotation
puts $annotation
regexp {Found (\d+) unannotated drivers} $annotation -> bare
set nets [llength [[ord::get_db_block] getNets]]
if {![info exists bare] || $bare > $nets / 100} {
  puts "Error: the parasitics cover too few of the $nets nets"
  exit 1
}

set ::clock_tree_built 1
set mode $::env(CLOCK_MODE)
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc

# The tree is measured at nominal delay, without the on-chip variation derates of the constraints.
unset_timing_derate
set_propagated_clock [all_clocks]

# Gated or free clock path
# The walk goes back from a register's clock net through buffers and inverters. A clock gate
# outside the OCCs makes the register a gated sink. The OCC's own gates sit on every fast
# sink's path, so the walk stops there as ungated.
proc clock_path_kind {net} {
  global path_kind
  set id [$net getId]
  if {[info exists path_kind($id)]} {
    return $path_kind($id)
  }
  set kind ungated
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && ![string match u_occ_* [$inst getName]]} {
      set kind gated
    } elseif {[regexp {^(BUF|CKINV|INV)} $master] && [[$inst findITerm A] getNet] ne "NULL"} {
      set kind [clock_path_kind [[$inst findITerm A] getNet]]
    }
  }
  set path_kind($id) $kind
  return $kind
}

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set corner $::env(CLOCK_CORNER)
set new_file [expr {![file exists $::env(CLOCK_OUT)] || [file size $::env(CLOCK_OUT)] == 0}]
set report [open $::env(CLOCK_OUT) a]
if {$new_file} {
  puts $report [format "%-8s %-7s %-9s %-8s %6s %9s %9s %9s  %s" \
    mode corner clock sinks count "min ps" "max ps" "skew ps" verdict]
}

# Sinks behind each OCC
# Insertion runs from the earliest early arrival to the latest late arrival, and skew is the
# spread of the late arrivals. Gated and ungated flip-flops and the store clock pins are
# reported apart, and the limits apply to all of them together. The OCC's own registers sit
# on the free-running clock ahead of its gates and are left out, as are the clock gates.
set misses 0
foreach clock {clk_core clk_cli} {
  foreach kind {ungated gated store all} {
    set count($kind) 0
  }
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match u_occ_* [$inst getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      set kind store
    } else {
      set kind [clock_path_kind [$iterm getNet]]
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "Error: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    foreach group [list $kind all] {
      if {$count($group) == 0} {
        set earliest($group) $early
        set first_late($group) $late
        set last_late($group) $late
      } else {
        set earliest($group) [expr {min($earliest($group), $early)}]
        set first_late($group) [expr {min($first_late($group), $late)}]
        set last_late($group) [expr {max($last_late($group), $late)}]
      }
      incr count($group)
    }
  }

  foreach group {ungated gated store all} {
    if {$count($group) == 0} {
      set verdict [expr {$group eq "all" ? "no sinks" : ""}]
      puts $report [format "%-8s %-7s %-9s %-8s %6d %9s %9s %9s  %s" \
        $mode $corner $clock $group 0 - - - $verdict]
      continue
    }
    set skew [expr {$last_late($group) - $first_late($group)}]
    set verdict ""
    if {$group eq "all"} {
      set faults {}
      if {$last_late($group) > $insertion_limit} {
        lappend faults "insertion over $insertion_limit ps"
      }
      if {$skew > $skew_limit} {
        lappend faults "skew over $skew_limit ps"
      }
      set verdict [expr {[llength $faults] == 0 ? "pass" : [join $faults ", "]}]
      incr misses [llength $faults]
    }
    puts $report [format "%-8s %-7s %-9s %-8s %6d %9.1f %9.1f %9.1f  %s" $mode $corner $clock \
      $group $count($group) $earliest($group) $last_late($group) $skew $verdict]
  }
  if {$count(all) == 0} {
    incr misses
  }
}
close $report

if {$misses > 0} {
  exit 1
}
