# ===========================================================================
# diode_prune.tcl    antenna diodes that a routed net does not need
# ===========================================================================

# repair_antennas gives each gate of a violation diodes of its own, and the
# global-route stage places them for its estimate of the wires, which the
# detailed route does not follow. On run s7's routed database right_code[20]
# (two gates, 270 um) carried the four diodes of the global-route stage, but
# its routed wires broke the cumulative ratio only on Metal4 (232 and 210
# against 200 at its two gates), and one diode lifts that limit to about
# 40,000. On that database the 93 nets with diodes carried 138, of which 32
# were needed (scripts/diode_report.tcl, runs/19), and six nets were over
# the fanout limit of 8 by them, since the timing tools count each diode as
# a load.
#
# diode_prune_net takes the diodes off a routed net one at a time, keeps each
# off while check_antennas passes on the net without it, and destroys those
# left off. The net's wire is destroyed with them, so that the next detailed
# route connects what is left. A net that is over the antenna rule already,
# and one with a spare diode (dont_touch), is left as it is.

proc diode_prune_cell {} {
  if {[info exists ::env(ECO_DIODE_CELL)]} {
    return $::env(ECO_DIODE_CELL)
  }
  return sg13g2_antennanp
}

proc diode_iterms {net} {
  set diodes {}
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq [diode_prune_cell]
        && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend diodes $iterm
    }
  }
  return $diodes
}

proc diode_iterm_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The driver of a net whose other pins are all diodes, or "" for any other
# net
proc diode_only_driver {net diodes} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set names [lmap iterm $diodes {diode_iterm_key $iterm}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[diode_iterm_key $iterm] in $names} {
      continue
    }
    if {$driver eq "" && [$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    return ""
  }
  return $driver
}

# The global-route stage's fanout repair counts diodes as loads, and can give
# a group of them a buffer of their own: on runs r4 and r5 (record 23)
# fanout18557 drove the four diodes of net18546 and nothing else. Such a net
# has no gate for its diodes to protect. Taking them off alone would leave a
# net of one pin that no route guide visits, and the detailed router stops on
# it (DRT-0222), so the diodes, the buffer and its output net all go, and
# the buffer's input net loses its wire, so that the next detailed route
# connects what is left. A driver that is not a plain buffer is left as it is.
proc diode_only_net_remove {net diodes driver} {
  set name [$net getName]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set input_iterm [$inst findITerm A]
  if {![regexp {^sg13g2_buf_[0-9]+$} $master] || [$inst isDoNotTouch] || $input_iterm eq "NULL"} {
    utl::warn FLW 55 "Diode prune: $name drives only its [llength $diodes] diodes from [$inst getName] ($master), which is no plain buffer; left as it is."
    return 0
  }
  set input [$input_iterm getNet]
  foreach iterm $diodes {
    odb::dbInst_destroy [$iterm getInst]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set buffer [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set input_name "no net"
  if {$input ne "NULL"} {
    set input_name [$input getName]
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
  }
  utl::info FLW 56 "Diode prune: $name drove only its [llength $diodes] diodes; they, the net and its buffer $buffer ($master) are taken off, and $input_name is routed again."
  return [llength $diodes]
}

# Number of diodes taken off the net
proc diode_prune_net {net} {
  set diodes [diode_iterms $net]
  if {![llength $diodes]} {
    return 0
  }
  foreach iterm $diodes {
    if {[[$iterm getInst] isDoNotTouch]} {
      return 0
    }
  }
  set driver [diode_only_driver $net $diodes]
  if {$driver ne ""} {
    return [diode_only_net_remove $net $diodes $driver]
  }
  set name [$net getName]
  if {[check_antennas -net $name]} {
    utl::warn FLW 49 "Diode prune: $name is over the antenna rule with its [llength $diodes] diodes; left as it is."
    return 0
  }
  set removed {}
  foreach iterm [lsort -command diode_prune_compare $diodes] {
    $iterm disconnect
    if {[check_antennas -net $name]} {
      $iterm connect $net
    } else {
      lappend removed [$iterm getInst]
    }
  }
  if {![llength $removed]} {
    return 0
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 48 "Diode prune: $name keeps [expr {[llength $diodes] - [llength $removed]}] of [llength $diodes] diodes."
  return [llength $removed]
}

# Diodes in name order, so that two runs take off the same ones
proc diode_prune_compare {a b} {
  return [string compare [[$a getInst] getName] [[$b getInst] getName]]
}

# Nets that a diode puts over the fanout limit, from the STA's fanout report
proc diode_fanout_nets {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {\(VIOLATED\)\s*$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+\d+\s+\d+(\s+-?\d+)?\s+\(VIOLATED\)\s*$} $line -> name]} {
      error "diode_prune: fanout report line not read: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "diode_prune: pin $name of the fanout report not found"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[llength [diode_iterms $net]]} {
      dict set nets [$net getName] $net
    }
  }
  return [lsort -command diode_prune_compare_nets [dict values $nets]]
}

proc diode_prune_compare_nets {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Nets with two or more diodes, and those that diodes put over the fanout
# limit, in name order
proc diode_prune_candidates {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [diode_iterms $net]] >= 2} {
      dict set nets [$net getName] $net
    }
  }
  foreach net [diode_fanout_nets] {
    dict set nets [$net getName] $net
  }
  return [lsort -command diode_prune_compare_nets [dict values $nets]]
}

# repair_antennas names its diodes ANTENNA_1, ANTENNA_2 and so on. A new
# session's repair takes the first free number from 1 and counts on from it
# without looking again, so a gap that a destroyed diode leaves makes it
# create a name that is taken, and it stops with signal 11 in setDiodeLoc
# (run p1 of record 19). The diodes with the highest numbers are therefore
# renamed into the gaps, lowest gap first, so that the numbers run from 1
# without a gap. The detailed router finds the cells of its last route by
# name, and stopped with DRT-0297 on a renamed diode (run p3), so this runs
# only where no further detailed route follows in the session: at the start
# of a stage, and after its last route.
proc diode_names_compact {} {
  set used [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_([1-9][0-9]*)$} [$inst getName] -> number]} {
      dict set used $number $inst
    }
  }
  set count [dict size $used]
  set gaps {}
  for {set number 1} {$number <= $count} {incr number} {
    if {![dict exists $used $number]} {
      lappend gaps $number
    }
  }
  set high {}
  foreach number [lsort -integer [dict keys $used]] {
    if {$number > $count} {
      lappend high $number
    }
  }
  foreach gap $gaps number $high {
    set inst [dict get $used $number]
    if {![$inst rename ANTENNA_$gap]} {
      error "diode_prune: ANTENNA_$number not renamed to ANTENNA_$gap"
    }
  }
  utl::info FLW 53 "Diode names: [llength $gaps] of $count diodes renamed to close the gaps in their numbers."
  return [llength $gaps]
}

# Prunes the given nets; returns the number of nets that lost diodes
proc diode_prune {label nets} {
  set pruned 0
  set diodes 0
  foreach net $nets {
    set removed [diode_prune_net $net]
    if {$removed} {
      incr pruned
      incr diodes $removed
    }
  }
  utl::info FLW 50 "Diode prune, $label: $diodes diodes taken off $pruned of [llength $nets] nets."
  return $pruned
}
