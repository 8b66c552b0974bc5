# ===========================================================================
# placement_hold.tcl    FIRM and LOCKED cells held across antenna repair
# ===========================================================================

# repair_antennas sets every gate of a net that it repairs to PLACED when it
# is done, whatever the gate's status was (grt's RepairAntennas, its
# setInstsPlacementStatus). On runs s4 and s5 that turned three LOCKED spare
# flops, whose clock pins had an antenna violation, into PLACED cells at the
# global-route stage, which the next detailed placement was then free to
# move. The status of each FIRM or LOCKED cell is taken before such a step
# and set back after it.

proc placement_hold_record {} {
  set ::placement_held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "FIRM" || $status eq "LOCKED"} {
      lappend ::placement_held [$inst getName] $status
    }
  }
  utl::info FLW 60 "Placement hold: [expr {[llength $::placement_held] / 2}] FIRM or LOCKED cells recorded."
}

proc placement_hold_restore {label} {
  if {![info exists ::placement_held]} {
    error "placement hold: $label: no record taken"
  }
  set block [ord::get_db_block]
  set restored {}
  foreach {name status} $::placement_held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "placement hold: $label: held cell $name is gone"
    }
    if {[$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
      lappend restored $name
    }
  }
  utl::info FLW 61 "Placement hold, $label: [llength $restored] cells set back to FIRM or LOCKED: [lrange $restored 0 9]"
}
