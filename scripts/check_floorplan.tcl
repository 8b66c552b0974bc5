# ===========================================================================
# check_floorplan.tcl    placed design against the floorplan and scan targets
# ===========================================================================

# openroad -exit scripts/check_floorplan.tcl, with PLACED_DESIGN naming an .odb
# or a .def of the placed block and SYNTH_NETLIST the synthesized netlist.
# Settings are read from flow/config.mk.

set failures 0

proc result {passed item detail} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach name {TARGET_UTILIZATION CORE_ASPECT CORE_WIDTH_UM CORE_HEIGHT_UM SRAM_HALO_PIN_UM SRAM_HALO_UM MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    error "flow/config.mk gives no $name"
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set design $::env(PLACED_DESIGN)
if {[file extension $design] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    lappend cells $inst
  }
}
if {[llength $macros] != 7 || [llength $cells] == 0} {
  error "$design holds [llength $macros] SRAMs and [llength $cells] cells"
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - [dict get $settings CORE_ASPECT]) <= 0.01 * [dict get $settings CORE_ASPECT]}] \
  "outline aspect" [format "die %.2f x %.2f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $aspect]

set frozen [expr {abs([microns [$core dx]] - [dict get $settings CORE_WIDTH_UM]) < 0.005
                && abs([microns [$core dy]] - [dict get $settings CORE_HEIGHT_UM]) < 0.005}]
result $frozen "frozen core" [format "core %.2f x %.2f um, frozen %s x %s um" [microns [$core dx]] [microns [$core dy]] \
  [dict get $settings CORE_WIDTH_UM] [dict get $settings CORE_HEIGHT_UM]]

# Starting utilization as the floorplan was sized: the synthesized cells, each
# flop at the area of its scan flop, and the SRAMs, over the core. Synthesis
# buffers are left out, since the floorplan step removes them.
proc area_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF cell $name"
  }
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set netlist [open $::env(SYNTH_NETLIST)]
set synthesized 0.0
set synthesized_cells 0
foreach line [split [read $netlist] "\n"] {
  if {![regexp {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\($} $line -> name]} {
    continue
  }
  if {[regexp {^sg13g2_buf_[0-9]+$} $name]} {
    continue
  }
  if {[regexp {^sg13g2_df} $name] && [[ord::get_db] findMaster [regsub {^sg13g2_df} $name {sg13g2_sdf}]] ne "NULL"} {
    set name [regsub {^sg13g2_df} $name {sg13g2_sdf}]
  }
  set synthesized [expr {$synthesized + [area_of $name]}]
  incr synthesized_cells
}
close $netlist
if {$synthesized_cells == 0} {
  error "$::env(SYNTH_NETLIST) holds no cells"
}

# The placed figure adds what repair has sized up and is shown alongside
set placed 0.0
foreach inst [concat $cells $macros] {
  if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
    set placed [expr {$placed + [area_of [[$inst getMaster] getName]]}]
  }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $synthesized / $core_area}]
set target      [expr {100.0 * [dict get $settings TARGET_UTILIZATION]}]
result [expr {abs($utilization - $target) <= 2.0}] "starting utilization" \
  [format "%.1f%% (target %.0f%% +-2; %.1f%% as placed), core %.2f x %.2f um" \
     $utilization $target [expr {100.0 * $placed / $core_area}] [microns [$core dx]] [microns [$core dy]]]

# ---------------------------------------------------------------------------
# SRAM pin edges
# ---------------------------------------------------------------------------

# The pin edge is the side of the SRAM nearest to the box of its signal pins
set pin_halo   [expr {round([dict get $settings SRAM_HALO_PIN_UM] * $dbu)}]
set other_halo [expr {round([dict get $settings SRAM_HALO_UM] * $dbu)}]
set keepouts   {}
set facing     {}

foreach inst $macros {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [$pin xMin] [$pin xMax]
    lappend ys [$pin yMin] [$pin yMax]
  }
  set gaps [dict create \
    south [expr {[tcl::mathfunc::min {*}$ys] - [$box yMin]}] \
    north [expr {[$box yMax] - [tcl::mathfunc::max {*}$ys]}] \
    west  [expr {[tcl::mathfunc::min {*}$xs] - [$box xMin]}] \
    east  [expr {[$box xMax] - [tcl::mathfunc::max {*}$xs]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]

  set halo [dict create south $other_halo north $other_halo west $other_halo east $other_halo]
  dict set halo $edge $pin_halo
  lappend keepouts [list [$inst getName] \
    [expr {[$box xMin] - [dict get $halo west]}] [expr {[$box yMin] - [dict get $halo south]}] \
    [expr {[$box xMax] + [dict get $halo east]}] [expr {[$box yMax] + [dict get $halo north]}]]

  # The strip of core in front of the pin edge, as deep as a channel's half
  set depth [expr {round(60 * $dbu)}]
  switch $edge {
    south { set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
    north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
    west  { set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
  }
  lappend facing [list $inst [$inst getOrient] $edge $strip]
}

# ---------------------------------------------------------------------------
# Macro orientation
# ---------------------------------------------------------------------------

# A pin edge faces the logic when the strip in front of it is core and no
# other SRAM stands in it
foreach entry $facing {
  lassign $entry inst orient edge strip
  lassign $strip x1 y1 x2 y2
  set inside [expr {$x1 >= [$core xMin] && $y1 >= [$core yMin] && $x2 <= [$core xMax] && $y2 <= [$core yMax]}]
  set blocked {}
  foreach other $macros {
    set box [$other getBBox]
    if {$other ne $inst && [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend blocked [$other getName]
    }
  }
  result [expr {$inside && ![llength $blocked]}] "orientation [$inst getName]" \
    "$orient, pins $edge[expr {$inside ? "" : ", facing the core edge"}][expr {[llength $blocked] ? ", facing $blocked" : ""}]"
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend intruders [$inst getName]
    }
  }
  result [expr {![llength $intruders]}] "keep-out $name" \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside, first [lindex $intruders 0]" : "no cell within 10 um of the pin edge or 30 um of the others"}]
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

proc sram_box {unit} {
  foreach inst $::macros {
    if {[regexp "(^|\[./\])${unit}\[./\]" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no SRAM for $unit"
}

set west_low   [[sram_box u_census_right] yMax]
set west_high  [[sram_box u_census_left] yMin]
set east_low   [[sram_box u_phase_1] yMax]
set east_high  [[sram_box u_phase_0] yMin]
set south_from [[sram_box u_cost_2] xMax]

set groups [list \
  west  {^s_(left|right)_}                                                $west_low  $west_high \
  east  {^m_depth_}                                                       $east_low  $east_high \
  south {^(clk|rst_n|hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hresp|hrdata|scan_)} $south_from [$die xMax]]

foreach {side pattern low high} $groups {
  set count 0
  set astray {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    switch $side {
      west  { set good [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $low && [$box yMax] <= $high}] }
      east  { set good [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $low && [$box yMax] <= $high}] }
      south { set good [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $low && [$box xMax] <= $high}] }
    }
    if {!$good} {
      lappend astray [$bterm getName]
    }
  }
  result [expr {$count > 0 && ![llength $astray]}] "pins $side" \
    [expr {[llength $astray] ? "[llength $astray] of $count off their side, first [lindex $astray 0]" : "$count ports"}]
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set tech    [ord::get_db_tech]
set ceiling [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set top_metal2 {}
set too_high   {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend top_metal2 [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $ceiling} {
      lappend too_high [$net getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getName] eq "TopMetal2"} {
        lappend top_metal2 [$bterm getName]
      } elseif {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $ceiling} {
        lappend too_high [$bterm getName]
      }
    }
  }
}
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5" && ![llength $too_high]}] "signal layers" \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER][expr {[llength $too_high] ? ", [llength [lsort -unique $too_high]] nets above it" : ""}]"
result [expr {![llength $top_metal2]}] "TopMetal2 free" \
  [expr {[llength $top_metal2] ? "drawn by [lindex [lsort -unique $top_metal2] 0]" : "nothing drawn"}]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Every flop must be a scan flop. Chains are counted from the scan inputs once
# stitched: each scan_in[i] starts one chain through the flops' SCD pins.
# Spare flops stand outside the chains.
set plain 0
set scan  {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match "spare_*" [$inst getName]]} {
    continue
  } elseif {[regexp {^sg13g2_sdf} $name]} {
    lappend scan $inst
  } elseif {[regexp {^sg13g2_df} $name]} {
    incr plain
  }
}
result [expr {$plain == 0 && [llength $scan] > 0}] "scan flops" "[llength $scan] scan flops, $plain plain flops"

set stitched 0
foreach inst $scan {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  result 0 "scan chains" "not stitched: the chains are stitched after the first global placement"
} else {
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    # Port, fanout and hold buffers may stand between neighbours
    while {$net ne "NULL"} {
      set next "NULL"
      set nets [list $net]
      while {[llength $nets] && $next eq "NULL"} {
        set here [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$here getITerms] {
          set load [$iterm getInst]
          if {[$iterm isOutputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            incr length
            set next [[$load findITerm Q] getNet]
            break
          }
          if {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
            lappend nets [[$load findITerm X] getNet]
          }
        }
      }
      set net $next
    }
    lappend lengths $length
  }
  set longest  [tcl::mathfunc::max {*}[lrange $lengths 0 6]]
  set shortest [tcl::mathfunc::min {*}[lrange $lengths 0 6]]
  result [expr {[tcl::mathop::+ {*}$lengths] == [llength $scan] && $shortest > 0 && $longest <= 1.05 * $shortest}] \
    "scan chains" "lengths $lengths, [llength $scan] scan flops"
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
