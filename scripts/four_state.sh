#!/bin/sh
# ===========================================================================
# four_state.sh    four-state reset simulation in Icarus
# ===========================================================================

# Usage: scripts/four_state.sh [NETLIST]
# Without a netlist the RTL is simulated, from FOUR_STATE_RTL if set. CHECK_TAG
# names a work folder of its own.

set -eu

netlist=${1:-}
work=build/four_state${netlist:+_netlist}${CHECK_TAG:+_$CHECK_TAG}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

command -v iverilog >/dev/null || { echo "FOUR-STATE FAIL: no iverilog"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

if [ -n "$netlist" ]; then
    test -s "$netlist" || { echo "FOUR-STATE FAIL: no netlist $netlist"; exit 1; }
    # The same run-time copy of the cell models as the scan shift simulation
    sed -e '/^\s*specify/,/^\s*endspecify/d' \
        -e '/^\s*wire delayed_/d' \
        -e 's/delayed_//g' \
        -e 's/^\(\s*\)\(buf\|not\) (\(Q\|Q_N\), int_fwire_IQ)/\1\2 #0.1 (\3, int_fwire_IQ)/' \
        "$cells/sg13g2_stdcell.v" > "$work/cells.v"
    design="$netlist $work/cells.v $cells/sg13g2_udp.v"
else
    design="$(ls ${FOUR_STATE_RTL:-rtl}/*.v | tr '\n' ' ') tb/models/sg13g2_slgcp_1.v"
fi

# shellcheck disable=SC2086
iverilog -g2012 -o "$work/sim" -s four_state_tb tb/four_state_tb.v $design \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "FOUR-STATE FAIL: compile"; exit 1; }

timeout 600 vvp -n "$work/sim" > "$work/sim.log" 2>&1 || true
grep '^FOUR-STATE' "$work/sim.log" || { tail -5 "$work/sim.log"; echo "FOUR-STATE FAIL: no verdict"; exit 1; }
grep -q '^FOUR-STATE PASS' "$work/sim.log"
