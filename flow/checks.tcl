# ===========================================================================
# checks.tcl    constraints, SRAMs and supplies of a placed database
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::failed 0
proc verdict {name problems} {
  if {[llength $problems]} {
    set ::failed 1
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    if {[llength $problems] > 20} {
      puts "     ... [llength $problems] in all"
    }
  } else {
    puts "PASS $name"
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Every warning while reading counts: OpenSTA only warns about a name that
# matches nothing and then drops the constraint
utl::teeStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set text [utl::teeStringEnd]
set problems [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $text]
if {$read_error} {
  lappend problems $message
}
verdict "sdc [file tail $::env(CHECK_SDC)] reads without warnings" $problems

# Scan inputs that no chain drives yet start no path and are left out
set block [ord::get_db_block]
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set text [utl::redirectStringEnd]
set problems {}
set unstitched 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  if {![regexp {^(.*)/([^/]+)$} $endpoint -> instance pin]} {
    lappend problems $endpoint
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
  if {$inst ne "NULL" && $pin in {SCD SCE} && [[$inst findITerm $pin] getNet] eq "NULL"} {
    incr unstitched
  } else {
    lappend problems $endpoint
  }
}
if {[regexp {There are (\d+) unconstrained} $text -> count] && $count > [llength $problems] + $unstitched} {
  lappend problems "[expr {$count - [llength $problems] - $unstitched}] more that were not listed"
}
verdict "every endpoint constrained ($unstitched unstitched scan pins aside)" $problems

utl::teeStringBegin
check_setup -verbose -no_clock -loops -generated_clocks
set text [utl::teeStringEnd]
verdict "every register clocked, no loop" [regexp -all -inline -line {^.*(?:Warning|WARNING).*$} $text]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set problems {}
if {[llength $macros] != 7} {
  lappend problems "[llength $macros] SRAMs, expected 7"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] reaches outside the core"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {[$inst getId] < [$other getId] && [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] \
          && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict "SRAMs fixed inside the core without overlap" $problems

# Legal rows and sites only once the cells are legalized
if {$::env(CHECK_LEGAL)} {
  set problems {}
  if {[catch {check_placement -verbose} message]} {
    lappend problems $message
  }
  verdict "placement legal" $problems
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
verdict "every supply pin on its supply net" $problems

foreach net {VDD VSS} {
  set problems {}
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    lappend problems $message
  }
  verdict "grid of $net connected" $problems
}

if {$::failed} {
  exit 1
}
