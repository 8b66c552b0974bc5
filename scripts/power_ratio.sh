#!/bin/sh
# ===========================================================================
# power_ratio.sh    idle-to-load standard-cell power of the final netlist
# ===========================================================================

# Usage: scripts/power_ratio.sh NETLIST ODB SPEF
# CHECK_TAG names a work folder of its own (build/power_ratio_TAG), and
# POWER_RTL another RTL folder for the bench that gives the windows.
# The workload run of the testbench is simulated on the netlist twice, once
# for its load window and once for its idle window, and each window's
# activity is read with the extracted parasitics at the typical corner.

set -eu

netlist=$1
odb=$2
spef=$3
work=build/power_ratio${CHECK_TAG:+_$CHECK_TAG}
bench_rtl=${POWER_RTL:-rtl}
limit_pct=15
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

for file in "$netlist" "$odb" "$spef"; do
    test -s "$file" || { echo "POWER FAIL: no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

# The RTL bench gives the windows, which the netlist repeats cycle for cycle
tb/run_bench.sh --rtl "$bench_rtl" > "$work/bench.log" 2>&1 || { tail -5 "$work/bench.log"; echo "POWER FAIL: bench"; exit 1; }
figures=build/tb/run.test=workload.log
[ "$bench_rtl" = rtl ] || figures=build/tb_$(basename "$bench_rtl")/run.test=workload.log
window() {
    value=$(sed -n "s/^ *FIGURE $1 \([0-9.]*\)$/\1/p" "$figures" | head -1)
    test -n "$value" || { echo "POWER FAIL: no FIGURE $1" >&2; exit 1; }
    echo "$value"
}
load_start=$(window load_start_ns)
load_end=$(window load_end_ns)
idle_start=$(window idle_start_ns)
idle_end=$(window idle_end_ns)

# ---------------------------------------------------------------------------
# Gate-level activity
# ---------------------------------------------------------------------------

# Cell models from the Liberty functions. The clock gate has none there and
# takes the bench's model.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; echo "POWER FAIL: cell models"; exit 1; }

# Verilator's gate and DFG passes merge the clock tree's buffers into the
# clock port and then trace none of them, so both passes are turned off.
# Four compile jobs by default (POWER_JOBS): make signoff runs one of these
# benches beside the sign-off command, and two such runs may share the
# machine, so two benches take eight of its fifteen cores at most.
verilator --binary --timing --trace-saif --trace-underscore -fno-gate -fno-dfg -Wno-fatal -Wno-lint -Wno-style -j ${POWER_JOBS:-4} \
    --Mdir "$work/obj_dir" -o power --top-module power_window \
    tb/ahb_master.sv tb/axis_source.sv tb/axis_sink.sv tb/tikopia_suu_tb.sv tb/power_window.sv \
    "$netlist" "$work/cells.v" tb/models/sg13g2_slgcp_1.v \
    "$sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/build.log" 2>&1 || { grep -m 5 '%Error' "$work/build.log"; echo "POWER FAIL: build"; exit 1; }

# Both windows run side by side, each from time 0
for name in load idle; do
    eval from=\$${name}_start
    eval to=\$${name}_end
    "$work/obj_dir/power" +test=workload +period_ns=8.51 +from_ns="$from" +to_ns="$to" \
        +activity="$work/$name.saif" > "$work/sim_$name.log" 2>&1 &
done
wait

for name in load idle; do
    eval from=\$${name}_start
    eval to=\$${name}_end
    ended=$(sed -n 's/^POWER WINDOW .* ended \([0-9.]*\)$/\1/p' "$work/sim_$name.log")
    python3 -c "import sys; sys.exit(0 if float('${ended:-0}') >= float('$to') - 1.0 else 1)" \
        || { tail -5 "$work/sim_$name.log"; echo "POWER FAIL: the $name window ended early"; exit 1; }
    grep -q "BENCH FAIL" "$work/sim_$name.log" && { echo "POWER FAIL: the bench failed on the netlist"; exit 1; }
    test -s "$work/$name.saif" || { echo "POWER FAIL: no activity for $name"; exit 1; }
    # The file's duration counts from time 0, its toggles from the window's
    # start: the duration is set to the window
    python3 - "$work/$name.saif" "$from" "$to" <<'PY' || { echo "POWER FAIL: $name activity"; exit 1; }
import re, sys
path, start, end = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
text = open(path).read()
text, count = re.subn(r"\(DURATION \d+\)", "(DURATION %d)" % round((end - start) * 1000), text, count=1)
if count != 1 or "(TIMESCALE 1ps)" not in text:
    sys.exit("no DURATION or a timescale other than 1 ps")
open(path, "w").write(text)
PY
done

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

export POWER_LIBS="$lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
export POWER_ODB=$odb POWER_SPEF=$spef
for name in load idle; do
    POWER_ACTIVITY=$work/$name.saif openroad -exit -no_splash -threads 4 scripts/power_ratio.tcl \
        > "$work/power_$name.log" 2>&1 || { tail -5 "$work/power_$name.log"; echo "POWER FAIL: $name power"; exit 1; }
    grep '^POWER' "$work/power_$name.log" | sed "s/^POWER/POWER $name/"
done

load=$(sed -n 's/^POWER standard_cell_mw \([0-9.]*\).*/\1/p' "$work/power_load.log")
idle=$(sed -n 's/^POWER standard_cell_mw \([0-9.]*\).*/\1/p' "$work/power_idle.log")
python3 - "$load" "$idle" "$limit_pct" <<'PY'
import sys
load, idle, limit = float(sys.argv[1]), float(sys.argv[2]), float(sys.argv[3])
ratio = 100.0 * idle / load
verdict = "PASS" if ratio <= limit else "FAIL"
print(f"POWER {verdict}: idle {idle:.4f} mW, load {load:.4f} mW, idle-to-load {ratio:.2f}% (limit {limit:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
PY
