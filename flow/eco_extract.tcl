# ===========================================================================
# eco_extract.tcl    parasitics of a routed database at both corners
# ===========================================================================

# Extraction changes the wires it reads, so it runs in a session of its own
# and the database is not written back. Capacitance is scaled as sign-off
# scales the flow's nominal rules: times 1.12 at slow and 0.88 at fast.

read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

foreach {corner scale} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(ECO_EXTRACT_PREFIX)_$corner.spef
  adjust_rc -cc_factor [expr {1.0 / $scale}] -gndc_factor [expr {1.0 / $scale}]
}
