# ===========================================================================
# floorplan.tcl    SRAM stacks, keep-outs and scan flops
# ===========================================================================

set ::block  [ord::get_db_block]
set ::dbu    [$::block getDbUnitsPerMicron]
set ::grid   [[ord::get_db_tech] getManufacturingGrid]
set core     [$::block getCoreArea]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step origin} {
  return [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]
}

# ---------------------------------------------------------------------------
# SRAMs by instance name
# ---------------------------------------------------------------------------

# Each SRAM sits in its unit's sram_512x64 wrapper, named after the unit or
# after the wrapper instance (u_cost_0, u_phase_1).
proc find_sram {unit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${unit}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $unit, expected one"
  }
  return [lindex $found 0]
}

# The LEF puts every SRAM pin on the south edge: R0 keeps it south, MX turns it north
proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Stacks
# ---------------------------------------------------------------------------

set sram_master [[find_sram u_census_left] getMaster]
set width       [$sram_master getWidth]
set height      [$sram_master getHeight]
set channel     [um $::env(SRAM_CHANNEL_UM)]
set gap         [um $::env(SRAM_GAP_UM)]
set site_width  [[[lindex [$::block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$::block getRows] 0] getSite] getHeight]

set left   [$core xMin]
set right  [$core xMax]
set bottom [$core yMin]
set top    [$core yMax]

# Lower SRAM of each north stack: its top edge 200 um or a little more below
# the upper SRAM, so that its base lands on a row
set north_upper [expr {$top - $height}]
set north_lower [expr {$bottom + int(floor(double($top - 2 * $height - $channel - $bottom) / $row_height)) * $row_height}]
set south_upper [snap [expr {$bottom + $height + $channel}] $row_height $bottom]
set east        [expr {$right - $width}]
set south_east  [snap [expr {$left + $width + $gap}] $site_width $left]

set stacks [list \
  u_census_left   $left        $north_upper  R0 \
  u_census_right  $left        $north_lower  MX \
  u_phase_0       $east        $north_upper  R0 \
  u_phase_1       $east        $north_lower  MX \
  u_cost_1        $left        $south_upper  R0 \
  u_cost_0        $left        $bottom       MX \
  u_cost_2        $south_east  $bottom       MX]

# Manufacturing grid
foreach {unit x y orient} $stacks {
  set x [expr {$x / $::grid * $::grid}]
  set y [expr {$y / $::grid * $::grid}]
  place_sram [find_sram $unit] $x $y $orient
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# 10 um on the pin edge, where the I/O flops belong, and 30 um on the others
set pin_halo   [um $::env(SRAM_HALO_PIN_UM)]
set other_halo [um $::env(SRAM_HALO_UM)]
set keepouts {}

foreach {unit x y orient} $stacks {
  set box [[find_sram $unit] getBBox]
  set south [expr {$orient eq "R0" ? $pin_halo : $other_halo}]
  set north [expr {$orient eq "MX" ? $pin_halo : $other_halo}]
  set area [list \
    [expr {max($left,   [$box xMin] - $other_halo)}] \
    [expr {max($bottom, [$box yMin] - $south)}] \
    [expr {min($right,  [$box xMax] + $other_halo)}] \
    [expr {min($top,    [$box yMax] + $north)}]]
  odb::dbBlockage_create $::block {*}$area
  lappend keepouts $area
}

# Rows stop at the side keep-outs and at the pin-edge keep-out, so that no
# rail is drawn where no cell may stand
cut_rows -halo_width_x $::env(SRAM_HALO_UM) -halo_width_y $::env(SRAM_HALO_PIN_UM)

# Narrow gaps
# A strip under 60 um between two keep-outs, or between a keep-out and the
# core edge, takes a few cells far from their logic: block it too
set narrow [um $::env(NARROW_GAP_UM)]
set walls [list \
  [list [expr {$left - 1}] $bottom $left $top] \
  [list $right $bottom [expr {$right + 1}] $top] \
  [list $left [expr {$bottom - 1}] $right $bottom] \
  [list $left $top $right [expr {$top + 1}]]]

set areas [concat $keepouts $walls]
for {set i 0} {$i < [llength $keepouts]} {incr i} {
  lassign [lindex $areas $i] ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < [llength $areas]} {incr j} {
    lassign [lindex $areas $j] bx1 by1 bx2 by2
    set xspan [list [expr {max($ax1, $bx1)}] [expr {min($ax2, $bx2)}]]
    set yspan [list [expr {max($ay1, $by1)}] [expr {min($ay2, $by2)}]]

    if {[lindex $xspan 0] < [lindex $xspan 1]} {
      set low  [expr {min($ay2, $by2)}]
      set high [expr {max($ay1, $by1)}]
      if {$high > $low && $high - $low < $narrow} {
        odb::dbBlockage_create $::block [lindex $xspan 0] $low [lindex $xspan 1] $high
      }
    }
    if {[lindex $yspan 0] < [lindex $yspan 1]} {
      set low  [expr {min($ax2, $bx2)}]
      set high [expr {max($ax1, $bx1)}]
      if {$high > $low && $high - $low < $narrow} {
        odb::dbBlockage_create $::block $low [lindex $yspan 0] $high [lindex $yspan 1]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# scan_replace must run before the power grid exists, where it crashes on this kit
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
