# ===========================================================================
# power_ratio.tcl    standard-cell power of one activity window
# ===========================================================================

# Reads POWER_ODB, POWER_SPEF and the SAIF file POWER_ACTIVITY at the typical
# corner, and prints the standard-cell power (total less SRAMs) in mW and its
# split by kind of instance.

foreach lib [split $::env(POWER_LIBS)] {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
read_saif -scope power_window/bench/dut $::env(POWER_ACTIVITY)

sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report

set total ""
set macro ""
foreach line [split $report "\n"] {
  if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage power]} {
    set total $power
  }
  if {[regexp {^\s*Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage power]} {
    set macro $power
  }
}
if {$total eq "" || $macro eq ""} {
  error "power_ratio: no Total or Macro row in the power report"
}
puts [format "POWER standard_cell_mw %.4f total_mw %.4f sram_mw %.4f" \
  [expr {($total - $macro) * 1e3}] [expr {$total * 1e3}] [expr {$macro * 1e3}]]

# ---------------------------------------------------------------------------
# Split by kind of instance
# ---------------------------------------------------------------------------

# Fill, tap and antenna cells draw nothing and are left out of the list.
# The core gate is a kind of its own, and so are the wake branch's clock
# cells (wake_*: its group buffers, feed buffers and delay cells), which run
# while the core sleeps. Clock buffers are the tree builder's and the
# post-tree hook's, by name; balancing delay cells are clock_delay_*;
# everything else that is neither a flop, a gate nor an SRAM counts as logic
# (repair and hold buffers too)
proc instance_kind {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {fill|tap|decap|antenna} [$master getName]]} {
    return physical
  }
  if {$name eq "u_core_gate.u_cell"} {
    return core_gate
  }
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    return clock_gates
  }
  if {[string match "wake_*" $name]} {
    return wake_branch
  }
  if {[regexp {^sg13g2_s?df} [$master getName]]} {
    return flops
  }
  if {[string match "clock_delay_*" $name]} {
    return clock_delay_cells
  }
  if {[regexp {^(clkbuf_|clkload|clock_split_|clock_slew_|sram_clock_buffer_|clk_input_buffer|hclk_input_buffer|core_gate_buffer|group_.*_free_clock_buffer)} $name]} {
    return clock_buffers
  }
  return logic
}

set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set kinds [string map [list "\\" ""] [$inst getName]] [instance_kind $inst]
}
sta::redirect_string_begin
report_power -instances [get_cells *] -digits 9
set report [sta::redirect_string_end]
set split [dict create]
set count [dict create]
set counted 0.0
foreach line [split $report "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    set name [lindex $line 4]
    if {![dict exists $kinds $name]} {
      error "power_ratio: instance $name of the power report is not in the database"
    }
    dict incr count [dict get $kinds $name]
    set kind [dict get $kinds $name]
    set sum [expr {[dict exists $split $kind] ? [dict get $split $kind] : 0.0}]
    dict set split $kind [expr {$sum + [lindex $line 3]}]
    set counted [expr {$counted + [lindex $line 3]}]
  }
}
if {abs($counted - $total) > 0.01 * $total} {
  error [format "power_ratio: instances add up to %.4f mW of %.4f" [expr {$counted * 1e3}] [expr {$total * 1e3}]]
}
foreach kind {clock_buffers clock_delay_cells core_gate clock_gates wake_branch flops logic sram} {
  if {![dict exists $split $kind]} {
    error "power_ratio: no instance of kind $kind in the power report"
  }
  puts [format "POWER split %-18s %5d instances %.4f mW" $kind [dict get $count $kind] [expr {[dict get $split $kind] * 1e3}]]
}
