# ===========================================================================
# clock_tree.tcl    group buffers and the tree builder's net list
# ===========================================================================

# The tree has two levels. The trunk from each clock port reaches every
# clock gate, every SRAM and every group of free-running registers, and below
# each gate the tree builder makes a leaf tree. The tree builder makes the
# trunk to the gates alone. The trunk is built as if its sinks were
# plain registers, and the post-tree hook then delays the early groups, so
# that the tree builder inserts no chains of delay buffers of its own. The
# tree builder leaves alone any net that already drives or is driven by a
# buffer, so the port buffers and the free-running registers' group buffers
# are placed only after the tree. The tree builder adds no dummy loads: they
# toggle while every gate is closed, and the balancing below the gates does
# their work.

source $::env(FLOW_DIR)/clock_groups.tcl

# ---------------------------------------------------------------------------
# Nets for the tree builder
# ---------------------------------------------------------------------------

set tree_nets {clk hclk}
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

# The registers on the clock ports' own nets run free. They leave the tree
# before it is built too, so that the trunk reaches only the gates, and the
# post-tree hook gathers them into groups by place, each behind a buffer on a
# nearby trunk net
set ::free_registers {}
foreach port {clk hclk} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[clock_groups::is_register [[$iterm getInst] getMaster]]} {
      lappend ::free_registers [list $iterm $port]
    }
  }
}
foreach entry $::free_registers {
  [lindex $entry 0] disconnect
}
utl::info FLW 20 "Clock tree: [llength $::free_registers] free-running registers leave the tree."

utl::info FLW 21 "Clock tree: [llength $tree_nets] nets for the tree builder."

set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -no_insertion_delay -dont_use_dummy_load \
  -clk_nets [join $tree_nets " "]]
