# ===========================================================================
# trunk_power.tcl    power of the clock network that runs while gates close
# ===========================================================================

# Usage: TRUNK_ODB=FILE openroad -exit -no_splash scripts/trunk_power.tcl
#
# An estimate for comparing clock trees before routing: every instance from
# the clock ports down to the clock gates, the free-running registers and the
# SRAMs (trunk buffers, group buffers, delay cells ahead of a group, and the
# gates themselves), with placement parasitics and the clocks' own activity at
# the typical corner. The free-running registers' clock pins are left out.
# The measured figure is scripts/power_ratio.sh's on the routed design.

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(TRUNK_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_groups.tcl

set block [ord::get_db_block]
set found [dict create]
foreach port {clk hclk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        dict set found [string map [list "\\" ""] [$inst getName]] [$master getName]
        continue
      }
      if {[$master isBlock] || [clock_groups::is_register $master]} {
        continue
      }
      if {[$master getName] eq $clock_groups::gate_master} {
        dict set found [string map [list "\\" ""] [$inst getName]] [$master getName]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}

sta::redirect_string_begin
report_power -instances [get_cells [dict keys $found]] -digits 9
set report [sta::redirect_string_end]
set sums [dict create]
set counts [dict create]
set total 0.0
set seen 0
foreach line [split $report "\n"] {
  if {[llength $line] == 5 && [dict exists $found [lindex $line 4]]} {
    set master [dict get $found [lindex $line 4]]
    set sum [expr {[dict exists $sums $master] ? [dict get $sums $master] : 0.0}]
    dict set sums $master [expr {$sum + [lindex $line 3]}]
    dict incr counts $master
    set total [expr {$total + [lindex $line 3]}]
    incr seen
  }
}
if {$seen != [dict size $found]} {
  error "trunk_power: $seen of [dict size $found] instances in the power report"
}
foreach master [lsort [dict keys $sums]] {
  puts [format "TRUNK %-22s %5d %.3f mW" $master [dict get $counts $master] [expr {[dict get $sums $master] * 1e3}]]
}
puts [format "TRUNK total %.3f mW over %d instances" [expr {$total * 1e3}] $seen]
