# ===========================================================================
# post_cts.tcl    group balancing, port budgets, then repair
# ===========================================================================

source $::env(FLOW_DIR)/clock_groups.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Each clock port drives one large buffer just inside the core above its pin,
# so that the port sees a short wire and the trunk starts with a sharp edge
set core [$block getCoreArea]
foreach port {clk hclk} {
  set pin [[$block findBTerm $port] getBBox]
  set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$core yMin]] + 2.0}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $port -location [list $x $y] \
    -buffer_name "${port}_input_buffer" -net_name "${port}_root"
}

# The core gate, a small cell, drives one large buffer beside it, which
# drives the long wire to the tree builder's first buffer
set core_gate [clock_groups::core_gate]
lassign [$core_gate getLocation] x y
insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$core_gate findITerm GCLK] getNet] getName] \
  -location [list [expr {[ord::dbu_to_microns $x] + 10.0}] [ord::dbu_to_microns $y]] \
  -buffer_name core_gate_buffer -net_name core_gate_output

# ---------------------------------------------------------------------------
# Free-running groups
# ---------------------------------------------------------------------------

# Nets from the clock ports down to the group roots, by branch. The wake
# branch ends at the core gate, and the core branch starts at its output.
proc trunk_nets {{branches {wake core hclk}}} {
  set block [ord::get_db_block]
  set found {}
  foreach branch $branches {
    switch $branch {
      wake {set pending [list [[$block findBTerm clk] getNet]]}
      core {set pending [list [[[clock_groups::core_gate] findITerm GCLK] getNet]]}
      hclk {set pending [list [[$block findBTerm hclk] getNet]]}
    }
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || [clock_groups::is_register $master]
            || [clock_groups::is_root $inst] || [clock_groups::is_core_gate $inst]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# The free-running registers of each branch are split in halves across the
# longer side of their box until each part holds at most FREE_GROUP_SIZE.
# Each part gets an sg13g2_buf_2 at its centre, fed from the nearest trunk
# net of its branch that has room for one more load. The core gate's own
# output net feeds only its buffer.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Nearest trunk net of a branch by its nearest pin, among those with fewer
# than 8 loads where there is one. A net that goes over 8 is split below.
proc nearest_trunk_net {branch x y} {
  set best {}
  foreach net [trunk_nets $branch] {
    set source [clock_groups::driver $net]
    if {$source eq "" || [clock_groups::is_core_gate [$source getInst]]} {
      continue
    }
    set full [expr {[load_count $net] >= 8}]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found px py
      set candidate [list $full [expr {abs($px - $x) + abs($py - $y)}] $net]
      if {![llength $best] || [lindex $candidate 0] < [lindex $best 0]
          || ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1])} {
        set best $candidate
      }
    }
  }
  if {![llength $best]} {
    error "clock tree: no trunk net of the $branch branch"
  }
  return [lindex $best 2]
}

# The wake branch's only trunk net is the root, on the south edge. A wake
# group farther than CTS_BUF_DISTANCE from the driver of its feed gets a line
# of buffers towards it, one at each CTS_BUF_DISTANCE um, first north and
# then east or west, as the tree builder spaces the core trunk's. Later wake
# groups can branch off that line.
proc feed_line {buffer reach} {
  set input [$buffer findITerm A]
  lassign [$buffer getLocation] bx by
  set step [ord::microns_to_dbu $reach]
  while {1} {
    lassign [[[clock_groups::driver [$input getNet]] getInst] getLocation] sx sy
    set dx [expr {$bx - $sx}]
    set dy [expr {$by - $sy}]
    if {abs($dx) + abs($dy) <= $step} {
      return
    }
    if {abs($dy) >= $step} {
      set x $sx
      set y [expr {$sy + ($dy > 0 ? $step : -$step)}]
    } else {
      set x [expr {$sx + ($dx > 0 ? 1 : -1) * ($step - abs($dy))}]
      set y $by
    }
    set index [incr ::wake_repeaters]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [clock_groups::sta_pin $input]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "wake_repeater_$index" -net_name "wake_feed_$index"
  }
}

set group_master [[ord::get_db] findMaster sg13g2_buf_2]
set free_groups 0
set ::wake_repeaters 0
foreach branch {core wake hclk} {
  set items {}
  set spares {}
  foreach entry $::free_registers {
    lassign $entry iterm entry_branch
    if {$entry_branch eq $branch} {
      lassign [[$iterm getInst] getLocation] x y
      if {[string match "spare_*" [[$iterm getInst] getName]]} {
        lappend spares [list $iterm $x $y]
      } else {
        lappend items [list $iterm $x $y]
      }
    }
  }
  set prefix [expr {$branch eq "wake" ? $clock_groups::wake_prefix : ""}]
  set parts [concat [split_by_place $items $::env(FREE_GROUP_SIZE)] [split_by_place $spares $::env(FREE_GROUP_SIZE)]]
  foreach part $parts {
    if {![llength $part]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
    incr free_groups
    set trunk [nearest_trunk_net $branch $x $y]
    set buffer [odb::dbInst_create $block $group_master "${prefix}group_${free_groups}$clock_groups::free_suffix"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block "${prefix}group_${free_groups}_free_clk"]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $group_net
    foreach item $part {
      [lindex $item 0] connect $group_net
    }
    if {$branch eq "wake"} {
      feed_line $buffer $::env(CTS_BUF_DISTANCE)
    }
  }
}
utl::info FLW 23 "Clock tree: $free_groups free-running groups of at most $::env(FREE_GROUP_SIZE) registers, $::wake_repeaters wake feed buffers."
detailed_placement

# The tree builder leaves a few leaf roots over the fanout limit of 8
clock_groups::split_wide_clock_nets 8

# ---------------------------------------------------------------------------
# Trunk sizing
# ---------------------------------------------------------------------------

# The tree builder makes every trunk buffer an sg13g2_buf_16. The core trunk
# stops while the core sleeps, so it keeps them, for the shortest insertion
# delay and the least clock OCV. The wake branch's feed and the hclk trunk
# toggle in idle: each of their buffers but the port buffers becomes the
# smallest of the list whose loads see a slew within TRUNK_SLEW_NS at the
# slow corner, smallest first, then larger where a load is over, until none
# is.
set trunk_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_slew  $::env(TRUNK_SLEW_NS)

proc trunk_buffers {sizes branches} {
  set found {}
  foreach net [trunk_nets $branches] {
    set source [clock_groups::driver $net]
    if {$source eq ""} {
      continue
    }
    set inst [$source getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $sizes && ![regexp {^(clk_input_buffer|hclk_input_buffer|core_gate_buffer)} $name]} {
      lappend found $inst
    }
  }
  return [lmap name [lsort -unique [lmap inst $found {$inst getName}]] {[ord::get_db_block] findInst $name}]
}

# Worst slew at the loads of a buffer's output, in ns
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set worst [expr {max($worst, [get_property [clock_groups::sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

set_propagated_clock [all_clocks]
set buffers [trunk_buffers $trunk_sizes {wake hclk}]
foreach inst $buffers {
  $inst swapMaster [[ord::get_db] findMaster [lindex $trunk_sizes 0]]
}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set larger 0
  set worst 0.0
  foreach inst $buffers {
    set slew [load_slew $inst]
    set worst [expr {max($worst, $slew)}]
    set size [lsearch $trunk_sizes [[$inst getMaster] getName]]
    if {$slew > $trunk_slew && $size < [llength $trunk_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $trunk_sizes [expr {$size + 1}]]]
      incr larger
    }
  }
  utl::info FLW 27 [format "Trunk sizing round %d: %d buffers, worst load slew %.3f ns, %d made larger." \
    $round [llength $buffers] $worst $larger]
  if {!$larger} {
    break
  }
}
set counts [dict create]
foreach inst $buffers {
  dict incr counts [[$inst getMaster] getName]
}
utl::info FLW 28 "Trunk buffers of the wake branch and hclk: $counts."

set counts [dict create]
set worst 0.0
foreach inst [trunk_buffers $trunk_sizes core] {
  dict incr counts [[$inst getMaster] getName]
  set worst [expr {max($worst, [load_slew $inst])}]
}
utl::info FLW 41 [format "Core trunk buffers: %s, worst load slew %.3f ns." $counts $worst]
detailed_placement

# ---------------------------------------------------------------------------
# Free-running group buffers
# ---------------------------------------------------------------------------

# Each free-running group's buffer becomes the smallest of the list whose
# loads see a slew within FREE_GROUP_SLEW_NS at the slow corner, as estimated
# from placement. With an sg13g2_buf_2 for every group (run clean_8b6e805),
# 25 of 37 groups saw more than 0.15 ns at this estimate, up to 0.65 ns; the
# routed-database repair then split them with clock-pin slew buffers of about
# 0.35 ns, and two port registers came 0.54 ns behind the port registers'
# mean. The routed wires load the buffers more than the estimate does, so the
# limit stands below the clock-pin limit of the repair.
set group_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set group_buffers {}
foreach inst [$block getInsts] {
  if {[string match "*$clock_groups::free_suffix" [$inst getName]]} {
    lappend group_buffers $inst
  }
}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set larger 0
  set worst 0.0
  foreach inst $group_buffers {
    set slew [load_slew $inst]
    set size [lsearch $group_sizes [[$inst getMaster] getName]]
    if {$slew > $::env(FREE_GROUP_SLEW_NS) && $size < [llength $group_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $group_sizes [expr {$size + 1}]]]
      incr larger
    }
    set worst [expr {max($worst, $slew)}]
  }
  utl::info FLW 35 [format "Free-running group sizing round %d: %d buffers, worst load slew %.3f ns, %d made larger." \
    $round [llength $group_buffers] $worst $larger]
  if {!$larger} {
    break
  }
}
set counts [dict create]
foreach inst $group_buffers {
  dict incr counts [[$inst getMaster] getName]
}
utl::info FLW 36 "Free-running group buffers: $counts."
detailed_placement

# ---------------------------------------------------------------------------
# Group balancing
# ---------------------------------------------------------------------------

# Each group's mean register arrival at the slow corner is brought up to the
# latest group of its clock, as measured before any delay, by a chain of
# delay cells. Below a clock gate the chain stands between the gate and its
# leaf tree, where it toggles only while the gate is open; ahead of a
# free-running group's buffer and an SRAM it stands ahead of the root pin.
# The wake groups take no part in the target but are brought up to it too,
# since awake and the port valid flops meet the core branch's port registers
# at the TREADY outputs. Each SRAM is brought to SRAM_EARLY_NS ahead of that
# target. The delays are the cells' slow-corner
# figures at the load of one clock pin, as measured on this tree.
#
# The wake groups stop WAKE_LEAD_NS short of the target. The core branch's
# wire delays shrink once extracted, while the wake branch's delay cells do
# not: on run clean6 the core branch's mean came out 0.36 ns under its
# placement-estimated target of 3.070 ns, and the wake branch 0.04 ns over it.
set delay_cells {
  sg13g2_dlygate4sd3_1 0.70
  sg13g2_dlygate4sd2_1 0.36
  sg13g2_dlygate4sd1_1 0.27
  sg13g2_buf_1         0.12
}
set tolerance 0.05
set early     $::env(SRAM_EARLY_NS)
set wake_lead $::env(WAKE_LEAD_NS)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# {name kind root_iterm clock mean} for every group, in ns
proc group_means {} {
  sta::worst_slack_cmd max
  set found {}
  foreach root [clock_groups::roots] {
    lassign $root name kind iterm
    set sinks [expr {$kind eq "sram" ? [list $iterm] : [clock_groups::sinks $iterm]}]
    set times {}
    foreach sink $sinks {
      set time [clock_groups::arrival $sink slow]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times]} {
      lappend found [list $name $kind $iterm [clock_groups::root_clock $iterm] \
        [sta::time_sta_ui [clock_groups::mean $times]]]
    }
  }
  return $found
}

# Spare flops form groups of their own, which take no part in the target,
# since they time no path until a fix uses them. On run s1, mixed into the
# free-running groups, they raised the clk target from 3.070 to 3.200 ns.
proc spare_group {iterm} {
  foreach sink [clock_groups::sinks $iterm] {
    if {![string match "spare_*" [[$sink getInst] getName]]} {
      return 0
    }
  }
  return 1
}

set targets [dict create]
foreach group [group_means] {
  lassign $group name kind iterm clock mean
  if {$kind ni {sram wake} && ![spare_group $iterm] && (![dict exists $targets $clock] || $mean > [dict get $targets $clock])} {
    dict set targets $clock $mean
  }
}
dict for {clock target} $targets {
  utl::info FLW 24 [format "Clock balance target for %s: %.3f ns." $clock $target]
}

# ---------------------------------------------------------------------------
# SRAM taps
# ---------------------------------------------------------------------------

# Each SRAM clock pin is taken from a trunk net that has room for one more
# load, through a buffer beside that net's driver. Of the nets whose
# estimated arrival at the SRAM is early enough, the nearest is taken, else
# the earliest. The balancing below then delays the pin to its target. The
# estimate is the buffer's delay and 0.6 ps for each um of wire.
set tap_buffer   [[ord::get_db] findMaster sg13g2_buf_16]
set tap_delay    0.15
set wire_delay   0.0006
sta::worst_slack_cmd max
set candidates {}
foreach net [trunk_nets core] {
  set source [clock_groups::driver $net]
  if {$source eq "" || [clock_groups::is_core_gate [$source getInst]] || [llength [$net getITerms]] > 8} {
    continue
  }
  set time [clock_groups::arrival $source slow]
  if {$time ne ""} {
    lappend candidates [list $net $source [sta::time_sta_ui $time]]
  }
}

set taps 0
foreach root [clock_groups::roots] {
  lassign $root name kind iterm
  if {$kind ne "sram" || [$iterm getNet] ne "NULL"} {
    continue
  }
  set wanted [expr {[dict get $targets clk] - $early - $tolerance}]
  lassign [$iterm getAvgXY] found px py
  set nearest ""
  set earliest ""
  foreach candidate $candidates {
    lassign $candidate net source time
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    lassign [[$source getInst] getLocation] sx sy
    set distance [ord::dbu_to_microns [expr {abs($sx - $px) + abs($sy - $py)}]]
    set arrival [expr {$time + $tap_delay + $wire_delay * $distance}]
    set entry [list $net $source $distance $arrival]
    if {$arrival <= $wanted && ($nearest eq "" || $distance < [lindex $nearest 2])} {
      set nearest $entry
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 3]} {
      set earliest $entry
    }
  }
  set tap [expr {$nearest ne "" ? $nearest : $earliest}]
  if {$tap eq ""} {
    error "clock tree: no trunk net for $name"
  }
  lassign $tap net source distance arrival

  incr taps
  set buffer [odb::dbInst_create $block $tap_buffer "sram_clock_buffer_$taps"]
  $buffer setLocation {*}[[$source getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "sram_clock_$taps"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $clock_net
  $iterm connect $clock_net
  utl::info FLW 25 [format "SRAM tap for %s: %s, %.0f um away, %.3f ns estimated against %.3f." \
    $name [$net getName] $distance $arrival $wanted]
}
detailed_placement
estimate_parasitics -placement

# The net that feeds a gate's leaf tree: its output net, or the output net of
# the last delay cell that already stands behind it
proc leaf_root_net {gate} {
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    if {[llength $loads] != 1 || ![string match "clock_delay_*" [[[lindex $loads 0] getInst] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
}

for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  set worst 0.0
  foreach group [group_means] {
    lassign $group name kind iterm clock mean
    set wanted [expr {[dict get $targets $clock] - ($kind eq "sram" ? $early : 0.0) - ($kind eq "wake" ? $wake_lead : 0.0)}]
    set deficit [expr {$wanted - $mean}]
    set worst [expr {max($worst, $deficit)}]
    set pin $iterm
    while {$deficit >= $tolerance} {
      foreach {cell delay} $delay_cells {
        if {$delay <= $deficit + $tolerance} {
          break
        }
      }
      set index [incr ::clock_delay_count]
      lassign [$pin getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      if {$kind eq "gate"} {
        insert_buffer -buffer_cell $cell -net [[leaf_root_net [$iterm getInst]] getName] -location $location \
          -buffer_name "clock_delay_$index" -net_name "clock_delay_net_$index"
      } else {
        set prefix [expr {$kind eq "wake" ? $clock_groups::wake_prefix : ""}]
        insert_buffer -buffer_cell $cell -load_pins [list [clock_groups::sta_pin $pin]] -location $location \
          -buffer_name "${prefix}clock_delay_$index" -net_name "${prefix}clock_delay_net_$index"
        set pin [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
      }
      set deficit [expr {$deficit - $delay}]
      incr inserted
    }
  }
  utl::info FLW 22 [format "Clock balance round %d: largest deficit %.3f ns, %d delay cells." $round $worst $inserted]
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

source $::env(FLOW_DIR)/cts_repair.tcl
