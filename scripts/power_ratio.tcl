# ===========================================================================
# power_ratio.tcl    standard-cell power of one activity window
# ===========================================================================

# Reads POWER_ODB, POWER_SPEF and the SAIF file POWER_ACTIVITY at the typical
# corner, and prints the standard-cell power (total less SRAMs) in mW.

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
