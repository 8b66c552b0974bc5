# ===========================================================================
# clock_power_split.tcl    clock network power by level, unit and gate
# ===========================================================================

# Reads CLOCK_SPLIT_ODB, CLOCK_SPLIT_SPEF and the SAIF file CLOCK_SPLIT_SAIF
# at the typical corner, as scripts/power_ratio.tcl does, and the clock
# gates' CLK and GCLK toggle counts that scripts/clock_power_split.sh takes
# from the same file (CLOCK_SPLIT_TOGGLES).

foreach lib [split $::env(CLOCK_SPLIT_LIBS)] {
  read_liberty $lib
}
read_db $::env(CLOCK_SPLIT_ODB)
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPLIT_SPEF)
read_saif -scope $::env(CLOCK_SPLIT_SCOPE) $::env(CLOCK_SPLIT_SAIF)
source flow/clock_groups.tcl

set block [ord::get_db_block]
set gate_master $clock_groups::gate_master

proc plain {name} {
  return [string map [list "\\" ""] $name]
}

proc is_physical {master} {
  return [regexp {fill|tap|decap|antenna} [$master getName]]
}

# Unit of an instance by its top-level prefix, spares by name, else ""
proc named_unit {name} {
  set name [plain $name]
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string match "spare_*" $name]} {
    return spares
  }
  return ""
}

# A register or SRAM without a prefix takes the one of its output net's name
proc sink_unit {inst} {
  set unit [named_unit [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {$unit eq "" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set unit [named_unit [[$iterm getNet] getName]]
    }
  }
  return [expr {$unit eq "" ? "top" : $unit}]
}

proc get_or {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# Every cell on a net below a clock port, with its branch, whether a group
# root stands above it, and the cell that feeds it ("" for a port). The walk
# stops at register and SRAM clock pins and passes antenna diodes.
set tree [dict create]
set order {}
set children [dict create]
set sinks [dict create]
set pending [list [list [[$block findBTerm clk] getNet] wake 0 ""] [list [[$block findBTerm hclk] getNet] hclk 0 ""]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net branch below parent
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [clock_groups::is_register $master]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {CLK A_CLK}} {
        error "clock_power_split: clock net [$net getName] reaches pin $pin of [plain $name]"
      }
      dict lappend sinks $parent $inst
      continue
    }
    if {[is_physical $master]} {
      continue
    }
    if {[dict exists $tree $name]} {
      error "clock_power_split: [plain $name] is reached twice from the clock ports"
    }
    dict set tree $name [list $branch $below $parent]
    lappend order $name
    dict lappend children $parent $name
    set next_branch [expr {[clock_groups::is_core_gate $inst] ? "core" : $branch}]
    set next_below [expr {$below || [clock_groups::is_root $inst]}]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [list [$out getNet] $next_branch $next_below $name]
      }
    }
  }
}
if {![dict exists $tree $clock_groups::core_gate]} {
  error "clock_power_split: no core gate $clock_groups::core_gate on the clk tree"
}

# Units, registers and SRAMs below each cell, leaves first
set tree_units [dict create]
set tree_registers [dict create]
set tree_srams [dict create]
foreach name [lreverse $order] {
  set units {}
  set registers 0
  set srams 0
  foreach inst [get_or $sinks $name {}] {
    lappend units [sink_unit $inst]
    if {[[$inst getMaster] isBlock]} {
      incr srams
    } else {
      incr registers
    }
  }
  foreach child [get_or $children $name {}] {
    lappend units {*}[dict get $tree_units $child]
    incr registers [dict get $tree_registers $child]
    incr srams [dict get $tree_srams $child]
  }
  dict set tree_units $name [lsort -unique $units]
  dict set tree_registers $name $registers
  dict set tree_srams $name $srams
}

# Level of a clock cell: by name where the flow names it, by place in the
# tree for the tree builder's clkbuf_* cells. A cell that fits none stops
# the report.
proc clock_level {name master branch below} {
  set registers [dict get $::tree_registers $name]
  set srams [dict get $::tree_srams $name]
  set name [plain $name]
  if {$name eq $clock_groups::core_gate} {
    return core_gate
  }
  if {[regexp {^(clk_input_buffer|hclk_input_buffer|core_gate_buffer)} $name]} {
    return port_buffers
  }
  if {[string match "${clock_groups::wake_prefix}*" $name]} {
    return [expr {$branch eq "wake" ? "wake_branch" : ""}]
  }
  if {[string match "*${clock_groups::free_suffix}*" $name]} {
    return free_buffers
  }
  if {$master eq $clock_groups::gate_master} {
    return group_gates
  }
  if {[string match "sram_clock_buffer_*" $name]} {
    return [expr {$registers == 0 && $srams > 0 ? "sram_taps" : ""}]
  }
  if {[string match "clock_split_*" $name]} {
    return clock_splits
  }
  if {[string match "clock_slew_*" $name]} {
    return clock_slew
  }
  if {[string match "clock_delay_*" $name]} {
    return delay_cells
  }
  if {[string match "clkbuf_*" $name]} {
    if {$below} {
      return "leaf $master"
    }
    if {$branch in {core hclk}} {
      return ${branch}_trunk
    }
  }
  return ""
}

set clock_name {^(clkbuf_|clkload|clock_(delay|split|slew)_|sram_clock_buffer_|clk_input_buffer|hclk_input_buffer|core_gate_buffer|wake_)|_free_clock_buffer}

# ---------------------------------------------------------------------------
# Logic units
# ---------------------------------------------------------------------------

# Synthesis and repair cells carry no unit prefix. Each takes the units of
# the instances that its outputs reach through other such cells; an output
# port counts as top.
interp recursionlimit {} 100000
set reach [dict create]
proc reached_units {inst} {
  global reach
  set name [$inst getName]
  if {[dict exists $reach $name]} {
    return [dict get $reach $name]
  }
  dict set reach $name {}
  set units {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    if {[llength [$net getBTerms]]} {
      lappend units top
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[is_physical $master]} {
        continue
      }
      set unit [named_unit [$load getName]]
      if {$unit ne ""} {
        lappend units $unit
      } elseif {[$master isBlock] || [clock_groups::is_register $master]} {
        lappend units top
      } else {
        lappend units {*}[reached_units $load]
      }
    }
  }
  set units [lsort -unique $units]
  dict set reach $name $units
  return $units
}

proc unit_name {units} {
  switch [llength $units] {
    0 {return top}
    1 {return [lindex $units 0]}
    default {return shared}
  }
}

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
set total ""
set macro ""
foreach line [split $report "\n"] {
  if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage power]} {
    set total $power
  }
  if {[regexp {^\s*Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage power]} {
    set macro $power
  }
}
if {$total eq "" || $macro eq ""} {
  error "clock_power_split: no Total or Macro row in the power report"
}

proc add {name key power} {
  upvar $name sums
  dict set sums $key [expr {[get_or $sums $key 0.0] + $power}]
}

set scene [expr {[llength [info commands sta::cmd_scene]] ? [sta::cmd_scene] : [sta::cmd_corner]}]
set level_power [dict create]
set level_count [dict create]
set unit_power [dict create]
set unit_count [dict create]
set tree_power [dict create]
set counted 0.0
set tree_seen 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master [$inst getMaster]
  set power [lindex [sta::instance_power $cell $scene] 3]
  set counted [expr {$counted + $power}]
  set reached 0
  if {[$master isBlock]} {
    set level sram
    set column sram
    set unit [sink_unit $inst]
  } elseif {[is_physical $master]} {
    set level physical
    set column physical
    set unit physical
  } elseif {[dict exists $tree $name]} {
    lassign [dict get $tree $name] branch below
    set level [clock_level $name [$master getName] $branch $below]
    if {$level eq ""} {
      error "clock_power_split: clock cell [plain $name] ([$master getName], $branch branch) fits no level"
    }
    set column tree
    set unit [unit_name [dict get $tree_units $name]]
    dict set tree_power $name $power
    incr tree_seen
  } elseif {[clock_groups::is_register $master]} {
    set level flops
    set column flops
    set unit [sink_unit $inst]
  } elseif {[regexp $clock_name [plain $name]] || [$master getName] eq $gate_master} {
    error "clock_power_split: clock cell [plain $name] ([$master getName]) is not on a clock net"
  } else {
    set level logic
    set column logic
    set unit [named_unit $name]
    if {$unit eq ""} {
      set unit [unit_name [reached_units $inst]]
      set reached 1
    }
  }
  add level_power $level $power
  dict incr level_count $level
  add unit_power [list $unit $column] $power
  dict incr unit_count [list $unit $column]
  if {$reached} {
    add unit_power [list $unit reached] $power
    dict incr unit_count [list $unit reached]
  }
}
if {$tree_seen != [dict size $tree]} {
  error "clock_power_split: $tree_seen of [dict size $tree] clock cells in the power figures"
}

# ---------------------------------------------------------------------------
# Report by level
# ---------------------------------------------------------------------------

proc mw {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

set cells [expr {$counted - [get_or $level_power sram 0.0] - [get_or $level_power physical 0.0]}]
set cells_all [expr {$counted - [get_or $level_power sram 0.0]}]
puts [format "CLOCK source database %s" $::env(CLOCK_SPLIT_ODB)]
puts [format "CLOCK source parasitics %s" $::env(CLOCK_SPLIT_SPEF)]
puts [format "CLOCK source activity %s, scope %s, typical corner" $::env(CLOCK_SPLIT_SAIF) $::env(CLOCK_SPLIT_SCOPE)]
puts "CLOCK level"
puts [format "CLOCK level  %-44s %9s %10s %7s" level instances mW share]

set leaves [lsort [lsearch -all -inline -glob [dict keys $level_count] "leaf *"]]
set rows [list \
  port_buffers "port and core-gate buffers" \
  core_gate    "core gate $clock_groups::core_gate" \
  core_trunk   "core trunk" \
  hclk_trunk   "hclk trunk" \
  sram_taps    "SRAM taps" \
  free_buffers "free-running group buffers" \
  wake_branch  "wake branch cells" \
  group_gates  "group clock gates"]
foreach leaf $leaves {
  lappend rows $leaf "leaf buffers [lindex $leaf 1]"
}
lappend rows \
  clock_splits "routed repair splits (clock_split_*)" \
  clock_slew   "routed repair slew buffers (clock_slew_*)" \
  delay_cells  "balancing delay cells (clock_delay_*)"

proc level_row {label count power cells} {
  puts [format "CLOCK level  %-44s %9d %10s %6.1f%%" $label $count [mw $power] [expr {100.0 * $power / $cells}]]
}
set network 0.0
set network_count 0
foreach {level label} $rows {
  set power [get_or $level_power $level 0.0]
  set count [get_or $level_count $level 0]
  level_row $label $count $power $cells
  set network [expr {$network + $power}]
  incr network_count $count
}
if {$network_count != [dict size $tree]} {
  error "clock_power_split: $network_count of [dict size $tree] clock cells in the level rows"
}
puts [format "CLOCK level  %-44s %9s %10s" "" --------- ----------]
level_row "clock network" $network_count $network $cells
level_row "flops" [get_or $level_count flops 0] [get_or $level_power flops 0.0] $cells
level_row "logic" [get_or $level_count logic 0] [get_or $level_power logic 0.0] $cells
puts [format "CLOCK level  %-44s %9s %10s" "" --------- ----------]
set cell_count [expr {$network_count + [get_or $level_count flops 0] + [get_or $level_count logic 0]}]
level_row "standard cells" $cell_count $cells $cells
puts [format "CLOCK level  %-44s %9d %10s" "fill, tap and antenna cells" [get_or $level_count physical 0] [mw [get_or $level_power physical 0.0]]]
puts [format "CLOCK level  %-44s %9d %10s" "SRAM macros, apart" [get_or $level_count sram 0] [mw [get_or $level_power sram 0.0]]]
puts [format "CLOCK level  %-44s %9d %10s" "all instances" [llength [get_cells *]] [mw $counted]]

# ---------------------------------------------------------------------------
# Report by unit
# ---------------------------------------------------------------------------

# Tree cells belong to the unit of all their registers and SRAMs, else to
# shared. Logic without a unit prefix is counted in the unit that its
# outputs reach.
puts "CLOCK unit"
puts [format "CLOCK unit  %-20s %6s %9s %6s %9s %6s %9s %9s %9s" unit tree mW flops mW logic mW "total mW" "SRAM mW"]
set units {}
foreach key [dict keys $unit_count] {
  lappend units [lindex $key 0]
}
set named [lsort [lsearch -all -inline -not -regexp [lsort -unique $units] {^(spares|top|shared|physical)$}]]
set sums [dict create]
foreach unit [concat $named spares top shared total] {
  set line [format "CLOCK unit  %-20s" $unit]
  set unit_cells 0.0
  foreach column {tree flops logic} {
    if {$unit eq "total"} {
      set power [dict get $sums $column]
      set count [dict get $sums ${column}_count]
    } else {
      set power [get_or $unit_power [list $unit $column] 0.0]
      set count [get_or $unit_count [list $unit $column] 0]
      add sums $column $power
      dict incr sums ${column}_count $count
    }
    append line [format " %6d %9s" $count [mw $power]]
    set unit_cells [expr {$unit_cells + $power}]
  }
  set sram [expr {$unit eq "total" ? [get_or $level_power sram 0.0] : [get_or $unit_power [list $unit sram] 0.0]}]
  append line [format " %9s %9s" [mw $unit_cells] [mw $sram]]
  puts $line
}
set reached_count 0
set reached_power 0.0
dict for {key count} $unit_count {
  if {[lindex $key 1] eq "reached"} {
    incr reached_count $count
    set reached_power [expr {$reached_power + [dict get $unit_power $key]}]
  }
}
puts [format "CLOCK unit  logic by reach: %d of %d logic cells, %s of %s mW, have no unit prefix and are counted in the units that their outputs reach" \
  $reached_count [get_or $level_count logic 0] [mw $reached_power] [mw [get_or $level_power logic 0.0]]]

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Open fraction in the window: GCLK toggles over CLK toggles from the SAIF
# file. OpenSTA's own activity of each GCLK pin, where it came from the same
# file, must give the same count.
set file [open $::env(CLOCK_SPLIT_TOGGLES)]
if {[gets $file line] < 0 || ![regexp {^duration_s (\S+)$} $line -> duration] || ![string is double -strict $duration]} {
  error "clock_power_split: no duration in $::env(CLOCK_SPLIT_TOGGLES)"
}
set toggles [dict create]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+) (\d+) (\d+)$} $line -> name clk_toggles gclk_toggles]} {
    error "clock_power_split: unparsed line in $::env(CLOCK_SPLIT_TOGGLES): $line"
  }
  dict set toggles $name [list $clk_toggles $gclk_toggles]
}
close $file

# The power of a gate and of every clock cell below it
proc power_below {name} {
  set power [dict get $::tree_power $name]
  foreach child [get_or $::children $name {}] {
    set power [expr {$power + [power_below $child]}]
  }
  return $power
}

set gates {}
foreach name $order {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $gate_master} {
    lappend gates [list [unit_name [dict get $tree_units $name]] [plain $name] $name]
  }
}
puts "CLOCK gate"
puts [format "CLOCK gate  %-60s %-18s %9s %11s %11s %7s %9s" gate unit registers "CLK toggles" "GCLK toggles" open "mW below"]
set annotated 0
set weighted 0.0
set group_registers 0
foreach entry [lsort -index 0 [lsort -dictionary -index 1 $gates]] {
  lassign $entry unit label name
  if {![dict exists $toggles $label]} {
    error "clock_power_split: no toggles for gate $label in the SAIF file"
  }
  lassign [dict get $toggles $label] clk_toggles gclk_toggles
  lassign [get_property [clock_groups::sta_pin [[$block findInst $name] findITerm GCLK]] activity] density duty origin
  if {$origin eq "saif"} {
    incr annotated
    if {abs($density * $duration - $gclk_toggles) > max(2.0, 1e-4 * $gclk_toggles)} {
      error [format "clock_power_split: %s GCLK toggles %d in the file, %.1f in OpenSTA" $label $gclk_toggles [expr {$density * $duration}]]
    }
  }
  set registers [dict get $tree_registers $name]
  if {$clk_toggles > 0} {
    set open [expr {double($gclk_toggles) / $clk_toggles}]
    set shown [format %6.2f%% [expr {100.0 * $open}]]
  } else {
    set open 0.0
    set shown stopped
  }
  if {$label ne $clock_groups::core_gate} {
    set weighted [expr {$weighted + $open * $registers}]
    incr group_registers $registers
  }
  puts [format "CLOCK gate  %-60s %-18s %9d %11d %11d %7s %9s" $label $unit $registers $clk_toggles $gclk_toggles $shown \
    [mw [power_below $name]]]
}
if {!$annotated} {
  error "clock_power_split: no gate output annotated from the SAIF file (scope $::env(CLOCK_SPLIT_SCOPE))"
}
puts [format "CLOCK gate  %d gates, %d group registers, register-weighted open fraction of the group gates %.2f%%, window %.3f us" \
  [llength $gates] $group_registers [expr {100.0 * $weighted / max(1, $group_registers)}] [expr {$duration * 1e6}]]
puts "CLOCK gate  registers counts every register below a gate, which for the core gate is the whole core branch"
puts [format "CLOCK gate  GCLK toggles of %d gates agree with OpenSTA's activity from the same file" $annotated]

# ---------------------------------------------------------------------------
# Sum check
# ---------------------------------------------------------------------------

set deviation [expr {abs($counted - $total) / $total}]
set verdict [expr {$deviation <= 0.01 ? "PASS" : "FAIL"}]
puts [format "CLOCK check %s: instances add up to %.4f mW against report_power's total of %.4f mW (%.3f%%, limit 1%%), standard cells %.4f mW against its total less Macro of %.4f mW" \
  $verdict [expr {$counted * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $deviation}] [expr {$cells_all * 1e3}] \
  [expr {($total - $macro) * 1e3}]]
if {$verdict ne "PASS"} {
  error "clock_power_split: instance sums off report_power's total by more than 1%"
}
