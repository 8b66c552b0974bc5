# ===========================================================================
# core_size.tcl    frozen die and core, and starting utilization
# ===========================================================================

# Starting utilization is the synthesized cells, each flop counted at the area
# of the scan flop that replaces it, plus the SRAMs, over the core area.
# Synthesis buffers are left out, since the floorplan step removes them.

# ---------------------------------------------------------------------------
# Synthesized area
# ---------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set flop_count 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]

  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^sg13g2_buf_[0-9]+$} $name]} {
    continue
  }

  set scan_twin [$db findMaster [regsub {^sg13g2_df} $name {sg13g2_sdf}]]
  if {[regexp {^sg13g2_df} $name] && $scan_twin ne "NULL"} {
    set master $scan_twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count
}

# ---------------------------------------------------------------------------
# Core and die
# ---------------------------------------------------------------------------

# The outline was frozen with the RTL (core CORE_WIDTH_UM x CORE_HEIGHT_UM),
# so later netlists keep it and only the starting utilization moves. The
# margins are whole sites at the sides and whole rows at top and bottom.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set row_height [expr {[$site getHeight] / double($dbu)}]
  }
}

set side_margin [expr {ceil($::env(CORE_MARGIN_UM) / $site_width) * $site_width}]
set end_margin  [expr {ceil($::env(CORE_MARGIN_UM) / $row_height) * $row_height}]
set core_width  $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set die_width   [expr {$core_width + 2.0 * $side_margin}]
set die_height  [expr {$core_height + 2.0 * $end_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $side_margin $end_margin \
                        [expr {$side_margin + $core_width}] [expr {$end_margin + $core_height}]]

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set record [open $::env(REPORTS_DIR)/core_size.rpt w]
foreach {label value} [list \
    "cells (buffers aside)"        $cell_count \
    "flops"                        $flop_count \
    "cell area, scan flops (um2)"  [format %.0f $cell_area] \
    "SRAM area (um2)"              [format %.0f $macro_area] \
    "core (um)"                    [format "%.2f x %.2f" $core_width $core_height] \
    "die (um)"                     [format "%.2f x %.2f" $die_width $die_height] \
    "die aspect"                   [format %.4f [expr {$die_width / $die_height}]] \
    "starting utilization (%)"     [format %.2f $utilization]] {
  puts [format "%-30s %s" $label $value]
  puts $record [format "%-30s %s" $label $value]
}
close $record
