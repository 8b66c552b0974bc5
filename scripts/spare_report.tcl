# ===========================================================================
# spare_report.tcl    spare cell counts, reach and connections
# ===========================================================================

# openroad -exit -no_splash -threads 2 scripts/spare_report.tcl, with
# SPARE_ODB naming the placed database and SPARE_KINDS, SPARE_REACH_UM,
# SPARE_STATUS_REACH_UM and SPARE_STATUS_NEED giving the kinds and limits.
# With SPARE_USED=1, on a layout after a metal fix, a spare whose output
# drives a load (a diode: whose pin is on a net) is listed as used, its inputs
# are not held to the ties, and it is left out of the counts, the reach and
# the status need, which the spares left must still meet.

set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set settings_failures {}
foreach name {SPARE_ODB SPARE_KINDS SPARE_REACH_UM SPARE_STATUS_REACH_UM SPARE_STATUS_NEED} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend settings_failures "$name is not set"
  }
}
if {[llength $settings_failures]} {
  utl::error FLW 80 "Spare report settings: [join $settings_failures {; }]."
}

proc is_register {master_name} {
  return [regexp {^sg13g2_s?df} $master_name]
}

foreach name {SPARE_REACH_UM SPARE_STATUS_REACH_UM} {
  set value [string trim $::env($name)]
  if {![regexp {^([0-9]+\.?[0-9]*|\.[0-9]+)$} $value] || [scan $value %g] <= 0} {
    lappend settings_failures "$name '$::env($name)' is no positive number"
  }
}
set reach_um        [scan $::env(SPARE_REACH_UM) %g]
set status_reach_um [scan $::env(SPARE_STATUS_REACH_UM) %g]

if {[catch {llength $::env(SPARE_KINDS)}] || [catch {llength $::env(SPARE_STATUS_NEED)}]} {
  utl::error FLW 80 "Spare report settings: SPARE_KINDS or SPARE_STATUS_NEED is no list."
}
set kinds {}
foreach kind $::env(SPARE_KINDS) {
  if {![regexp {^sg13g2_\w+$} $kind]} {
    lappend settings_failures "SPARE_KINDS entry '$kind' is no cell name"
  } elseif {$kind in $kinds} {
    lappend settings_failures "SPARE_KINDS names $kind twice"
  } else {
    lappend kinds $kind
  }
}

# Needs are for one fix, and three fixes must be possible
set fixes 3
set needs [dict create]
foreach entry $::env(SPARE_STATUS_NEED) {
  if {![regexp {^(\w+)(?:/(clk|hclk))?:([1-9][0-9]*)$} $entry -> kind domain count]} {
    lappend settings_failures "SPARE_STATUS_NEED entry '$entry' is not kind\[/clk|/hclk\]:count"
  } elseif {$kind ni $kinds} {
    lappend settings_failures "SPARE_STATUS_NEED entry '$entry' names no kind of SPARE_KINDS"
  } elseif {$domain ne "" && ![is_register $kind]} {
    lappend settings_failures "SPARE_STATUS_NEED entry '$entry' gives a clock domain for a cell that is no flop"
  } elseif {[dict exists $needs [list $kind $domain]]} {
    lappend settings_failures "SPARE_STATUS_NEED entry '$entry' repeats its kind"
  } else {
    dict set needs [list $kind $domain] [expr {$count * $fixes}]
  }
}

set allow_used [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) eq "1"}]
set used {}

set database $::env(SPARE_ODB)
if {![file readable $database]} {
  lappend settings_failures "SPARE_ODB $database cannot be read"
}
if {[llength $settings_failures]} {
  utl::error FLW 80 "Spare report settings: [join $settings_failures {; }]."
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach kind $kinds {
  if {[[ord::get_db] findMaster $kind] eq "NULL"} {
    lappend settings_failures "SPARE_KINDS entry $kind is no cell of the database"
  }
}
if {[llength $settings_failures]} {
  utl::error FLW 80 "Spare report settings: [join $settings_failures {; }]."
}

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------

set spares {}
set cells {}
set status_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $inst
    continue
  }
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} {
    continue
  }
  if {[string match TAP_* $name] || [string match PHY_* $name]} {
    continue
  }
  lappend cells $inst
  if {[string match u_ahb_registers.* $name] || [string match u_settings_sync.* $name]} {
    lappend status_cells $inst
  }
}
utl::info FLW 82 "Spare report on $database: [llength $spares] spares, [llength $cells] other standard cells, [llength $status_cells] status cells."

if {![llength $spares]} {
  utl::error FLW 81 "Spare report: the database holds no spare cells (spare_*)."
}
if {![llength $cells]} {
  utl::error FLW 81 "Spare report: the database holds no placed standard cells."
}
if {![llength $status_cells]} {
  utl::error FLW 81 "Spare report: no placed cell of u_ahb_registers or u_settings_sync."
}

# ---------------------------------------------------------------------------
# Nets and clocks
# ---------------------------------------------------------------------------

set core_gate      u_core_gate.u_cell
set reset_prefixes {clk reset_tree_core_ hclk reset_tree_bus_}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc loads {net driver} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      incr count
    }
  }
  return $count
}

proc is_spare_tie {iterm polarities} {
  if {$iterm eq ""} {
    return 0
  }
  set inst [$iterm getInst]
  foreach polarity $polarities {
    if {[string match spare_*_${polarity}_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_$polarity"} {
      return 1
    }
  }
  return 0
}

# Clock domain of a pin: clk below the core gate, hclk, or the reason it is
# neither
proc clock_domain {iterm} {
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {$port eq "hclk"} {
        return hclk
      }
      if {$port eq "clk"} {
        return [expr {$gated ? "clk" : "clk beside $::core_gate"}]
      }
      return "port $port"
    }
    set source [driver $net]
    if {$source eq ""} {
      return "undriven net [$net getName]"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq $::core_gate} {
      set gated 1
    }
    if {[string match sg13g2_slgcp_* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set input [$inst findITerm A]
    } else {
      return "[$inst getName] ($master)"
    }
    set net [$input getNet]
  }
  return "no port within $depth levels"
}

# A spare's output with a load, or a diode on a net
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      return 1
    }
    if {[$mterm getIoType] eq "OUTPUT" && [loads [$iterm getNet] $iterm]} {
      return 1
    }
  }
  return 0
}

proc spare_connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  return [join $pins " "]
}

# ---------------------------------------------------------------------------
# Connection and placement rules
# ---------------------------------------------------------------------------

set breaks {}
set placed_spares [dict create]
set others [dict create]
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_[0-9]+_([a-z0-9_]+)_[0-9]+$} $name -> role]} {
    lappend breaks "$name ($master): name is not spare_<cluster>_<role>_<n>"
    continue
  }
  set problems {}
  if {$master in {sg13g2_tielo sg13g2_tiehi sg13g2_antennanp} || $role in {tielo tiehi diode}} {
    if {[catch {dict get {tielo sg13g2_tielo tiehi sg13g2_tiehi diode sg13g2_antennanp} $role} expected] || $expected ne $master} {
      lappend breaks "$name ($master): role $role does not match the cell"
      continue
    }
    dict incr others $master
  } elseif {$master ni $kinds} {
    lappend breaks "$name ($master): cell is no kind of SPARE_KINDS"
    continue
  }
  set flop [is_register $master]

  # Placement and dont_touch
  if {$master eq "sg13g2_antennanp"} {
    if {![$inst isPlaced]} {
      lappend problems "not placed"
    }
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "placement [$inst getPlacementStatus], not FIXED"
  }
  if {$master ne "sg13g2_antennanp" && !$flop && ![$inst isDoNotTouch]} {
    lappend problems "not dont_touch"
  }
  if {$flop && [$inst isDoNotTouch]} {
    lappend problems "flop is dont_touch"
  }

  # Used by a fix
  if {$allow_used && $master ni {sg13g2_tielo sg13g2_tiehi} && [spare_used $inst]} {
    lappend used [list $name $master [spare_connections $inst]]
    continue
  }

  # Pins
  set domain ""
  if {$flop} {
    set clock [$inst findITerm CLK]
    set domain [expr {$clock eq "NULL" ? "no CLK pin" : [clock_domain $clock]}]
    if {$domain ni {clk hclk}} {
      lappend problems "CLK on $domain, not the clk tree below $core_gate or hclk"
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    set direction [$mterm getIoType]
    if {$master eq "sg13g2_antennanp"} {
      if {$net ne "NULL"} {
        lappend problems "$pin on net [$net getName], not unconnected"
      }
    } elseif {$direction eq "OUTPUT"} {
      if {$master in {sg13g2_tielo sg13g2_tiehi}} {
        continue
      }
      set count [expr {$net eq "NULL" ? 0 : [loads $net $iterm]}]
      if {$count} {
        lappend problems "$pin on [$net getName] with $count [expr {$count == 1 ? "load" : "loads"}], not open"
      }
    } elseif {$net eq "NULL"} {
      lappend problems "$pin unconnected"
    } elseif {$flop && $pin eq "CLK"} {
      continue
    } elseif {$flop && $pin eq "RESET_B"} {
      set source [driver $net]
      set prefix [expr {[dict exists $reset_prefixes $domain] ? [dict get $reset_prefixes $domain] : "reset_tree_"}]
      if {$source eq "" || ![string match ${prefix}* [[$source getInst] getName]] ||
          ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
        lappend problems "RESET_B on [$net getName], not driven by a ${prefix}* buffer"
      }
    } else {
      set polarities [expr {$flop ? "tielo" : "tielo tiehi"}]
      if {![is_spare_tie [driver $net] $polarities]} {
        lappend problems "$pin on [$net getName], not driven by a spare [join $polarities { or }] cell"
      }
    }
  }

  foreach problem $problems {
    lappend breaks "$name ($master): $problem"
  }
  if {[$inst isPlaced] && $master in $kinds} {
    dict lappend placed_spares $master [list $name {*}[centre $inst] $domain]
  }
}

# ---------------------------------------------------------------------------
# Distances
# ---------------------------------------------------------------------------

# Spares are bucketed on a grid of tiles, and so are the other cells. For
# every tile an upper bound of its distance to the nearest spare limits the
# candidates, which then give each cell of the tile its exact distance.
set tile [expr {int(25 * $dbu)}]
set half_diagonal [expr {$tile / sqrt(2.0)}]
set die [$block getDieArea]
set tile_limit [expr {max([$die dx], [$die dy]) / $tile + 2}]

set cell_tiles [dict create]
foreach inst $cells {
  lassign [centre $inst] x y
  dict lappend cell_tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list [$inst getName] $x $y]
}

proc bucket {items} {
  set buckets [dict create]
  foreach item $items {
    lassign $item name x y
    dict lappend buckets "[expr {$x / $::tile}] [expr {$y / $::tile}]" $item
  }
  return $buckets
}

proc within_square {buckets column row span} {
  set found {}
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
      if {[dict exists $buckets "$i $j"]} {
        lappend found {*}[dict get $buckets "$i $j"]
      }
    }
  }
  return $found
}

proc nearest {items x y} {
  set best Inf
  foreach item $items {
    set distance [expr {hypot([lindex $item 1] - $x, [lindex $item 2] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Farthest cell from the nearest of items: {distance cell}
proc farthest {items} {
  set buckets [bucket $items]
  set limit $::tile_limit
  set worst -1.0
  set worst_cell ""
  dict for {key tile_cells} $::cell_tiles {
    lassign $key column row
    set x [expr {($column + 0.5) * $::tile}]
    set y [expr {($row + 0.5) * $::tile}]
    set span 1
    while {![llength [set candidates [within_square $buckets $column $row $span]]] && $span < $limit} {
      set span [expr {$span * 2}]
    }
    if {[llength $candidates]} {
      set bound [expr {[nearest $candidates $x $y] + 2 * $::half_diagonal}]
      set candidates [within_square $buckets $column $row [expr {min(int(ceil($bound / $::tile)), $limit)}]]
    } else {
      set candidates $items
    }
    foreach cell $tile_cells {
      lassign $cell name cell_x cell_y
      set distance [nearest $candidates $cell_x $cell_y]
      if {$distance > $worst} {
        set worst $distance
        set worst_cell $name
      }
    }
  }
  return [list [microns $worst] $worst_cell]
}

set status_items {}
foreach inst $status_cells {
  lappend status_items [list [$inst getName] {*}[centre $inst]]
}
set status_buckets [bucket $status_items]
set status_limit [expr {$status_reach_um * $dbu}]

proc near_status {spare} {
  lassign $spare name x y
  set span [expr {min(int(ceil($::status_limit / $::tile)), $::tile_limit)}]
  set candidates [within_square $::status_buckets [expr {$x / $::tile}] [expr {$y / $::tile}] $span]
  return [expr {[nearest $candidates $x $y] <= $::status_limit}]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts ""
puts "Near: within $status_reach_um um of u_ahb_registers or u_settings_sync. Farthest: cell farthest from its nearest spare (um)."
puts [format "%-18s %-6s %6s %7s %10s  %s" kind domain count near farthest cell]
set found [dict create]
foreach kind $kinds {
  set items [expr {[dict exists $placed_spares $kind] ? [dict get $placed_spares $kind] : {}}]
  if {![llength $items]} {
    puts [format "%-18s %-6s %6d %7d %10s  %s" $kind "" 0 0 - -]
    fail "no placed spare $kind"
    continue
  }
  set near 0
  set domain_counts [dict create]
  foreach item $items {
    set close [near_status $item]
    incr near $close
    set domain [lindex $item 3]
    if {$domain in {clk hclk}} {
      dict incr domain_counts "$domain count"
      dict incr domain_counts "$domain near" $close
    }
  }
  dict set found [list $kind ""] $near
  lassign [farthest $items] distance cell
  puts [format "%-18s %-6s %6d %7d %10.1f  %s" $kind "" [llength $items] $near $distance $cell]
  if {$distance > $reach_um} {
    fail "$kind: $cell is [format %.1f $distance] um from the nearest spare, over $reach_um um"
  }
  if {[is_register $kind]} {
    foreach domain {clk hclk} {
      set count [expr {[dict exists $domain_counts "$domain count"] ? [dict get $domain_counts "$domain count"] : 0}]
      set close [expr {[dict exists $domain_counts "$domain near"] ? [dict get $domain_counts "$domain near"] : 0}]
      dict set found [list $kind $domain] $close
      puts [format "%-18s %-6s %6d %7d" "" $domain $count $close]
    }
  }
}

if {[dict size $others]} {
  puts ""
  foreach master [lsort [dict keys $others]] {
    puts [format "%-18s %-6s %6d" $master "" [dict get $others $master]]
  }
}

puts ""
puts [format "%-24s %8s %8s  %s" "status need" required found result]
dict for {key required} $needs {
  lassign $key kind domain
  set label [expr {$domain eq "" ? $kind : "$kind/$domain"}]
  set count [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
  set passed [expr {$count >= $required}]
  puts [format "%-24s %8d %8d  %s" $label $required $count [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    fail "$label: $count within $status_reach_um um of the status logic, $required needed"
  }
}

if {$allow_used} {
  puts ""
  puts "Used by a fix: [llength $used]"
  foreach entry [lsort -index 0 $used] {
    lassign $entry name master pins
    puts [format "  %-28s %-18s %s" $name $master $pins]
  }
  if {![llength $used]} {
    fail "SPARE_USED is set, but no spare is used"
  }
}

puts ""
foreach break $breaks {
  puts "BREAK $break"
  fail $break
}
foreach failure $failures {
  if {$failure ni $breaks} {
    puts "FAIL  $failure"
  }
}
puts "Spare report: [llength $spares] spares, [llength $used] used, [llength $breaks] broken, [llength $failures] failures."
if {[llength $failures]} {
  utl::error FLW 81 "Spare report failed with [llength $failures] failures."
}
