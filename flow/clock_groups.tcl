# ===========================================================================
# clock_groups.tcl    register groups of the clock tree and their arrivals
# ===========================================================================

# A group is the registers below one clock gate, below one free-running
# group buffer, or one SRAM. Its root pin is the gate's or buffer's clock
# input, or the SRAM's A_CLK. The core gate at the root of clk is no group
# root: it belongs to the trunk, and clk splits at it into the core branch
# below it and the wake branch beside it, which runs while the core sleeps.

namespace eval clock_groups {

  variable gate_master   sg13g2_slgcp_1
  variable core_gate     u_core_gate.u_cell
  variable free_suffix   _free_clock_buffer
  variable wake_prefix   wake_

  proc block {} {
    return [ord::get_db_block]
  }

  proc is_register {master} {
    return [regexp {^sg13g2_s?df} [$master getName]]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc core_gate {} {
    variable core_gate
    set inst [[block] findInst $core_gate]
    if {$inst eq "NULL"} {
      error "clock_groups: no core gate $core_gate"
    }
    return $inst
  }

  proc is_core_gate {inst} {
    variable core_gate
    return [expr {[$inst getName] eq $core_gate}]
  }

  proc is_root {inst} {
    variable gate_master
    variable free_suffix
    set master [$inst getMaster]
    if {[is_core_gate $inst]} {
      return 0
    }
    return [expr {[$master getName] eq $gate_master || [string match "*${free_suffix}*" [$inst getName]]}]
  }

  # Group roots: {name kind root_iterm} for gates, free buffers of the core
  # branch and of hclk, free buffers of the wake branch, and SRAMs
  proc roots {} {
    variable gate_master
    variable wake_prefix
    set found {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found [list [$inst getName] sram [$inst findITerm A_CLK]]
      } elseif {![is_root $inst]} {
        continue
      } elseif {[$master getName] eq $gate_master} {
        lappend found [list [$inst getName] gate [$inst findITerm CLK]]
      } elseif {[string match "${wake_prefix}*" [$inst getName]]} {
        lappend found [list [$inst getName] wake [$inst findITerm A]]
      } else {
        lappend found [list [$inst getName] free [$inst findITerm A]]
      }
    }
    return $found
  }

  # Register clock pins below a group root, through the tree's buffers
  proc sinks {root} {
    set inst [$root getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $root]
    }
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [is_register $master] || [is_root $load]} {
          lappend found $iterm
          continue
        }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    return $found
  }

  # Clock port above a pin, through buffers, delay cells and gates, and
  # whether the path passes the core gate
  proc clock_source {iterm} {
    set net [$iterm getNet]
    set gated 0
    while {1} {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] $gated]
      }
      set source [driver $net]
      if {$source eq ""} {
        error "clock_groups: [$net getName] has no driver"
      }
      set inst [$source getInst]
      if {[is_core_gate $inst]} {
        set gated 1
      }
      set input [$inst findITerm [expr {[[$inst getMaster] getName] eq $clock_groups::gate_master ? "CLK" : "A"}]]
      set net [$input getNet]
    }
  }

  proc root_clock {iterm} {
    return [lindex [clock_source $iterm] 0]
  }

  # Branch of a clock pin: core (below the core gate), wake (clk beside it)
  # or hclk
  proc branch {iterm} {
    lassign [clock_source $iterm] port gated
    if {$port eq "hclk"} {
      return hclk
    }
    return [expr {$gated ? "core" : "wake"}]
  }

  proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  # Latest rising clock arrival at a pin at one corner, in the STA's units
  proc arrival {iterm corner} {
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner clock mark]} {
        continue
      }
      if {$path_corner ne $corner || $mark ne "^"} {
        continue
      }
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    return $latest
  }

  proc mean {values} {
    if {![llength $values]} {
      return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # Flops on the SRAM's pins: drivers of its inputs and loads of A_DOUT
  proc sram_flops {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isOutputSignal] && [is_register [[$load getInst] getMaster]]} {
            lappend found [[$load getInst] findITerm CLK]
          }
        }
      } else {
        set source [driver $net]
        if {$source ne "" && [is_register [[$source getInst] getMaster]]} {
          lappend found [[$source getInst] findITerm CLK]
        }
      }
    }
    return [lsort -unique $found]
  }

  # Clock nets over the fanout limit get their loads split over buffers of
  # their own, by position, until every net is within the limit
  proc split_wide_clock_nets {limit} {
    variable split_count
    if {![info exists split_count]} {
      set split_count 0
    }
    set pending [[block] getNets]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[$net isSpecial]} {
        continue
      }
      set source [driver $net]
      if {$source eq "" || ![sta::is_clock [sta_pin $source]]} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $iterm $x $y]
        }
      }
      if {[llength $loads] <= $limit} {
        continue
      }
      set loads [lsort -integer -index 1 $loads]
      set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
      set size [expr {int(ceil(double([llength $loads]) / $groups))}]
      for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        incr split_count
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap item $group {sta_pin [lindex $item 0]}] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name "clock_split_$split_count" -net_name "clock_split_net_$split_count"
      }
      utl::info FLW 26 "Clock net [$net getName]: [llength $loads] loads split over $groups buffers."
      lappend pending $net
    }
  }

  # Register and SRAM clock pins whose slew at the slow corner is over the
  # limit, as {net {iterm ...}} of their nets. The gates' clock pins are
  # trunk loads, sized for TRUNK_SLEW_NS.
  proc slow_clock_pins {limit} {
    set found [dict create]
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set iterm [$inst findITerm A_CLK]
      } elseif {[is_register $master]} {
        set iterm [$inst findITerm CLK]
      } else {
        continue
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[get_property [sta_pin $iterm] slew_max] > $limit} {
        dict lappend found [[$iterm getNet] getName] $iterm
      }
    }
    return $found
  }

  # A net whose driver is an sg13g2_buf_2, _4 or _8 gets the next larger
  # buffer until its pins are within the limit or the driver is an
  # sg13g2_buf_16: a larger driver makes its registers earlier, where a buffer
  # inserted below it makes them about 0.35 ns later. The wire's parasitics
  # stay those read for the round, since the wire does not change. Each set
  # of pins still over the limit within REACH um of each other then gets a
  # buffer of its own at its centre, so that the long wire ends on one buffer
  # input.
  proc repair_clock_slew {limit {reach 100.0}} {
    variable slew_count
    if {![info exists slew_count]} {
      set slew_count 0
    }
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    dict for {name iterms} [slow_clock_pins $limit] {
      set source [driver [[block] findNet $name]]
      if {$source eq ""} {
        continue
      }
      set inst [$source getInst]
      while {1} {
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} {
          break
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        incr resized
        set worst 0.0
        foreach iterm $iterms {
          set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
        if {$worst <= $limit} {
          break
        }
      }
    }
    set inserted 0
    dict for {name iterms} [slow_clock_pins $limit] {
      set pending [lmap iterm $iterms {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
      while {[llength $pending]} {
        lassign [lindex $pending 0] seed sx sy
        set near {}
        set far {}
        foreach item $pending {
          lassign $item iterm x y
          if {[ord::dbu_to_microns [expr {abs($x - $sx) + abs($y - $sy)}]] <= $reach} {
            lappend near $item
          } else {
            lappend far $item
          }
        }
        set pending $far
        set x [expr {[tcl::mathop::+ {*}[lmap item $near {lindex $item 1}]] / [llength $near]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $near {lindex $item 2}]] / [llength $near]}]
        incr slew_count
        incr inserted
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap item $near {sta_pin [lindex $item 0]}] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name "clock_slew_$slew_count" -net_name "clock_slew_net_$slew_count"
      }
    }
    utl::info FLW 29 [format "Clock pins over %.3f ns: %d drivers made larger, %d buffers inserted." $limit $resized $inserted]
    return $inserted
  }
}
