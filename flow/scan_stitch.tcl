# ===========================================================================
# scan_stitch.tcl    eight scan chains stitched by location
# ===========================================================================

# Runs after the global placement without ports, so that each chain follows
# the cells it will connect. Chains 0 to 6 share the clk flops in seven
# vertical strips of equal count, chain 7 takes the hclk flops. Every chain
# snakes up and down its strip in columns, so that it starts and ends near
# the south edge, where the scan ports are placed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clk_chains   7
set column_width [expr {round(40.0 * $dbu)}]

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------

# Before the tree, every clock net is driven by a port or a clock gate
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_slgcp_1"} {
      error "scan: clock net [$net getName] has no port or clock gate above it"
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan: [$inst getName] is clocked from $root"
  }
  dict lappend domains $root $inst
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# Synchronizer stages. Chains follow position alone (with_second_stages is not
# called), and the stitch stops if a chain would end on a first stage
proc is_first_stage {inst} {
  return [regexp {\.stage1(\$|$)} [$inst getName]]
}

proc second_stage {inst} {
  set name [regsub {\.stage1(\$|$)} [$inst getName] {.stage2\1}]
  set second [[ord::get_db_block] findInst $name]
  if {$second eq "NULL"} {
    error "scan: no second stage $name for [$inst getName]"
  }
  return $second
}

proc snake {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set x0 [tcl::mathfunc::min {*}[lmap item $keyed {lindex $item 1}]]
  set ordered {}
  foreach item $keyed {
    lassign $item inst x y
    set column [expr {($x - $x0) / $column_width}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend ordered [list $inst $column $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap item $ordered {lindex $item 0}]
}

proc with_second_stages {insts} {
  set seconds [dict create]
  foreach inst $insts {
    if {[is_first_stage $inst]} {
      dict set seconds [[second_stage $inst] getName] 1
    }
  }
  set chain {}
  foreach inst $insts {
    if {[dict exists $seconds [$inst getName]]} {
      continue
    }
    lappend chain $inst
    if {[is_first_stage $inst]} {
      lappend chain [second_stage $inst]
    }
  }
  if {[llength $chain] != [llength $insts]} {
    error "scan: second stages out of step ([llength $chain] of [llength $insts])"
  }
  return $chain
}

# clk flops by x, cut into strips of equal count
set by_x {}
foreach inst [dict get $domains clk] {
  lappend by_x [list $inst [lindex [$inst getLocation] 0]]
}
set by_x [lmap item [lsort -integer -index 1 $by_x] {lindex $item 0}]

set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last  [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [snake [lrange $by_x $first $last] $column_width]
}
lappend chains [snake [dict get $domains hclk] $column_width]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# scan_out is tied low until stitching: the port takes the last flop's Q net
proc drive_port {bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

set enable [[port_net scan_en] getNet]
if {$enable eq "NULL"} {
  error "scan: scan_en drives nothing"
}

set record [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $record [format "%-6s %-6s %7s  %-52s %s" chain clock length first last]

set index 0
foreach chain $chains {
  set clock [expr {$index < $clk_chains ? "clk" : "hclk"}]
  if {[is_first_stage [lindex $chain end]]} {
    error "scan: chain $index ends on [[lindex $chain end] getName]"
  }

  set in_port [port_net "scan_in\[$index\]"]
  set data [$in_port getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $data
  }

  foreach inst $chain {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $data
    set data [output_net $inst]
  }
  drive_port [port_net "scan_out\[$index\]"] $data

  puts $record [format "%-6d %-6s %7d  %-52s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $record

utl::info FLW 20 "Scan: [llength [dict get $domains clk]] clk and [llength [dict get $domains hclk]] hclk flops in $index chains."
