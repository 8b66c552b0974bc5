# ===========================================================================
# port_buffers.tcl    port buffers moved beside their pins
# ===========================================================================

# Each signal port's buffer that stands more than PORT_BUFFER_REACH_UM from
# its pin is moved beside it, inside the core. The placer pulls some of them
# towards their logic, and a buffer 600 um from its pin drives 0.42 pF into a
# limit of 0.3; moved, the long wire is on the logic side, where the repair
# that follows splits it. The placement hook moves them first, so that every
# later repair sees the final wire, and the routed-database repair moves only
# those that a repair has pulled away again.
#
# An output port's buffer then ends a long wire at its input, and becomes an
# OUTPUT_PORT_BUFFER for the gate area that the antenna rule counts. In run
# clean_8b6e805 the sg13g2_buf_2 of m_depth_tlast saw 300.75 times its gate
# area (0.213 um2) of Metal2 on one piece, against a limit of 200. The five
# diodes that repair_antennas had put on the net got no credit on Metal2
# (the required ratio stayed 200 there, and was 254,496 on Metal3): the route
# joins them to a second Metal2 piece, which meets the first only at the pin.
# An sg13g2_buf_8 has 0.725 um2.
proc move_port_buffers {reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set enlarged 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] x y
    if {[ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]] <= $reach} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT" && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      $inst swapMaster [[ord::get_db] findMaster $::env(OUTPUT_PORT_BUFFER)]
      incr enlarged
    }
    set master [$inst getMaster]
    set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 32 "ECO: $moved port buffers moved beside their pins, $enlarged of them made larger."
}
