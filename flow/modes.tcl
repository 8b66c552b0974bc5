# ===========================================================================
# modes.tcl    switch the timing session between func and shift
# ===========================================================================

# OpenSTA has no command that clears the constraints, so each mode is read
# over the one before it. Both SDCs set every clock, port delay and crossing
# bound of their own again. Case analysis is the exception: shift holds rst_n,
# which func leaves free, so the test controls are released before each read.
# Clocks come back ideal from create_clock and are propagated again once the
# tree is built. Before routing, every repair keeps one load of room for an
# antenna diode (PLACE_MAX_FANOUT); the routed repair sets ::routed_repair
# and works to the Liberty's limit.
proc read_mode {mode} {
  unset_case_analysis [get_ports {scan_en scan_mode rst_n}]
  read_sdc $::env(FLOW_DIR)/../constraints/$mode.sdc
  set_max_fanout [expr {[info exists ::routed_repair] ? $::env(ECO_MAX_FANOUT) : $::env(PLACE_MAX_FANOUT)}] [current_design]
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  set ::timing_mode $mode
}

# Worst slack of one path group, in ns
proc group_slack {group side} {
  set ends [find_timing_paths -path_group $group -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc report_mode {label} {
  utl::info FLW 40 [format "%s, %s: setup %.3f ns, TNS %.3f ns, hold %.3f ns, recovery %s ns, removal %s ns." \
    $label $::timing_mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [group_slack asynchronous max] [group_slack asynchronous min]]
}
