# ===========================================================================
# views.tcl    hand-off views of the final database, one session each
# ===========================================================================

# Each session loads one corner only (VIEW_CORNER, with CORNERS set to the
# same single corner), since with several corners loaded the fast view takes
# the slow corner's clock-to-output. Parasitics are the corner's own
# extraction of the final database: the routed-database repair's at slow and
# fast, the flow's nominal one at typical.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner  $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
set output  $::env(VIEW_OUTPUT)
set design  $::env(DESIGN_NAME)
if {$::env(CORNERS) ne $corner} {
  error "views: CORNERS is '$::env(CORNERS)', not the one corner $corner"
}

# ---------------------------------------------------------------------------
# Database, constraints and parasitics
# ---------------------------------------------------------------------------

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set spef [dict get {slow eco_6_1_fill_slow.spef fast eco_6_1_fill_fast.spef typ 6_final.spef} $corner]
read_spef $results/$spef
if {[llength [get_ports -quiet -filter "direction==input"]] == 0} {
  error "views: no input ports"
}

# Header line of a written view
proc add_header {file comment} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $comment
  puts -nonewline $channel $text
  close $channel
}

# ---------------------------------------------------------------------------
# Mode constraints as read on this database
# ---------------------------------------------------------------------------

# The port budgets refer to a register clock pin near the mean arrival of
# this database, so the written SDC suits this netlist only
if {[info exists ::env(VIEW_MODE)]} {
  set sdc $output/${design}_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $sdc
  add_header $sdc "# Written by scripts/views.tcl (write_sdc) from constraints/$::env(VIEW_MODE).sdc"
  exit
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 1

set liberty $output/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $liberty
add_header $liberty "/* Written by scripts/views.tcl (write_timing_model) at the $corner corner */"

if {$corner ne "slow"} {
  exit
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every layer that the block draws on is obstructed over the whole outline,
# less a spacing around each pin on that layer, so that the chip reaches the
# edge pins from outside and the TopMetal1 straps from TopMetal2. TopMetal2
# carries the chip grid and gets no obstruction.
set lef $output/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set die     [$block getDieArea]
set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set scale   [$block getDbUnitsPerMicron]

set obstructions "  OBS\n"
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set free $outline
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        set keep [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                                      [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        set free [odb::subtractSet $free $keep]
      }
    }
  }
  append obstructions "    LAYER $layer_name ;\n"
  foreach rect [odb::getRectangles $free] {
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      [expr {double([$rect xMin]) / $scale}] [expr {double([$rect yMin]) / $scale}] \
      [expr {double([$rect xMax]) / $scale}] [expr {double([$rect yMax]) / $scale}]]
  }
}
append obstructions "  END\n"

# Antenna areas of each signal pin, which write_abstract_lef leaves out, so
# that the chip's antenna check sees the gates behind an input and the
# diffusion of the drivers and diodes on its net. The cells' figures come
# from their LEF.
set cell_areas [dict create]
set channel [open $::env(SC_LEF) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^MACRO (\S+)} $line -> master_name]} continue
  if {[regexp {^  PIN (\S+)} $line -> pin_name]} continue
  if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind value]} {
    dict set cell_areas $master_name/$pin_name/$kind $value
  }
}
close $channel

set pin_areas [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set gate 0.0
  set diff 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $cell_areas $key/GATE]} {
      set gate [expr {$gate + [dict get $cell_areas $key/GATE]}]
    }
    if {[dict exists $cell_areas $key/DIFF]} {
      set diff [expr {$diff + [dict get $cell_areas $key/DIFF]}]
    }
  }
  set lines ""
  if {$gate > 0} {
    append lines [format "    ANTENNAGATEAREA %.4f ;\n" $gate]
  }
  if {$diff > 0} {
    append lines [format "    ANTENNADIFFAREA %.4f ;\n" $diff]
  }
  dict set pin_areas [$bterm getName] $lines
}

# Obstructions and antenna areas into the written abstract
set channel [open $lef r]
set text [read $channel]
close $channel
if {![regsub "\n  OBS\n.*\n  END\nEND $design\n" $text "\n${obstructions}END $design\n" text]} {
  error "views: no obstruction section in $lef"
}
set result ""
set pin_name ""
foreach line [split [string trimright $text "\n"] "\n"] {
  append result $line "\n"
  regexp {^  PIN (\S+)$} $line -> pin_name
  if {$line eq "    USE SIGNAL ;" && [dict exists $pin_areas $pin_name]} {
    append result [dict get $pin_areas $pin_name]
  }
}
set channel [open $lef w]
puts -nonewline $channel $result
close $channel
add_header $lef "# Written by scripts/views.tcl (write_abstract_lef, obstructions redrawn, antenna areas added)"
