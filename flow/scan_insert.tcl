# Scan flop swap of lumbyn_gfp

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "Port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Clock ports that reach a net, through buffers, clock gates and muxes
proc clock_ports {net} {
  global clock_port_memo
  set id [$net getId]
  if {[info exists clock_port_memo($id)]} {
    return $clock_port_memo($id)
  }
  set clock_port_memo($id) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      continue
    } else {
      set inputs [$inst getITerms]
    }
    foreach input $inputs {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set clock_port_memo($id) [lsort -unique $ports]
  return $clock_port_memo($id)
}

proc shift_only {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[lsearch -all -inline -glob [clock_ports $net] clk_*] eq "clk_shift"}]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Registers fed from a net through combinational cells
proc registers_fed_by {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# OCC count registers
# They already form a shift path from scan_in[15] in the RTL, so they keep
# their cells and lead scan chain 15. The path is followed register by
# register and saved in the database for the stitch.
set occ_path {}
set net [port_net {scan_in[15]}]
while {$net ne "NULL"} {
  set next "NULL"
  foreach inst [registers_fed_by $net] {
    if {[shift_only $inst] && [lsearch -exact $occ_path [$inst getName]] < 0} {
      lappend occ_path [$inst getName]
      set next [output_net $inst]
      break
    }
  }
  set net $next
}
utl::report "Scan: OCC count path $occ_path"
odb::dbStringProperty_create $block scan_occ_path [join $occ_path " "]

# Swap
# SDFH has only QN. A flop with Q gets an inverter behind its QN, so that the
# functional value is unchanged.
set scan_en [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFH(Q|QN)x([1-4])_ASAP7_75t_(\w+)$} [$master getName] -> output drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[lsearch -exact $occ_path $name] >= 0} {
    continue
  }

  # The OCC's scan_en synchronizer runs on the ungated fast clock and must
  # see scan_en itself, so no OCC register joins a chain.
  if {[string match u_occ_* $name]} {
    continue
  }

  # Spare flops stay plain and off every chain, so that a later metal-only
  # change can use them as functional registers.
  if {[string match spare_* $name]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inverted [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $net
    } else {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
utl::report "Scan: $swapped flops swapped to SDFH"

# Scan outputs
# Each scan_out leaves an AND with test_mode, so it stays low in functional
# mode. The chain tails are joined to these gates by the stitch. A tie cell
# that drove the port alone is removed.
set test_mode [port_net test_mode]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set ties [lmap iterm [$old_net getITerms] {
      expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $ties] == [llength [$old_net getITerms]]} {
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old_net
    } elseif {[llength [$old_net getITerms]] == 1} {
      # The RTL's own gate on scan_out[15] would drive a net of the port's
      # name beside the new gate, so it goes with its net. Its data input,
      # the OCC count path's output in true polarity, is kept for the stitch.
      set rtl_gate [[lindex [$old_net getITerms] 0] getInst]
      set inputs [lmap iterm [$rtl_gate getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
      }]
      set data [lsearch -all -inline -not -exact $inputs $test_mode]
      if {[llength $inputs] == 2 && [llength $data] == 1} {
        set occ_out [lindex $data 0]
        utl::report "Scan: OCC count path leaves on [$occ_out getName]"
      }
      odb::dbInst_destroy $rtl_gate
      odb::dbNet_destroy $old_net
    }
  }
  set net [odb::dbNet_create $block "scan_out_$chain"]
  $bterm connect $net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm Y] connect $gated
  [$gate findITerm B] connect $test_mode
  if {[info exists occ_out]} {
    [$gate findITerm A] connect $occ_out
    set occ_joined $chain
    unset occ_out
  }

  # Port buffer
  # The flow buffers its ports before the scan outputs exist, so each gets
  # its own here.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net

  # Global placement removes buffers it did not place itself, and its own port
  # buffering passes over an output that case analysis holds at 0.
  $buffer setDoNotTouch 1
}
if {[llength $occ_path] > 0 && (![info exists occ_joined] || $occ_joined != $::env(SCAN_CHAINS) - 1)} {
  utl::error FLW 921 "The OCC count path does not reach scan_out\[[expr {$::env(SCAN_CHAINS) - 1}]\]"
}

# Ties left without a load
# The floorplan's tie repair gave the RTL's scan_out buffers their own ties,
# and those buffers went above.
source [file join [file dirname [info script]] dead_ties.tcl]
remove_dead_ties
