# ===========================================================================
# frame_error.tcl    FRAME_ERROR fix on spare cells, metal only
# ===========================================================================

# Runs in the flow's environment (make eco-layout) on the final database in
# ECO_BASE and writes 6_1_fill.odb and .sdc of the eco variant for the stock
# finishing. Placement is frozen: no remove_fillers, filler_placement or
# detailed_placement, and no cell is added, removed, moved or resized.

# Libraries, database and modes
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) "slow typ fast"
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(ECO_BASE)
read_db $base/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
set ::routed_repair 1
source $::env(FLOW_DIR)/modes.tcl
read_mode func

proc microns {dbu} {
  return [format %.1f [expr {$dbu / double([$::block getDbUnitsPerMicron])}]]
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set modes   {func shift}
set corners {slow typ fast}

# Worst slack (ns) at one corner, of all paths or those through the nets
proc worst_slack {corner side through} {
  set options [list -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $through]} {
    lappend options -through [get_nets $through]
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    return none
  }
  return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Setup and hold by mode and corner
proc timing_table {{through {}}} {
  set table [dict create]
  foreach mode $::modes {
    read_mode $mode
    foreach corner $::corners {
      dict set table $mode $corner [list [worst_slack $corner max $through] [worst_slack $corner min $through]]
    }
  }
  read_mode func
  return $table
}

# Base timing, from the routed repair's extraction at slow and fast and the
# finishing's nominal one at typical
foreach {corner spef} {slow eco_6_1_fill_slow.spef typ 6_final.spef fast eco_6_1_fill_fast.spef} {
  read_spef -corner $corner $base/$spef
}
set timing_before [timing_table]

# ---------------------------------------------------------------------------
# Tapped nets
# ---------------------------------------------------------------------------

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 90 "ECO: net $name not found in the base database."
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets tapped
set frame_end      [find_net u_slot_control.frame_end]
set error_seen     [find_net u_slot_control.error_seen]
set status_pulse   [find_net u_settings_sync.status_pulse]
set status_capture [find_net u_ahb_registers.status_capture]
set status_updated [find_net u_ahb_registers.status_updated]

# FRAME_ERROR register and its next state
set frame_error [$block findInst {u_ahb_registers.frame_error$_DFFE_PN0P_}]
if {$frame_error eq "NULL"} {
  utl::error FLW 90 "ECO: the FRAME_ERROR register is not in the base database."
}
set frame_error_d    [$frame_error findITerm D]
set frame_error_next [$frame_error_d getNet]
utl::info FLW 91 "ECO: D of [$frame_error getName] is on [$frame_error_next getName]."

# ---------------------------------------------------------------------------
# Clock and reset domains
# ---------------------------------------------------------------------------

# Clock port of a pin, and the clock gates on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gates {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" [concat $gates [$inst getName]]]
    }
  }
  return [list "" $gates]
}

# First driver of a reset pin that is no buffer, or the port
proc reset_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A clk flop must hang on the core branch below the core gate with no group
# gate, and an hclk flop on the hclk tree with no gate. The reset roots are
# those of the error_seen register (clk) and the FRAME_ERROR register (hclk).
set core_gate u_core_gate.u_cell
set domains [dict create \
  clk  [list clk [list $core_gate] [reset_root [[[driver $error_seen] getInst] findITerm RESET_B]]] \
  hclk [list hclk {}              [reset_root [$frame_error findITerm RESET_B]]]]
dict for {domain rule} $domains {
  lassign $rule port gates root
  utl::info FLW 92 "ECO: $domain flops: clock from port $port through [expr {[llength $gates] ? $gates : "no gate"}], reset from $root."
}

# Domain of a flop, or none
proc flop_domain {inst} {
  set clock [clock_source [$inst findITerm CLK]]
  set root [reset_root [$inst findITerm RESET_B]]
  dict for {domain rule} $::domains {
    lassign $rule port gates reset
    if {$clock eq [list $port $gates] && $root eq $reset} {
      return $domain
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

proc is_tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  return [expr {$source ne "" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}]
}

# Open outputs and tied data inputs; a spare diode is unconnected
proc is_spare {inst} {
  if {![$inst isPlaced]} {
    return 0
  }
  set diode [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B}} {
      if {($diode && $net ne "NULL") || (!$diode && ![is_tied $net])} {
        return 0
      }
    }
  }
  return 1
}

# Spares by kind, flops by domain
set kinds {sg13g2_nand2_1 sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_sdfrbpq_1 sg13g2_antennanp}
set spares [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $kinds || ![is_spare $inst]} {
    continue
  }
  set kind $master
  if {$master eq "sg13g2_sdfrbpq_1"} {
    set domain [flop_domain $inst]
    if {$domain eq ""} {
      continue
    }
    set kind $master/$domain
  }
  dict lappend spares $kind $inst
}
utl::info FLW 93 "ECO: spares found: [join [lmap kind [lsort [dict keys $spares]] {format "%s %d" $kind [llength [dict get $spares $kind]]}] {, }]."

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places of pins
proc pin_points {pins} {
  set points {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Distance of a cell to the nearest point
proc distance {inst points} {
  lassign [centre $inst] x y
  set nearest Inf
  foreach point $points {
    lassign $point px py
    set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
  }
  return $nearest
}

# ---------------------------------------------------------------------------
# Spares for the fix
# ---------------------------------------------------------------------------

# Each part with its spare kind, the pins it should stand near (each tapped
# net's or the pin it drives) and the parts taken before it that it joins
set parts [list \
  step_n      sg13g2_nand2_1        [list frame_end [$frame_end getITerms] error_seen [$error_seen getITerms]] {} \
  pulse_n     sg13g2_inv_2          [list status_pulse [$status_pulse getITerms]]          {} \
  snapshot    sg13g2_sdfrbpq_1/clk  [list status_pulse [$status_pulse getITerms]]          {} \
  hold_n      sg13g2_nand2_1        {}                                                     {pulse_n} \
  flag_next   sg13g2_nand2_1        {}                                                     {step_n hold_n} \
  flag        sg13g2_sdfrbpq_1/clk  {}                                                     {flag_next hold_n snapshot} \
  frame_next  sg13g2_inv_2          [list frame_error/D [list $frame_error_d]]             {} \
  frame_set_n sg13g2_a21oi_1        [list status_updated [$status_updated getITerms] \
                                          [$frame_error_next getName] [$frame_error_next getITerms]] {frame_next} \
  capture     sg13g2_sdfrbpq_1/hclk [list status_capture [$status_capture getITerms]]      {frame_set_n snapshot}]

# Nearest free spare, by the sum of the distances
set spare [dict create]
set taken {}
foreach {part kind taps neighbours} $parts {
  set targets [dict create]
  foreach {label pins} $taps {
    dict set targets $label [pin_points $pins]
  }
  foreach neighbour $neighbours {
    dict set targets $neighbour [list [centre [dict get $spare $neighbour]]]
  }
  set best ""
  set best_sum Inf
  foreach inst [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}] {
    if {$inst in $taken} {
      continue
    }
    set sum [tcl::mathop::+ {*}[lmap points [dict values $targets] {distance $inst $points}]]
    if {$sum < $best_sum} {
      set best $inst
      set best_sum $sum
    }
  }
  if {$best eq ""} {
    utl::error FLW 94 "ECO: no free spare $kind for $part."
  }
  lappend taken $best
  dict set spare $part $best

  # Spare taken, its distances and for a flop its clock and reset
  set reach [join [lmap {label points} $targets {format "%s um from %s" [microns [distance $best $points]] $label}] ", "]
  set domain ""
  if {[string match */* $kind]} {
    lassign [clock_source [$best findITerm CLK]] port gates
    set domain [format ", CLK from %s through %s, RESET_B from %s" $port \
      [expr {[llength $gates] ? $gates : "no gate"}] [reset_root [$best findITerm RESET_B]]]
  }
  utl::info FLW 95 [format "ECO: %-11s %-22s %-16s at (%s, %s) um, %s%s." \
    $part [$best getName] [[$best getMaster] getName] {*}[lmap value [centre $best] {microns $value}] \
    $reach $domain]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

# Global routing follows the changes from here
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

set touched [dict create]
set new_nets {}

# New net of the fix
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 96 "ECO: net $name is in the base database already."
  }
  lappend ::new_nets $name
  return [odb::dbNet_create $::block $name]
}

# Spare gates and tie cells are dont_touch, which bars any change of their
# pins (ODB-0370): it is lifted for the change and set again
proc connect {part pin net} {
  set inst [dict get $::spare $part]
  set iterm [$inst findITerm $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $held
}

# New nets
set step_n           [new_net u_settings_sync.status_error_step_n]
set pulse_n          [new_net u_settings_sync.status_pulse_n]
set hold_n           [new_net u_settings_sync.status_error_hold_n]
set flag_next        [new_net u_settings_sync.status_error_flag_next]
set flag             [new_net u_settings_sync.status_error_flag]
set snapshot_flag    [new_net u_settings_sync.status_snapshot_error_flag]
set error_flag       [new_net u_ahb_registers.error_flag]
set frame_set_n      [new_net u_ahb_registers.frame_error_set_n]
set frame_error_set  [new_net u_ahb_registers.frame_error_next]

# Sticky flag in clk
connect step_n    A   $frame_end
connect step_n    B   $error_seen
connect step_n    Y   $step_n
connect pulse_n   A   $status_pulse
connect pulse_n   Y   $pulse_n
connect hold_n    A   $flag
connect hold_n    B   $pulse_n
connect hold_n    Y   $hold_n
connect flag_next A   $step_n
connect flag_next B   $hold_n
connect flag_next Y   $flag_next
connect flag      D   $flag_next
connect flag      Q   $flag

# Snapshot bit, the scan input loading it on the status pulse
connect snapshot  D   $snapshot_flag
connect snapshot  SCD $flag
connect snapshot  SCE $status_pulse
connect snapshot  Q   $snapshot_flag

# hclk copy, the scan input loading it on the status capture
connect capture   D   $error_flag
connect capture   SCD $snapshot_flag
connect capture   SCE $status_capture
connect capture   Q   $error_flag

# FRAME_ERROR set, the old next state kept on its driver
dict set touched [$frame_error_next getName] $frame_error_next
$frame_error_d disconnect
connect frame_set_n A1 $status_updated
connect frame_set_n A2 $error_flag
connect frame_set_n B1 $frame_error_next
connect frame_set_n Y  $frame_set_n
connect frame_next  A  $frame_set_n
connect frame_next  Y  $frame_error_set
$frame_error_d connect $frame_error_set

utl::info FLW 97 "ECO: [dict size $touched] nets touched: [lsort [dict keys $touched]]."

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Detailed routing as in the flow's routed repair
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_frame_error_drc.rpt -verbose 1 \
                      -or_seed $::env(OR_SEED)]
set route_seconds    0
set route_violations 0

# Global routing must have been started incrementally before the nets'
# pins changed. An ECO's detailed route can stop with DRT-1231 (a pin without
# access point) on a net that it did not touch: that net's wires go too, and
# the route runs again.
proc route_nets {label nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_arguments} message]
    set log [utl::teeStringEnd]
    set seconds [expr {[clock seconds] - $start}]
    incr ::route_seconds $seconds
    if {!$failed} {
      set ::route_violations [drt::detailed_route_num_drvs]
      utl::info FLW 98 "ECO $label: [llength $nets] nets routed in $seconds s, $::route_violations violations left."
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"]
    if {![llength $pins]} {
      error $message
    }
    source $::env(FLOW_DIR)/fastroute.tcl
    global_route -start_incremental
    foreach {match pin} [lsort -unique -stride 2 $pins] {
      regexp {^(.*)/([^/]+)$} $pin -> owner terminal
      set inst [$::block findInst $owner]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $terminal]}]
      set bterm [$::block findBTerm $terminal]
      set net [expr {$iterm ne "NULL" ? [$iterm getNet] : ($bterm ne "NULL" ? [$bterm getNet] : "NULL")}]
      if {$net eq "NULL"} {
        error "ECO $label: DRT-1231 on $pin, which is on no net"
      }
      utl::warn FLW 99 "ECO $label: DRT-1231 on $pin, the wires of [$net getName] are routed again."
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  error "ECO $label: detailed route stopped with DRT-1231 three times"
}

# Every touched net
route_nets "connection" [dict values $touched]

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# Gates of a net that break the antenna rule. The checker's report gives
# every gate of such a net, each followed by its layers, and marks those over
# the rule; it is added to the pass's report.
proc antenna_gates {net report} {
  set single $::env(REPORTS_DIR)/eco_frame_error_antenna_net.rpt
  if {![check_antennas -net [$net getName] -report_file $single]} {
    return {}
  }
  set channel [open $single r]
  set text [read $channel]
  close $channel
  set channel [open $report a]
  puts -nonewline $channel $text
  close $channel
  set gates {}
  foreach section [lrange [split [string map {"Pin:" "\x01"} $text] "\x01"] 1 end] {
    if {[string match *VIOLATED* $section] && [regexp {^\s*(\S+)/([^/\s]+)} $section -> owner terminal]} {
      lappend gates [[$::block findInst $owner] findITerm $terminal]
    }
  }
  return $gates
}

proc set_diode {diode net} {
  set held [$diode isDoNotTouch]
  $diode setDoNotTouch 0
  set iterm [$diode findITerm A]
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $diode setDoNotTouch $held
}

# A metal-only fix adds no diode, and each diode counts as a load against the
# fanout limit of 8, so a touched net over the rule has one spare diode at a
# time. Each pass puts it beside the gate over the rule that lies farthest
# from the places tried before (the gate with the nearest free diode in the
# first pass), and takes off a diode that did not clear its net.
set diodes [expr {[dict exists $spares sg13g2_antennanp] ? [dict get $spares sg13g2_antennanp] : {}}]
set diode_on [dict create]
set tried    [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set report $::env(REPORTS_DIR)/eco_frame_error_antenna_pass_$pass.rpt
  file delete $report
  set broken [dict create]
  dict for {name net} $touched {
    set gates [antenna_gates $net $report]
    if {[llength $gates]} {
      dict set broken $name [list $net $gates]
    }
  }
  utl::info FLW 100 "ECO antenna pass $pass: [dict size $broken] touched nets over the antenna rule."
  if {![dict size $broken]} {
    break
  }
  source $::env(FLOW_DIR)/fastroute.tcl
  global_route -start_incremental
  set nets {}
  dict for {name entry} $broken {
    lassign $entry net gates
    if {[dict exists $diode_on $name]} {
      set_diode [dict get $diode_on $name] "NULL"
    }
    set places [expr {[dict exists $tried $name] ? [dict get $tried $name] : {}}]

    # Gate farthest from the places tried, then its nearest free diode
    set best ""
    set best_gate ""
    set best_far -1
    set best_near Inf
    foreach gate $gates {
      set points [pin_points [list $gate]]
      set far Inf
      foreach place $places {
        set far [expr {min($far, hypot([lindex $points 0 0] - [lindex $place 0], [lindex $points 0 1] - [lindex $place 1]))}]
      }
      foreach diode $diodes {
        set near [distance $diode $points]
        if {$far > $best_far || ($far == $best_far && $near < $best_near)} {
          set best $diode
          set best_gate $gate
          set best_far $far
          set best_near $near
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 101 "ECO: no spare diode left for $name."
    }
    set diodes [lsearch -all -inline -not -exact $diodes $best]
    set_diode $best $net
    dict set diode_on $name $best
    dict lappend tried $name [lindex [pin_points [list $best_gate]] 0]
    utl::info FLW 102 [format "ECO: %s on %s, %s um from %s/%s, one of %d gates over the rule." \
      [$best getName] $name [microns $best_near] [[$best_gate getInst] getName] \
      [[$best_gate getMTerm] getName] [llength $gates]]
    lappend nets $net
  }
  route_nets "antenna pass $pass" $nets
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# Wires and antennas
set unrouted {}
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 103 "ECO: nets left without wires: $unrouted"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_frame_error_antenna.rpt]
utl::info FLW 104 "ECO result: detailed routing $route_seconds s, $route_violations violations, $antenna_nets nets over the antenna rule."
if {$antenna_nets} {
  utl::warn FLW 105 "ECO: $antenna_nets nets over the antenna rule, eco_frame_error_antenna.rpt lists them."
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ---------------------------------------------------------------------------
# Parasitics and timing of the result
# ---------------------------------------------------------------------------

# Extraction changes the wires it reads, so it comes after the database is
# written. Capacitance is scaled as sign-off scales the flow's nominal rules.
# The SPEF files keep the names that make views reads at slow and fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set spef $::env(RESULTS_DIR)/eco_6_1_fill_$corner.spef
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  adjust_rc -cc_factor [expr {1.0 / $scale}] -gndc_factor [expr {1.0 / $scale}]
  read_spef -corner $corner $spef
}
# Table of the whole block and the new nets' paths, before and after
set timing_after [timing_table]
set timing_new   [timing_table $new_nets]

puts ""
puts [format "%-6s %-5s %14s %14s %14s %14s %10s %10s" mode corner "setup before" "setup after" \
  "hold before" "hold after" "new setup" "new hold"]
foreach mode $modes {
  foreach corner $corners {
    lassign [dict get $timing_before $mode $corner] setup_before hold_before
    lassign [dict get $timing_after $mode $corner] setup_after hold_after
    lassign [dict get $timing_new $mode $corner] setup_new hold_new
    puts [format "%-6s %-5s %14s %14s %14s %14s %10s %10s" $mode $corner $setup_before $setup_after \
      $hold_before $hold_after $setup_new $hold_new]
  }
}
puts ""

# Worst paths of the new nets, setup at slow and hold at fast
report_checks -through [get_nets $new_nets] -path_delay max -scenes slow -format full_clock_expanded
report_checks -through [get_nets $new_nets] -path_delay min -scenes fast -format full_clock_expanded
report_checks -through [get_nets $new_nets] -path_delay min_max -group_path_count 20 -format end
