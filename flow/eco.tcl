# ===========================================================================
# eco.tcl    repair of the routed database with extracted parasitics
# ===========================================================================

# Runs as the fill stage's hook on the routed database and writes the stage's
# result in place of the plain copy. Parasitics come from eco_extract.tcl,
# before and after the repair. Every net whose pins change is unrouted and
# routed again.

# The stage has already copied its input to its result: that copy goes, so
# that a stopped run leaves no result and make runs the stage again
file delete $::env(RESULTS_DIR)/6_1_fill.odb

set ::block [ord::get_db_block]
set ::clock_tree_built 1
set ::routed_repair 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/reset_nets.tcl
source $::env(FLOW_DIR)/placement_hold.tcl
source $::env(FLOW_DIR)/electrical_margin.tcl
read_mode func

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

proc extract_corners {odb} {
  set prefix $::env(RESULTS_DIR)/eco_[file rootname [file tail $odb]]
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_PREFIX=$prefix \
    $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $::env(FLOW_DIR)/eco_extract.tcl \
    >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Worst hold slack in shift mode, in the STA's units; func is read again after
proc shift_hold {} {
  read_mode shift
  set slack [sta::worst_slack_cmd min]
  read_mode func
  return $slack
}

# sta::max_fanout_violation_count stops OpenROAD with signal 11 here, so the
# violations are counted from the report
proc fanout_violations {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set report [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)\s*$} $report]
}

proc report_state {label} {
  set ::near_limit_pins [electrical_margin_pins $::env(ECO_ELECTRICAL_MARGIN_PCT)]
  utl::info FLW 30 [format "ECO %s: setup %.3f ns, hold %.3f ns, shift hold %.3f ns, %d slew, %d capacitance and %d fanout violations, %d pins within %s%% of their slew or capacitance limit, %d clock nets with slow pins." \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [shift_hold]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [fanout_violations] \
    [dict size $::near_limit_pins] $::env(ECO_ELECTRICAL_MARGIN_PCT) \
    [dict size [clock_groups::slow_clock_pins $::env(CLOCK_PIN_SLEW_NS)]]]
  dict for {pin figures} $::near_limit_pins {
    utl::info FLW 54 "ECO $label: $pin [lindex $figures 0] [lindex $figures 1] of [lindex $figures 2]."
  }
}

# Nothing left to repair: setup met in func with ECO_SETUP_TARGET_NS to
# spare, hold in func and shift, no slew, capacitance or fanout violation, no
# pin within ECO_ELECTRICAL_MARGIN_PCT of its slew or capacitance limit (as
# report_state last found them), and no clock pin over CLOCK_PIN_SLEW_NS.
#
# Antenna diodes count as loads, so the antenna passes can leave a fanout
# violation as well.
proc eco_clean {} {
  return [expr {[sta::worst_slack_cmd max] >= [sta::time_ui_sta $::env(ECO_SETUP_TARGET_NS)]
                && [sta::worst_slack_cmd min] >= 0 && [shift_hold] >= 0
                && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
                && [dict size $::near_limit_pins] == 0
                && [fanout_violations] == 0
                && [dict size [clock_groups::slow_clock_pins $::env(CLOCK_PIN_SLEW_NS)]] == 0}]
}

# Each net's pins and their places, to find the nets that the repair touched
proc net_signatures {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Nets that repair_design leaves over the slew or capacitance limit, or
# within ECO_ELECTRICAL_MARGIN_PCT of it, as the sign-off parasitics give
# them. On run cts9 it left a 330 um detour of
# 0.15 pF and 2.9 ns as it was in every round. Each such net gets an sg13g2_buf_4 halfway from its
# driver to its loads, which drives them all, so that each half carries about
# half the wire. An SRAM output's buffer stands a fifth of the way, for the
# output's limit of 64 fF.
proc violating_nets {} {
  set nets [dict create]
  foreach name [dict keys [electrical_margin_pins $::env(ECO_ELECTRICAL_MARGIN_PCT)]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: pin $name of the slew and capacitance report not found"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc split_violating_nets {} {
  set inserted 0
  foreach net [violating_nets] {
    set source [clock_groups::driver $net]
    if {$source eq "" || [sta::is_clock [clock_groups::sta_pin $source]]} {
      continue
    }
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [clock_groups::sta_pin $iterm]
        lassign [$iterm getAvgXY] found lx ly
        incr x $lx
        incr y $ly
      }
    }
    if {![llength $loads] || [llength [$net getBTerms]]} {
      continue
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lassign [$source getAvgXY] found sx sy
    set share [expr {[[[$source getInst] getMaster] isBlock] ? 0.2 : 0.5}]
    set bx [expr {int($sx + $share * ($x - $sx))}]
    set by [expr {int($sy + $share * ($y - $sy))}]
    incr ::eco_wire_count
    incr inserted
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
      -buffer_name "eco_wire_$::eco_wire_count" -net_name "eco_wire_net_$::eco_wire_count"
  }
  utl::info FLW 33 "ECO: $inserted nets over the slew or capacitance limit split by a buffer."
}
set ::eco_wire_count 0
set ::eco_stopped 0

# ---------------------------------------------------------------------------
# Repair and routing
# ---------------------------------------------------------------------------

proc eco_round {round margin} {
  set before [net_signatures]
  remove_fillers
  source $::env(FLOW_DIR)/fastroute.tcl
  global_route -start_incremental

  move_port_buffers $::env(PORT_BUFFER_REACH_UM)
  detailed_placement
  clock_groups::split_wide_clock_nets 8
  clock_groups::repair_clock_slew $::env(CLOCK_PIN_SLEW_NS)

  # The typical corner, which the flow does not load, sees 1/0.88 of the fast
  # corner's capacitance against the same SRAM output limit (64 fF): a margin
  # of 20% covers it.
  #
  # The resizer can stop on a net whose global route misses some of its pins
  # (RSZ-0074, seen in the fourth round of run cts9). The round then goes on
  # to route what was changed, and is the last.
  set_dont_use $::env(DONT_USE_CELLS)
  hold_reset_trees 1
  #
  # Setup is mended by sizing only, since the global-route repair has already
  # buffered what needs it, and a new buffer's wires are unknown here. Hold is
  # repaired in func, then in shift, and func is read again for the report.
  foreach step [list \
      [list repair_design -slew_margin $::env(ECO_REPAIR_MARGIN_PCT) -cap_margin $::env(ECO_REPAIR_MARGIN_PCT)] \
      {split_violating_nets} \
      [list repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_gate_cloning] \
      [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -allow_setup_violations] \
      {read_mode shift} \
      [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -allow_setup_violations]] {
    if {[catch $step message]} {
      utl::warn FLW 34 "ECO round $round: '[lindex $step 0]' stopped, the round is the last: $message"
      set ::eco_stopped 1
      break
    }
  }
  read_mode func
  hold_reset_trees 0
  detailed_placement
  report_state "round $round after repair, parasitics partly estimated"
  report_checks -path_delay max -group_path_count 5 -format end

  route_changes "round $round" $before
}

# Unroutes every net whose pins changed since the signatures in before, routes
# them, repeats the antenna check and repair, and fills
proc route_changes {label before} {
  set after [net_signatures]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  utl::info FLW 31 "ECO $label: $touched nets to route again."

  global_route -end_incremental
  set arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -or_seed $::env(OR_SEED)]
  detailed_route {*}$arguments

  # The route that connects the diodes can leave or make violations, so the
  # check is repeated after it, as the stock flow's detailed-routing step does
  for {set pass 1} {$pass <= $::env(ECO_ANTENNA_PASSES)} {incr pass} {
    set violations [check_antennas]
    utl::info FLW 37 "ECO $label: antenna pass $pass, $violations nets over the antenna rule."
    if {!$violations} {
      break
    }
    placement_hold_record
    repair_antennas
    placement_hold_restore "$label, antenna pass $pass"
    detailed_route {*}$arguments
  }

  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
}

# ---------------------------------------------------------------------------
# Diodes over the fanout limit
# ---------------------------------------------------------------------------

# The timing tools count an antenna diode as a load. On run clean6 the
# antenna pass of the second round put eight diodes on a 700 um net to two
# gates, which then had a fanout of 11, and the third round's repair_design
# stopped on it (RSZ-0074). Each such net loses its diodes and gets an
# sg13g2_buf_4 halfway from its driver to its loads, which drives the loads
# nearer to it than to the driver. Each half then carries about half the
# metal, and the antenna pass that follows the route adds what each half
# still needs. Most such diodes are not needed once the net is routed
# (runs/19): diode_prune.tcl takes those off first, and lists the nets that
# diodes put over the fanout limit (diode_fanout_nets).
source $::env(FLOW_DIR)/diode_prune.tcl
# The routed database's diode names must run without a gap before this
# session's first antenna repair, and the result's before the next session
# (diode_names_compact). The detailed-route stage closes them, so nothing is
# renamed here unless the routed database comes from an older flow; the
# extraction then reads the database with the new names.
set ::eco_first_database $::env(RESULTS_DIR)/5_route.odb
if {[diode_names_compact]} {
  set ::eco_first_database $::env(RESULTS_DIR)/6_1_eco_0.odb
  orfs_write_db $::eco_first_database
}

# A net without a data driver (a clock net, which the round's clock-net
# split serves) is left as it is and counted in the state that follows.
proc split_diode_net {net} {
  set source [clock_groups::driver $net]
  if {$source eq "" || [sta::is_clock [clock_groups::sta_pin $source]]} {
    utl::warn FLW 45 "ECO: [$net getName] is over the fanout limit by its diodes and has no data driver; not split."
    return 0
  }
  lassign [$source getAvgXY] found sx sy
  set diodes {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ECO_DIODE_CELL)} {
      lappend diodes [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found lx ly
    incr x $lx
    incr y $ly
  }
  set bx [expr {int($sx + 0.5 * ($x / [llength $loads] - $sx))}]
  set by [expr {int($sy + 0.5 * ($y / [llength $loads] - $sy))}]
  set far {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found lx ly
    if {abs($lx - $bx) + abs($ly - $by) < abs($lx - $sx) + abs($ly - $sy)} {
      lappend far [clock_groups::sta_pin $iterm]
    }
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  incr ::eco_wire_count
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far \
    -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
    -buffer_name "eco_wire_$::eco_wire_count" -net_name "eco_wire_net_$::eco_wire_count"
  utl::info FLW 39 "ECO: [$net getName] lost [llength $diodes] diodes and drives [llength $far] of [llength $loads] loads through a buffer."
  return 1
}

# The antenna passes after a split's route can put a half over the limit
# again (run s5: nine diodes on the new buffer's net, fanout 12), so the
# split repeats, at most ECO_DIODE_SPLIT_PASSES times, and what is left is
# reported. Each pass first takes off the diodes that those nets do not need
# (diode_prune.tcl) and splits only the nets that are still over the limit.
# A pass that neither prunes nor splits (a clock net alone, which the next
# round's clock-net split takes) ends without routing.
proc split_diode_nets {label} {
  for {set pass 1} {$pass <= $::env(ECO_DIODE_SPLIT_PASSES)} {incr pass} {
    set nets [diode_fanout_nets]
    utl::info FLW 46 "ECO $label: diode split pass $pass, [llength $nets] nets over the fanout limit with diodes."
    if {![llength $nets]} {
      return
    }
    set before [net_signatures]
    remove_fillers
    source $::env(FLOW_DIR)/fastroute.tcl
    global_route -start_incremental
    set pruned [diode_prune "$label, pass $pass" $nets]
    set split 0
    foreach net [diode_fanout_nets] {
      incr split [split_diode_net $net]
    }
    if {!$pruned && !$split} {
      global_route -end_incremental
      filler_placement $::env(ECO_FILL_CELLS)
      global_connect
      return
    }
    detailed_placement
    route_changes "$label, diode split $pass" $before
  }
  set nets [diode_fanout_nets]
  if {[llength $nets]} {
    utl::warn FLW 47 "ECO $label: [llength $nets] nets still over the fanout limit with diodes after $::env(ECO_DIODE_SPLIT_PASSES) split passes: [lmap net $nets {$net getName}]"
  }
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# Each round repairs with the next setup margin of ECO_SETUP_MARGINS_NS, with
# the parasitics extracted after the round before. A round also runs while
# slew or capacitance violations are left, which the previous round's new
# routes can bring; the last margin is 0 for such a round.
#
# The nets that a round makes or changes are judged by wire-load models
# (EST-0027): on run ecom an sg13g2_buf_1 that repair_design put on a net of
# nine loads drove 0.226 pF of routed wire in 1.19 ns and took setup from
# +0.201 ns as repaired to +0.004 ns, and on run r10 three upsized cells took
# the repair's worst slack from -1.49 to +0.13 ns while the routed result
# stayed at -1.23 ns. A placement estimate made before each extraction is
# read would judge them by their placement, but the second round's first
# buffer insertion then stopped with EST-0104 (inconsistent parasitics
# state) on runs s4 and s5.
source $::env(FLOW_DIR)/clock_groups.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
set database $::eco_first_database
set round 0
foreach margin $::env(ECO_SETUP_MARGINS_NS) {
  incr round
  extract_corners $database
  report_state "round $round before"
  if {[eco_clean]} {
    break
  }
  eco_round $round $margin
  split_diode_nets "round $round"
  set database $::env(RESULTS_DIR)/6_1_eco_$round.odb
  orfs_write_db $database
  if {$::eco_stopped} {
    break
  }
}

split_diode_nets "result"
diode_names_compact

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract_corners $::env(RESULTS_DIR)/6_1_fill.odb
report_state "result"
utl::info FLW 38 "ECO result: [check_antennas] nets over the antenna rule."
