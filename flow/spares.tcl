# ===========================================================================
# spares.tcl    spare cell clusters for metal-only fixes
# ===========================================================================

# Runs after global placement, ahead of the placement's repair. Each cluster
# is placed at legal sites and LOCKED (FIXED in DEF), so that repair, legalization and fill
# work around it. Gate and tie cells are dont_touch. Flops stay free of
# dont_touch, since the tree builder must connect their clock pins (ODB-0370),
# and no repair step has a path through them: D, SCD and SCE are tied low and
# Q is open.

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ---------------------------------------------------------------------------
# Domain nets
# ---------------------------------------------------------------------------

# A spare flop sits on its domain's clock and reset nets before the tree and
# the reset trees are built, so that both take it in like any other load:
# the core branch below the core gate and the core reset for clk, hclk and
# hresetn behind its port buffer for hclk.
set core_gate [$block findInst u_core_gate.u_cell]
set clock_nets [dict create \
  clk  [[$core_gate findITerm GCLK] getNet] \
  hclk [[$block findBTerm hclk] getNet]]

set core_reset "NULL"
foreach inst [$block getInsts] {
  if {![string match "u_reset_sync.stage2*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[string match "sg13g2_mux2_*" [[[$iterm getInst] getMaster] getName]]} {
      set core_reset [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set bus_reset [[$block findBTerm hresetn] getNet]
set port_loads [$bus_reset getITerms]
if {[llength $port_loads] == 1 && [string match "sg13g2_buf_*" [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set bus_reset [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
if {$core_reset eq "NULL"} {
  error "spares: core reset net not found"
}
set reset_nets [dict create clk $core_reset hclk $bus_reset]

# ---------------------------------------------------------------------------
# Cluster places
# ---------------------------------------------------------------------------

# A regular grid over the core, less the points inside a blockage or macro,
# then the clusters beside the status logic
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc blocked {keepouts x0 y0 x1 y1} {
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

lassign $::env(SPARE_GRID) columns lines
set pitch_x [expr {([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $lines}]
set places {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
    set y [expr {[$core yMin] + round(($line + 0.5) * $pitch_y)}]
    lappend places [list $x $y $::env(SPARE_GATES) clk]
  }
}
foreach {x y flops} $::env(SPARE_STATUS_CLUSTERS_UM) {
  lappend places [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $::env(SPARE_STATUS_GATES) [split $flops ,]]
}

# ---------------------------------------------------------------------------
# Cells of a cluster
# ---------------------------------------------------------------------------

# Inputs are tied low, at most SPARE_TIE_LOADS to a tie cell, and each tie
# cell stands just ahead of the first cell it serves
proc cluster_cells {gates flops} {
  set cells {}
  set index [dict create]
  foreach master $gates {
    set role [regsub {^sg13g2_} $master ""]
    dict incr index $role
    lappend cells [list $master "${role}_[expr {[dict get $index $role] - 1}]"]
  }
  foreach domain $flops {
    dict incr index $domain
    lappend cells [list $::env(SPARE_FLOP) "dff_${domain}_[expr {[dict get $index $domain] - 1}]"]
  }
  for {set i 0} {$i < $::env(SPARE_DIODES)} {incr i} {
    lappend cells [list $::env(SPARE_DIODE) "diode_$i"]
  }
  return $cells
}

proc tied_pins {master} {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {RESET_B}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Cells in lines of at most SPARE_LINE_UM, the tie cells inserted
proc cluster_layout {cells} {
  set layout {}
  set loads $::env(SPARE_TIE_LOADS)
  set ties 0
  foreach cell $cells {
    lassign $cell master role
    set pins [expr {$master eq $::env(SPARE_DIODE) ? {} : [tied_pins $master]}]
    if {[llength $pins] && $loads + [llength $pins] > $::env(SPARE_TIE_LOADS)} {
      lappend layout [list sg13g2_tielo "tielo_$ties" {}]
      incr ties
      set loads 0
    }
    incr loads [llength $pins]
    lappend layout [list $master $role $pins]
  }
  return $layout
}

# Lower left corner of a free spot near x y for lines of the given width, or
# an empty list. The search steps out in rings of SPARE_SEARCH_UM.
proc find_spot {keepouts x y width lines} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu $::env(SPARE_SEARCH_UM)]
  set margin [ord::microns_to_dbu $::env(SPARE_CLEARANCE_UM)]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set ring 0} {$ring <= 10} {incr ring} {
    for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
      for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set px [expr {$x + $dx * $step - $width / 2}]
        set py [expr {$y + $dy * $step}]
        set px [expr {[$core xMin] + (($px - [$core xMin]) / $site) * $site}]
        set py [expr {[$core yMin] + (($py - [$core yMin]) / $height) * $height}]
        if {$px - $margin < [$core xMin] || $px + $width + $margin > [$core xMax]
            || $py - $margin < [$core yMin] || $py + $lines * $height + $margin > [$core yMax]} {
          continue
        }
        if {[blocked $keepouts [expr {$px - $margin}] [expr {$py - $margin}] \
               [expr {$px + $width + $margin}] [expr {$py + $lines * $height + $margin}]]} {
          continue
        }
        set rows 1
        for {set line 0} {$line < $lines} {incr line} {
          set row [row_at $px [expr {$py + $line * $height}]]
          if {$row eq "NULL" || [[$row getBBox] xMax] < $px + $width} {
            set rows 0
          }
        }
        if {$rows} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

# Distance of every placed cell to its nearest cluster, lowered as clusters
# are placed, so that gaps in the grid get a cluster at their farthest cell
set ::spare_cells {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {![[$inst getMaster] isBlock] && ![blocked $keepouts $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
    lappend ::spare_cells [list $x $y]
  }
}
set ::spare_distances [lrepeat [llength $::spare_cells] inf]

proc cover {x y} {
  set nearest {}
  foreach cell $::spare_cells distance $::spare_distances {
    lassign $cell cx cy
    lappend nearest [expr {min($distance, hypot($cx - $x, $cy - $y))}]
  }
  set ::spare_distances $nearest
}

proc farthest {} {
  set worst 0.0
  set found {}
  foreach cell $::spare_cells distance $::spare_distances {
    if {$distance > $worst} {
      set worst $distance
      set found $cell
    }
  }
  return [list {*}$found $worst]
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

set line_width [ord::microns_to_dbu $::env(SPARE_LINE_UM)]
set counts [dict create]
set cluster 0
set skipped 0
set held {}
set reach [ord::microns_to_dbu $::env(SPARE_REACH_UM)]
while {1} {
  set planned [llength $places]
  if {$planned} {
    set places [lassign $places place]
  } else {
    lassign [farthest] x y worst
    if {$worst <= $reach} {
      break
    }
    set place [list $x $y $::env(SPARE_GATES) clk]
  }
  lassign $place x y gates flops
  set layout [cluster_layout [cluster_cells $gates $flops]]

  # Cells go left to right and wrap to the next line up
  set lines 1
  set used 0
  foreach item $layout {
    set width [[$db findMaster [lindex $item 0]] getWidth]
    if {$used + $width > $line_width} {
      incr lines
      set used 0
    }
    incr used $width
  }
  set spot {}
  if {![blocked $keepouts $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
    set spot [find_spot $keepouts $x $y $line_width $lines]
  }
  if {![llength $spot]} {
    if {$planned} {
      incr skipped
      continue
    }
    error "spares: no room near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }
  lassign $spot left bottom
  lappend keepouts [list [expr {$left - $line_width / 2}] [expr {$bottom - 2 * $row_height}] \
    [expr {$left + 3 * $line_width / 2}] [expr {$bottom + ($lines + 2) * $row_height}]]

  set px $left
  set py $bottom
  set tie "NULL"
  foreach item $layout {
    lassign $item master role pins
    set width [[$db findMaster $master] getWidth]
    if {$px + $width > $left + $line_width} {
      set px $left
      incr py $row_height
    }
    set row [row_at $px $py]
    if {$row eq "NULL"} {
      error "spares: no row at ([ord::dbu_to_microns $px], [ord::dbu_to_microns $py]) um for cluster $cluster"
    }
    set name "spare_${cluster}_$role"
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $px $py
    $inst setPlacementStatus LOCKED
    incr px $width
    dict incr counts $master

    if {$master eq "sg13g2_tielo"} {
      set tie [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm L_LO] connect $tie
      lappend held $inst
      continue
    }
    foreach pin $pins {
      [$inst findITerm $pin] connect $tie
    }
    if {[regexp {^dff_([a-z]+)_} $role -> domain]} {
      [$inst findITerm CLK] connect [dict get $clock_nets $domain]
      [$inst findITerm RESET_B] connect [dict get $reset_nets $domain]
    } else {
      lappend held $inst
    }
  }
  cover [expr {$left + $line_width / 2}] [expr {$bottom + $lines * $row_height / 2}]
  incr cluster
}

# Supplies first, since global_connect skips a dont_touch cell
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set summary [join [lmap {master count} $counts {format "%s %d" $master $count}] ", "]
lassign [farthest] x y worst
utl::info FLW 44 [format "Spare cells: %d clusters (%d grid points without room), largest distance %.0f um, %s." \
  $cluster $skipped [ord::dbu_to_microns [expr {round($worst)}]] $summary]
