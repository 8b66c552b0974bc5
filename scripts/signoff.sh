#!/bin/sh
# ===========================================================================
# signoff.sh    sign-off command and own checks of the final layout
# ===========================================================================

# SIGNOFF_FLAGS goes to both sign-off runs: --record writes the run's figures
# into runs/signoff.csv, which is why the two run one after the other.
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

eco=build/flow/results/ihp-sg13g2/tikopia_suu/eco

# The power benches simulate for most of an hour on one core each, so they
# run beside the sign-off command, one for each layout
run power_ratio      make --no-print-directory power-ratio &
power=$!
run power_ratio_eco  env CHECK_TAG=eco POWER_RTL=build/eco/src/rtl \
                     make --no-print-directory power-ratio RESULTS=$eco &
power_eco=$!

# The sign-off command holds the committed LEF and Liberty to the views
# just written, so those come first
run views            make --no-print-directory views
run views_eco        make --no-print-directory eco-views
run signoff          signoff run signoff/tikopia_suu.toml $flags
run signoff_eco      signoff run signoff/tikopia_suu_eco.toml $flags

# Base layout
run scan_shift       make --no-print-directory scan-shift
run four_state       make --no-print-directory four-state
run clock_report     make --no-print-directory clock-report
run spare_report     make --no-print-directory spare-report

# Fixed layout, whose used spares the spare report lists
run scan_shift_eco   env CHECK_TAG=eco make --no-print-directory scan-shift RESULTS=$eco
run four_state_eco   env CHECK_TAG=eco FOUR_STATE_RTL=build/eco/src/rtl \
                     make --no-print-directory four-state RESULTS=$eco
run clock_report_eco make --no-print-directory clock-report RESULTS=$eco
run spare_report_eco env SPARE_USED=1 make --no-print-directory spare-report RESULTS=$eco
wait $power $power_eco

# Every check must have written its line, and none may have failed
test "$(wc -l < "$summary")" -eq 14 || failed=1
grep -q '^FAIL' "$summary" && failed=1
exit $failed
