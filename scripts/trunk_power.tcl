# ===========================================================================
# trunk_power.tcl    power of the clock network that runs while gates close
# ===========================================================================

# Usage: TRUNK_ODB=FILE openroad -exit -no_splash scripts/trunk_power.tcl
#
# An estimate for comparing clock trees before routing: every instance from
# the clock ports down to the clock gates, the free-running registers and the
# SRAMs (trunk buffers, group buffers, delay cells ahead of a group, and the
# gates themselves), with placement parasitics and the clocks' own activity at
# the typical corner, by branch. The wake branch, the core gate and hclk run
# while the core sleeps; the core branch below the core gate stops. The
# free-running registers' clock pins are left out. The measured figure is
# scripts/power_ratio.sh's on the routed design.

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(TRUNK_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_groups.tcl

# {instance {branch master}} of every clock cell, the core gate as a branch
# of its own
set block [ord::get_db_block]
set core_gate [clock_groups::core_gate]
set found [dict create]
dict set found [$core_gate getName] [list core_gate [[$core_gate getMaster] getName]]
foreach {branch start} [list wake [[$block findBTerm clk] getNet] core [[$core_gate findITerm GCLK] getNet] \
                             hclk [[$block findBTerm hclk] getNet]] {
  set pending [list $start]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [string map [list "\\" ""] [$inst getName]]
      if {[clock_groups::is_core_gate $inst]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        dict set found $name [list $branch [$master getName]]
        continue
      }
      if {[$master isBlock] || [clock_groups::is_register $master]} {
        continue
      }
      if {[$master getName] eq $clock_groups::gate_master} {
        dict set found $name [list $branch [$master getName]]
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
set branch_sums [dict create wake 0.0 core_gate 0.0 core 0.0 hclk 0.0]
set seen 0
foreach line [split $report "\n"] {
  if {[llength $line] == 5 && [dict exists $found [lindex $line 4]]} {
    set key [dict get $found [lindex $line 4]]
    set sum [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
    dict set sums $key [expr {$sum + [lindex $line 3]}]
    dict incr counts $key
    set branch [lindex $key 0]
    dict set branch_sums $branch [expr {[dict get $branch_sums $branch] + [lindex $line 3]}]
    incr seen
  }
}
if {$seen != [dict size $found]} {
  error "trunk_power: $seen of [dict size $found] instances in the power report"
}
foreach key [lsort [dict keys $sums]] {
  lassign $key branch master
  puts [format "TRUNK %-9s %-22s %5d %.3f mW" $branch $master [dict get $counts $key] [expr {[dict get $sums $key] * 1e3}]]
}
set idle [expr {[dict get $branch_sums wake] + [dict get $branch_sums core_gate] + [dict get $branch_sums hclk]}]
puts [format "TRUNK running in idle (wake, core gate, hclk) %.3f mW, core branch %.3f mW, over %d instances" \
  [expr {$idle * 1e3}] [expr {[dict get $branch_sums core] * 1e3}] $seen]
