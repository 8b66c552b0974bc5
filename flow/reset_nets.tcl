# ===========================================================================
# reset_nets.tcl    dont_touch on the reset trees during repair
# ===========================================================================

# The reset trees are held dont_touch only while a hook repairs, so that no
# repair buffers them again. Held across stages, they stopped the antenna
# repair after detailed routing (ODB-0373 on run p2), which must put diodes
# on them.
proc hold_reset_trees {value} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "reset_tree_*" [$inst getName]]} {
      continue
    }
    foreach pin {A X} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch $value
        incr count
      }
    }
  }
  return $count
}
