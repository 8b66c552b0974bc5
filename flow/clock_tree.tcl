# ===========================================================================
# clock_tree.tcl    group buffers and the tree builder's net list
# ===========================================================================

# The tree has two levels. The trunk reaches every clock gate, every SRAM
# and every group of free-running registers, and below each gate the tree
# builder makes a leaf tree. The clk trunk starts at the core gate beside
# the clk pin, whose output feeds the core branch, and the wake branch's
# groups hang on the root beside it. The tree builder makes the trunk to the
# gates alone. The trunk is built as if its sinks were plain registers, and
# the post-tree hook then delays the early groups, so that the tree builder
# inserts no chains of delay buffers of its own. The tree builder leaves
# alone any net that already drives or is driven by a buffer, so the port
# buffers, the core gate's buffer and the free-running registers' group
# buffers are placed only after the tree. The tree builder adds no dummy
# loads: they toggle while every gate is closed, and the balancing below the
# gates does their work.

source $::env(FLOW_DIR)/clock_groups.tcl

# ---------------------------------------------------------------------------
# Core gate at the root
# ---------------------------------------------------------------------------

# The core gate goes to the first row above the clk pin, beside the place of
# the port buffer, so that the core trunk starts there. Its enable and scan
# enable nets then run from awake and the scan_en tree to the south edge, and
# repair_design buffers them again. The tree builder moves clock gates
# towards their loads (the core gate to (1515, 869) um on run t1), so the
# core gate is then made FIRM, which the tree builder and every later
# legalization respect.
set block     [ord::get_db_block]
set core_gate [clock_groups::core_gate]
set pin       [[$block findBTerm clk] getBBox]
set core      [$block getCoreArea]
$core_gate setLocation [expr {([$pin xMin] + [$pin xMax]) / 2 + [ord::microns_to_dbu 10.0]}] [$core yMin]
$core_gate setPlacementStatus PLACED
detailed_placement
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
$core_gate setPlacementStatus FIRM
lassign [$core_gate getLocation] x y
utl::info FLW 40 [format "Clock tree: core gate at (%.2f, %.2f) um." [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# ---------------------------------------------------------------------------
# Nets for the tree builder
# ---------------------------------------------------------------------------

# clk itself has no tree: once its wake registers leave, it drives only the
# core gate, and the core trunk starts at the core gate's output
set core_net  [[$core_gate findITerm GCLK] getNet]
set tree_nets [list hclk [$core_net getName]]
foreach root [clock_groups::roots] {
  lassign $root name kind iterm
  if {$kind eq "sram"} {
    continue
  }
  foreach out [[$iterm getInst] getITerms] {
    if {[$out isOutputSignal]} {
      lappend tree_nets [[$out getNet] getName]
    }
  }
}

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------

# The SRAM clock pins leave the tree before it is built, and the post-tree
# hook takes each from an earlier tap of the trunk
foreach root [clock_groups::roots] {
  lassign $root name kind iterm
  if {$kind eq "sram"} {
    $iterm disconnect
  }
}

# ---------------------------------------------------------------------------
# Free-running registers
# ---------------------------------------------------------------------------

# The registers on the clock ports' own nets and on the core gate's output
# net run free of any group gate. They leave the tree before it is built too,
# so that the trunk reaches only the gates, and the post-tree hook gathers
# them into groups by place, each behind a buffer on a nearby trunk net of
# their own branch: wake for clk, core for the core gate's output, and hclk.
set ::free_registers {}
foreach {branch net} [list wake [[$block findBTerm clk] getNet] core $core_net hclk [[$block findBTerm hclk] getNet]] {
  foreach iterm [$net getITerms] {
    if {[clock_groups::is_register [[$iterm getInst] getMaster]]} {
      lappend ::free_registers [list $iterm $branch]
    }
  }
}
foreach entry $::free_registers {
  [lindex $entry 0] disconnect
}
set counts [dict create]
foreach entry $::free_registers {
  dict incr counts [lindex $entry 1]
}
utl::info FLW 20 "Clock tree: [llength $::free_registers] free-running registers leave the tree ($counts)."

utl::info FLW 21 "Clock tree: [llength $tree_nets] nets for the tree builder."

set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -no_insertion_delay -dont_use_dummy_load \
  -clk_nets [join $tree_nets " "]]
