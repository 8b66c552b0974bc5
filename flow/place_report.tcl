# ===========================================================================
# place_report.tcl    slow-corner timing, congestion and picture of a placement
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage  [file rootname $::env(REPORT_ODB)]
set report $::env(REPORTS_DIR)/$stage

# Only the slow corner is loaded, so every figure below is the slow corner's
set ::env(CORNERS) slow
load_design $::env(REPORT_ODB) 2_floorplan.sdc
estimate_parasitics -placement

# Global placement has no buffering yet, so its nets of a thousand loads say
# nothing of the floorplan: repair them here first, for this report only
if {$stage eq "3_3_place_gp"} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

report_design_area

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $report.endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $report.paths.rpt
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew}

# Failing endpoints by unit
set violations [dict create]
set worst      [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint ./] 0]
  set slack [get_property $path slack]
  dict incr violations $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
foreach unit [lsort [dict keys $violations]] {
  puts [format "failing %-24s %6d endpoints, worst %8.3f ns" $unit [dict get $violations $unit] [dict get $worst $unit]]
}

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------

# A global route of the placed cells, kept only for its usage and overflow
file delete -force $report.congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $report.congestion.rpt

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

write_def $report.def
exec klayout -zz -r $::env(FLOW_DIR)/layout_image.py \
  -rd placement=$report.def -rd congestion=$report.congestion.rpt -rd image=$report.png \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] ,] >@ stdout 2> $report.image.log
file delete $report.def
