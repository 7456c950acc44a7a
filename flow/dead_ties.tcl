# Tie cells without a load

# Every TIEHI or TIELO cell whose output net reaches no other pin and no port
# is removed with its net. A tie marked dont_touch is kept and named, because
# the database refuses to destroy it. Returns the names of the removed cells.
proc remove_dead_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      continue
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    lappend dead [list $inst $net]
  }

  set removed {}
  foreach entry $dead {
    lassign $entry inst net
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set where [format "%s at (%.3f, %.3f) um" [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$inst isDoNotTouch] || ($net ne "NULL" && [$net isDoNotTouch])} {
      utl::warn FLW 940 "Dead tie kept, dont_touch: $name $where"
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    utl::report "Dead tie removed: $name $where"
    lappend removed $name
  }
  utl::report "Dead ties: [llength $removed] removed"
  return $removed
}
