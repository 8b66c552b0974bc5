#!/usr/bin/env bash
# ===========================================================================
# run_lanes.sh    bench runs at other lane counts
# ===========================================================================

# The sign-off bench may not override the design's parameters, so each lane
# count gets its own copy of the bench. Usage: tb/run_lanes.sh [LANES ...]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=8.51

if [ $# -gt 0 ]; then
    lane_counts=("$@")
else
    lane_counts=(8 32)
fi

runs=(
    "+test=workload"
    "+test=stream_errors"
    "+test=frame_sizes"
)

cd "$root" || exit 1

rtl_files=(rtl/*.v)
bench_support_files=(tb/ahb_master.sv tb/axis_source.sv tb/axis_sink.sv)
model_files=(tb/models/sg13g2_slgcp_1.v
             "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
             "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

failed=0
summary=()

for lanes in "${lane_counts[@]}"; do
    build=$root/build/verif/lanes_$lanes
    mkdir -p "$build"

    # -----------------------------------------------------------------------
    # Bench copy with the lane count
    # -----------------------------------------------------------------------

    sed "s/^\( *\)tikopia_suu dut (/\1tikopia_suu #(.LANES($lanes)) dut (/" \
        tb/tikopia_suu_tb.sv > "$build/tikopia_suu_tb.sv"
    if [ "$(grep -c "tikopia_suu #(.LANES($lanes)) dut (" "$build/tikopia_suu_tb.sv")" -ne 1 ]; then
        echo "LANES $lanes: the DUT instance was not found in tb/tikopia_suu_tb.sv"
        failed=$((failed + 1))
        summary+=("LANES $lanes: no DUT instance")
        continue
    fi

    # -----------------------------------------------------------------------
    # Build
    # -----------------------------------------------------------------------

    if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
            --Mdir "$build/obj_dir" -o bench --top-module tikopia_suu_tb \
            "${bench_support_files[@]}" "$build/tikopia_suu_tb.sv" "${rtl_files[@]}" "${model_files[@]}" \
            > "$build/build.log" 2>&1; then
        grep -m 5 '%Error' "$build/build.log"
        echo "LANES $lanes: build failed, see $build/build.log"
        failed=$((failed + 1))
        summary+=("LANES $lanes: build failed")
        continue
    fi

    # -----------------------------------------------------------------------
    # Runs
    # -----------------------------------------------------------------------

    rate=""
    for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
        log=$build/run.$name.log
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        "$build/obj_dir/bench" $plusargs +period_ns=$period_ns > "$log" 2>&1
        code=$?
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -n 1)
        if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
            failed=$((failed + 1))
            printf 'LANES %-3s %-20s FAIL  %6.2f s  %s\n' "$lanes" "$name" "$seconds" \
                "$(grep -m 1 -e 'ERROR' -e '%Error' "$log")"
        else
            printf 'LANES %-3s %-20s PASS  %6.2f s\n' "$lanes" "$name" "$seconds"
        fi
        if [ "$name" = "test=workload" ]; then
            rate=$(sed -n 's/^FIGURE mpixel_per_s //p' "$log" | tail -n 1)
        fi
    done

    # The workload's figure is the point of the run, so a missing one fails
    if [ -z "$rate" ]; then
        failed=$((failed + 1))
        summary+=("LANES $lanes: the workload printed no FIGURE mpixel_per_s")
    else
        summary+=("FIGURE mpixel_per_s $rate at LANES $lanes")
    fi
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

for line in "${summary[@]}"; do
    echo "$line"
done
echo "lane runs: $failed failed"

[ $failed -eq 0 ]
