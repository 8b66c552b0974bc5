# ===========================================================================
# electrical_margin.tcl    pins near their slew or capacitance limit
# ===========================================================================

# Pins whose slew or load capacitance is over (100 - percent)% of their limit,
# at any corner loaded, as a dict of pin name to {kind value limit}. The
# report lists pins by slack, so it is read down until a pin's slack is more
# than the largest limit's share; a report that ends before that, or a line
# that is not read, stops the caller, since a short list would read as clean.
proc electrical_margin_pins {percent} {
  set share [expr {$percent / 100.0}]
  set found [dict create]
  foreach kind {max_slew max_capacitance} {
    set count 5000
    sta::redirect_string_begin
    report_check_types -$kind -max_count $count -digits 4 -no_line_splits
    set report [sta::redirect_string_end]
    set rows 0
    set section 0
    set largest_limit 0.0
    set last_slack ""
    foreach line [split $report "\n"] {
      if {[regexp {^\s*$} $line] || [regexp {^-+$} [string trim $line]]} {
        continue
      }
      if {[regexp {^(max slew|max capacitance)} $line]} {
        set section 1
        continue
      }
      if {[regexp {^Pin\s+Limit} $line] || [regexp {^Scene|^Corner} $line]} {
        continue
      }
      if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\((VIOLATED|MET)\))?\s*$} $line -> pin limit value slack]} {
        error "electrical_margin: line of the $kind report not read: '$line'"
      }
      incr rows
      if {$limit > $largest_limit} {
        set largest_limit $limit
      }
      set last_slack $slack
      if {$limit > 0 && $value > (1.0 - $share) * $limit} {
        dict set found $pin [list $kind $value $limit]
      }
    }
    if {!$section || !$rows} {
      error "electrical_margin: the $kind report has no rows"
    }
    if {$rows >= $count && $last_slack <= $share * $largest_limit} {
      error "electrical_margin: $count pins of the $kind report are not enough to reach a slack of $percent% of the largest limit"
    }
  }
  return $found
}
