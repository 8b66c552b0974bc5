# ===========================================================================
# clock_report.tcl    insertion delay and skew per register group
# ===========================================================================

# Runs in the flow's environment (make clock-report) on CLOCK_ODB, at the
# slow corner, with the flow's extracted parasitics when CLOCK_SPEF is given
# and estimated ones otherwise. Writes REPORTS_DIR/clock_groups.rpt. Fails
# when the gated share of the flops is under CLOCK_GATED_MIN percent
# (requirement 7: at least 90).

if {![info exists ::env(CLOCK_GATED_MIN)] || ![string is double -strict $::env(CLOCK_GATED_MIN)]} {
  error "clock_report: CLOCK_GATED_MIN (gated-flop bar in percent) is not set to a number"
}
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) slow
load_design $::env(CLOCK_ODB) $::env(CLOCK_SDC)
source $::env(FLOW_DIR)/clock_groups.tcl

set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set record [open $::env(REPORTS_DIR)/clock_groups.rpt w]
puts $record [format "%-64s %-5s %-5s %-6s %6s %7s %7s %7s %7s" group kind clock branch sinks root min mean max]

# A flop counts as gated below a group gate or anywhere in the core branch
set gated 0
set flops 0
set missing 0
set all_times [dict create]
set branch_times [dict create]
set sram_lines {}

foreach root [clock_groups::roots] {
  lassign $root name kind iterm
  set clock [clock_groups::root_clock $iterm]
  set branch [clock_groups::branch $iterm]
  set root_time [clock_groups::arrival $iterm slow]
  if {$kind eq "sram"} {
    set sinks [clock_groups::sram_flops [$iterm getInst]]
  } else {
    set sinks [clock_groups::sinks $iterm]
  }

  set times {}
  foreach sink $sinks {
    set time [clock_groups::arrival $sink slow]
    if {$time eq ""} {
      incr missing
      continue
    }
    lappend times $time
    if {$kind ne "sram" && [clock_groups::is_register [[$sink getInst] getMaster]]} {
      dict lappend all_times $clock $time
      dict lappend branch_times $branch $time
      incr flops
      if {$kind eq "gate" || $branch eq "core"} {
        incr gated
      }
    }
  }
  if {![llength $times] || $root_time eq ""} {
    incr missing
    continue
  }

  set line [format "%-64s %-5s %-5s %-6s %6d %7s %7s %7s %7s" $name $kind $clock $branch [llength $times] [ns $root_time] \
    [ns [tcl::mathfunc::min {*}$times]] [ns [clock_groups::mean $times]] [ns [tcl::mathfunc::max {*}$times]]]
  puts $record $line
  if {$kind eq "sram"} {
    lappend sram_lines [format "%-40s SRAM clock %s ns, I/O flops' mean %s ns, early by %s ns" $name [ns $root_time] \
      [ns [clock_groups::mean $times]] [ns [expr {[clock_groups::mean $times] - $root_time}]]]
  }
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

puts $record ""
dict for {clock times} $all_times {
  set line [format "%-5s registers %6d  insertion min %s mean %s max %s ns  skew %s ns" $clock [llength $times] \
    [ns [tcl::mathfunc::min {*}$times]] [ns [clock_groups::mean $times]] [ns [tcl::mathfunc::max {*}$times]] \
    [ns [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]]
  puts $record $line
  puts $line
}
dict for {branch times} $branch_times {
  set line [format "%-5s branch %6d  insertion min %s mean %s max %s ns" $branch [llength $times] \
    [ns [tcl::mathfunc::min {*}$times]] [ns [clock_groups::mean $times]] [ns [tcl::mathfunc::max {*}$times]]]
  puts $record $line
  puts $line
}
set core_gate [clock_groups::core_gate]
set line [format "core gate %s: CLK %s ns, GCLK %s ns" [$core_gate getName] \
  [ns [clock_groups::arrival [$core_gate findITerm CLK] slow]] [ns [clock_groups::arrival [$core_gate findITerm GCLK] slow]]]
puts $record $line
puts $line
foreach line $sram_lines {
  puts $record $line
  puts $line
}

# Every register of the design, against those found below the roots
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[clock_groups::is_register [$inst getMaster]]} {
    incr registers
  }
}
set share [expr {100.0 * $gated / max(1, $flops)}]
set line [format "gated flops %d of %d (%.1f%%), registers in the design %d" $gated $flops $share $registers]
puts $record $line
puts $line
set bar_line [format "gated-flop share %.2f%% against a bar of %s%%: %s" $share $::env(CLOCK_GATED_MIN) \
  [expr {$flops > 0 && $share >= $::env(CLOCK_GATED_MIN) ? "PASS" : "FAIL"}]]
puts $record $bar_line
puts $bar_line
close $record

if {$missing || $registers != $flops} {
  error "clock_report: $missing groups or sinks without an arrival, $flops of $registers registers found below the roots"
}
if {$flops == 0 || $share < $::env(CLOCK_GATED_MIN)} {
  error "clock_report: gated-flop share [format %.2f $share]% is under the bar of $::env(CLOCK_GATED_MIN)%"
}
