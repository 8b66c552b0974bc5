# ===========================================================================
# reset_tree.tcl    buffer trees for the core and bus resets
# ===========================================================================

# The placement's repair_design leaves each reset net as chains of
# sg13g2_buf_1, and any later repair may buffer it again. On run r10 the
# routed-database repair drove nine reset loads 500 um apart from one new
# sg13g2_buf_1, which routed to 2.02 ns of slew and -1.234 ns of recovery
# slack. Each reset net is therefore rebuilt here as a tree of at most
# RESET_TREE_FANOUT loads a net, sized for slew, and its nets are held
# dont_touch while each later hook repairs, so that repairs can only size its
# buffers (reset_nets.tcl). A leaf net is no
# wider than RESET_TREE_REACH_UM (half perimeter of its loads), and each level
# above may be twice as wide as the one below.

namespace eval reset_tree {
  variable sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

  # Loads behind the buffers already on a net, and those buffers
  proc collect {net buffers_name} {
    upvar $buffers_name buffers
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend sinks $iterm
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {[llength [$out getBTerms]]} {
        error "reset tree: buffer [$inst getName] drives a port"
      }
      lappend buffers $inst
      lappend sinks {*}[collect $out buffers]
    }
    return $sinks
  }

  # Halves across the longer side of the box until each part has at most
  # fanout items and a box of at most reach (half perimeter, DBU)
  proc split {items fanout reach} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $fanout && $width + $height <= $reach} {
      return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split [lrange $sorted 0 [expr {$half - 1}]] $fanout $reach] \
                   [split [lrange $sorted $half end] $fanout $reach]]
  }

  proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    if {$input ne ""} {
      [$inst findITerm A] connect $input
    }
    [$inst findITerm X] connect $net
    return $inst
  }

  proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    return $worst
  }

  # Rebuilds the tree below one driver pin and returns its buffers
  proc build {name driver} {
    variable sizes
    set fanout $::env(RESET_TREE_FANOUT)
    set reach  [ord::microns_to_dbu $::env(RESET_TREE_REACH_UM)]
    set root_net [$driver getNet]

    # Old buffers out, in the order of their names. The database puts the
    # next new cells and nets in the places that these free, and the detailed
    # router works in that order: taken in the order of their handles, which
    # follows memory addresses, they parted runs s2 and s3 of one commit.
    set old {}
    set sinks [collect $root_net old]
    foreach iterm $sinks {
      $iterm disconnect
    }
    set old_names [lsort -unique [lmap inst $old {$inst getName}]]
    foreach old_name $old_names {
      set inst [[ord::get_db_block] findInst $old_name]
      set out [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }

    # Root buffer beside the driver
    lassign [[$driver getInst] getLocation] x y
    set root [add_buffer "${name}_root" [lindex $sizes end] $x $y $root_net]
    set buffers [list $root]

    # Levels from the sinks up
    set items [lmap iterm $sinks {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
    set level 1
    while {1} {
      set limit [expr {$reach << ($level - 1)}]
      set parts [split $items $fanout $limit]
      if {[llength $parts] == 1} {
        break
      }
      set index 0
      set next {}
      foreach part $parts {
        set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
        set inst [add_buffer "${name}_${level}_[incr index]" [lindex $sizes 0] $x $y ""]
        foreach item $part {
          [lindex $item 0] connect [[$inst findITerm X] getNet]
        }
        lappend buffers $inst
        lappend next [list [$inst findITerm A] $x $y]
      }
      utl::info FLW 41 "Reset tree $name: level $level, [llength $parts] buffers."
      set items $next
      incr level
    }
    set root_out [[$root findITerm X] getNet]
    foreach item $items {
      [lindex $item 0] connect $root_out
    }
    utl::info FLW 42 "Reset tree $name: [llength $sinks] loads, [llength $old_names] buffers removed, [llength $buffers] placed."
    return $buffers
  }

  # Each buffer becomes the next larger size while a load's slew at the slow
  # corner, as estimated from placement, is over RESET_TREE_SLEW_NS. A level's
  # load slew shows only once the level below is sized, and with seven loads
  # a net the core tree has four levels: six rounds left 0.80 ns on run s1.
  proc size {buffers} {
    variable sizes
    for {set round 1} {$round <= 10} {incr round} {
      estimate_parasitics -placement
      set larger 0
      set worst 0.0
      set worst_name ""
      foreach inst $buffers {
        set slew [worst_load_slew $inst]
        if {$slew > $worst} {
          set worst $slew
          set worst_name [$inst getName]
        }
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$slew > $::env(RESET_TREE_SLEW_NS) && $index < [llength $sizes] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
          incr larger
        }
      }
      utl::info FLW 43 [format "Reset tree sizing round %d: worst load slew %.3f ns (%s), %d made larger." \
        $round $worst $worst_name $larger]
      if {!$larger} {
        break
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Drivers
# ---------------------------------------------------------------------------

# The core reset leaves u_reset_sync through the scan_mode mux behind its
# second stage. hresetn goes straight from its port buffer to the bus flops.
set block [ord::get_db_block]
set core_driver ""
foreach inst [$block getInsts] {
  if {![string match "u_reset_sync.stage2*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[string match "sg13g2_mux2_*" [[[$iterm getInst] getMaster] getName]]} {
      set core_driver [[$iterm getInst] findITerm X]
    }
  }
}
set port_load [lindex [[[$block findBTerm hresetn] getNet] getITerms] 0]
set bus_driver [[$port_load getInst] findITerm X]
if {$core_driver eq "" || $bus_driver eq "NULL"} {
  error "reset tree: core or bus reset driver not found"
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

set reset_buffers [concat [reset_tree::build reset_tree_core $core_driver] \
                          [reset_tree::build reset_tree_bus $bus_driver]]
detailed_placement
reset_tree::size $reset_buffers
detailed_placement
