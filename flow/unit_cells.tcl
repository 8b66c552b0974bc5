# ===========================================================================
# unit_cells.tcl    list of placed cells by unit and clock role
# ===========================================================================

# openroad -exit -no_splash unit_cells.tcl, with UNIT_ODB and UNIT_LIST set

read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set units {
  u_census_left      census
  u_census_right     census
  u_disparity_search search
  u_cost_accumulator accumulator
  u_block_winner     winner
  u_unwrap           unwrap
  u_ahb_registers    registers
  u_settings_sync    registers
  u_stream_input     registers
  u_slot_control     registers
  u_reset_sync       registers
}

# ---------------------------------------------------------------------------
# Units by name
# ---------------------------------------------------------------------------

# Flat synthesis keeps the hierarchy only in register and clock gate names.
# Clock tree cells are told by their output net.
set unit_of [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"
      || [string match "sg13g2_fill_*" [$master getName]]} {
    continue
  }
  set name [$inst getName]
  lappend cells $inst
  set prefix [lindex [split $name .] 0]
  if {[dict exists $units $prefix] && [string first . $name] > 0} {
    dict set unit_of $name [dict get $units $prefix]
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set unit_of $name clock
    }
  }
}

# ---------------------------------------------------------------------------
# Other cells by their neighbours
# ---------------------------------------------------------------------------

# Each unnamed cell takes the unit that most of its named neighbours share,
# over signal nets of at most 16 pins, in rounds until nothing changes
set neighbours [dict create]
foreach inst $cells {
  set name [$inst getName]
  if {[dict exists $unit_of $name]} continue
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 16} continue
    foreach pin $pins {
      set other [[$pin getInst] getName]
      if {$other ne $name} {
        lappend found $other
      }
    }
  }
  dict set neighbours $name $found
}

for {set round 0} {$round < 50} {incr round} {
  set found [dict create]
  dict for {name others} $neighbours {
    set votes [dict create]
    foreach other $others {
      if {[dict exists $unit_of $other] && [dict get $unit_of $other] ne "clock"} {
        dict incr votes [dict get $unit_of $other]
      }
    }
    if {[dict size $votes] == 0} continue
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set found $name $best
  }
  if {[dict size $found] == 0} break
  set unit_of [dict merge $unit_of $found]
  foreach name [dict keys $found] {
    dict unset neighbours $name
  }
}
puts "unit_cells: [dict size $neighbours] cells without a unit after $round rounds"

# ---------------------------------------------------------------------------
# List
# ---------------------------------------------------------------------------

proc microns {box scale} {
  format "%.2f %.2f %.2f %.2f" [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
    [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]
}

set list [open $::env(UNIT_LIST) w]
puts $list "die [microns [$block getDieArea] $scale]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $list "macro [$inst getName] [microns [$inst getBBox] $scale]"
  }
}
foreach inst $cells {
  set name [$inst getName]
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
  puts $list "cell $unit [microns [$inst getBBox] $scale]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    puts $list "pin [$bterm getName] [microns [$bpin getBBox] $scale]"
  }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Clock gates keep their unit's name, so they are told by their cell
set clock_cells [dict create]
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "*lgcp*" $master]} {
    dict set clock_cells $name gate
  } elseif {[dict exists $unit_of $name] && [dict get $unit_of $name] eq "clock"} {
    dict set clock_cells $name [expr {[string match "*dlygate*" $master] ? "delay" : "buffer"}]
  } else {
    continue
  }
  puts $list "clock [dict get $clock_cells $name] [microns [$inst getBBox] $scale]"
}

# Each clock net, from its driver to the clock cells and SRAM clock pins that
# it feeds
proc centre {box scale} {
  format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [centre [[$iterm getInst] getBBox] $scale]
    }
  }
  foreach bterm [$net getBTerms] {
    set driver [centre [[lindex [$bterm getBPins] 0] getBBox] $scale]
  }
  if {$driver eq ""} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set load_name [$load getName]
    if {[[$load getMaster] isBlock] || [dict exists $clock_cells $load_name]} {
      puts $list "wire $driver [centre [$load getBBox] $scale]"
    }
  }
}
close $list
