# ===========================================================================
# views.tcl    one corner's hand-off timing view, and the abstract
# ===========================================================================

# Runs in a session of its own for each corner (VIEW_CORNER, with CORNERS set
# to the same single corner), since with several corners loaded the fast view
# takes the slow corner's clock-to-output. The constraints are the functional
# mode's without set_driving_cell (constraints/views.sdc): a driving cell on
# the clock ports would count into every arc of the view. Parasitics are the
# corner's own extraction of the final database: the routed-database repair's
# at slow and fast, the flow's nominal one at typical.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(VIEW_CORNER)
if {$::env(CORNERS) ne $corner} {
  error "views: CORNERS is '$::env(CORNERS)', not the one corner $corner"
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set spef [dict get {slow eco_6_1_fill_slow.spef fast eco_6_1_fill_fast.spef typ 6_final.spef} $corner]
read_spef $::env(RESULTS_DIR)/$spef
if {[llength [get_ports -quiet -filter "direction==input"]] == 0} {
  error "views: no input ports"
}

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
