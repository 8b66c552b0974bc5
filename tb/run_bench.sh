#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh    build the testbench and run every bench run
# ===========================================================================

set -u

# Usage: tb/run_bench.sh [--rtl DIR] [--no-probes] [TEST ...]
# --rtl builds the bench on another copy of the RTL, such as a mutant, in a
# build folder of its own. --no-probes leaves tb/wake_monitor.sv out, as the
# sign-off bench does. Named tests run alone, with their listed plusargs.

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
probes=(tb/wake_monitor.sv)
selected=()

while [ $# -gt 0 ]; do
    case $1 in
        --rtl)
            [ $# -ge 2 ] && [ -d "$2" ] || { echo "no RTL folder given for --rtl"; exit 1; }
            rtl=$(cd "$2" && pwd)
            shift ;;
        --no-probes)
            probes=() ;;
        *) selected+=("$1") ;;
    esac
    shift
done

build=$root/build/tb
[ "$rtl" = "$root/rtl" ] || build=${build}_$(basename "$rtl")
[ ${#probes[@]} -gt 0 ] || build=${build}_no_probes

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=8.51

runs=(
    "+test=workload"
    "+test=backpressure +seed=1"
    "+test=single_frame"
    "+test=frame_sizes"
    "+test=stream_errors +then=error_wrap"
    "+test=core_reset +then=error_core_reset"
    "+test=handshake_resets +then=error_first_capture"
    "+test=fetch_resets +hclk_ns=31"
    "+test=ahb_after_reset +then=error_resets"
    "+test=min_resets +seed=2"
    "+test=config"
    "+test=winner_edges"
)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

mkdir -p "$build"
cd "$root" || exit 1

rtl_files=("$rtl"/*.v)
bench_files=(tb/ahb_master.sv tb/axis_source.sv tb/axis_sink.sv tb/tikopia_suu_tb.sv "${probes[@]}")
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

# Each run prints its wall time and the simulator's own CPU time, which is
# what the sign-off command's budget for the runs counts
failed=0
ran=0
cpu_total=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    test=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
    if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $test "* ]]; then
        continue
    fi
    ran=$((ran + 1))
    log=$build/run.$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj_dir/bench" $plusargs +period_ns=$period_ns > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
    cpu=${cpu:-0}
    cpu_total=$(echo "$cpu_total + $cpu" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
    if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        failed=$((failed + 1))
        printf '%-28s FAIL  %6.2f s  cpu %6.2f s  %s\n' "$name" "$seconds" "$cpu" "$(grep -m 1 'ERROR' "$log")"
    else
        printf '%-28s PASS  %6.2f s  cpu %6.2f s\n' "$name" "$seconds" "$cpu"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/    /'
done
if [ $ran -eq 0 ]; then
    echo "no run matches ${selected[*]}"
    exit 1
fi
printf '%d runs: cpu %.2f s, %d failed\n' "$ran" "$cpu_total" "$failed"

[ $failed -eq 0 ]
