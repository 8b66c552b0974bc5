#!/bin/sh
# ===========================================================================
# signoff.sh    sign-off command and own checks of the final layout
# ===========================================================================

# SIGNOFF_FLAGS goes to the sign-off run: --record writes the run's figures
# into runs/signoff.csv.
# Every check runs even when an earlier one fails. The summary names each
# with its verdict, and the script fails if any of them failed.

set -u
flags=${SIGNOFF_FLAGS:-}
mkdir -p build/logs
summary=build/logs/signoff_summary.txt
: > "$summary"
failed=0

run() {
    name=$1
    shift
    if "$@" > "build/logs/$name.log" 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    echo "$verdict $name $(tail -1 "build/logs/$name.log")" | tee -a "$summary"
}

# The power bench simulates for most of an hour, so it runs beside the
# sign-off command
run power_ratio      make --no-print-directory power-ratio &
power=$!

# The sign-off command holds the committed LEF and Liberty to the views
# just written, so those come first
run views            make --no-print-directory views
run signoff          signoff run signoff/tikopia_suu.toml $flags

# Own checks of the layout; the spare report finds every spare unused
run scan_shift       make --no-print-directory scan-shift
run four_state       make --no-print-directory four-state
run clock_report     make --no-print-directory clock-report
run spare_report     make --no-print-directory spare-report
wait $power

# Every check must have written its line, and none may have failed
test "$(wc -l < "$summary")" -eq 7 || failed=1
grep -q '^FAIL' "$summary" && failed=1
exit $failed
