#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh    build the testbench and run every bench run
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=8.51

runs=(
    "+test=workload"
    "+test=backpressure +seed=1"
    "+test=single_frame"
    "+test=frame_sizes"
    "+test=stream_errors"
    "+test=core_reset"
    "+test=handshake_resets"
    "+test=fetch_resets +hclk_ns=31"
    "+test=ahb_after_reset"
    "+test=min_resets +seed=2"
    "+test=config"
    "+test=winner_edges"
)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

mkdir -p "$build"
cd "$root" || exit 1

rtl_files=(rtl/*.v)
bench_files=(tb/ahb_master.sv tb/axis_source.sv tb/axis_sink.sv tb/tikopia_suu_tb.sv tb/wake_monitor.sv)
model_files=(tb/models/sg13g2_slgcp_1.v
             "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
             "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --Mdir "$build/obj_dir" -o bench --top-module tikopia_suu_tb \
        "${bench_files[@]}" "${rtl_files[@]}" "${model_files[@]}" > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$build/run.$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj_dir/bench" $plusargs +period_ns=$period_ns > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
    if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        failed=$((failed + 1))
        printf '%-28s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'ERROR' "$log")"
    else
        printf '%-28s PASS  %6.2f s\n' "$name" "$seconds"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs: %.2f s, %d failed\n' "$total" "$failed"

[ $failed -eq 0 ]
