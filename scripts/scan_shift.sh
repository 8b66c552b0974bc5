#!/bin/sh
# ===========================================================================
# scan_shift.sh    scan shift simulation of a netlist in Icarus
# ===========================================================================

# Usage: scripts/scan_shift.sh NETLIST [--broken | --broken-gate]
# With --broken, one scan flop's scan input is tied low in a copy of the
# netlist, and the simulation must fail. With --broken-gate, the core gate
# takes awake alone as its enable, and the capture must fail. CHECK_TAG names
# a work folder of its own.

set -eu

netlist=$1
mode=${2:-}
case "$mode" in
    "")            work=build/scan_shift${CHECK_TAG:+_$CHECK_TAG} ;;
    --broken)      work=build/scan_shift_broken${CHECK_TAG:+_$CHECK_TAG} ;;
    --broken-gate) work=build/scan_shift_broken_gate${CHECK_TAG:+_$CHECK_TAG} ;;
    *)             echo "SCAN FAIL: unknown option $mode"; exit 1 ;;
esac
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

test -s "$netlist" || { echo "SCAN FAIL: no netlist $netlist"; exit 1; }
command -v iverilog >/dev/null || { echo "SCAN FAIL: no iverilog"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Icarus reads neither the kit's specify blocks nor the delayed copies of
# the timing-check signals, so a run-time copy drops both. Flop outputs get
# 0.1 ns, so that a flop late in the tree still samples its neighbour's old Q.
sed -e '/^\s*specify/,/^\s*endspecify/d' \
    -e '/^\s*wire delayed_/d' \
    -e 's/delayed_//g' \
    -e 's/^\(\s*\)\(buf\|not\) (\(Q\|Q_N\), int_fwire_IQ)/\1\2 #0.1 (\3, int_fwire_IQ)/' \
    "$cells/sg13g2_stdcell.v" > "$work/cells.v"

cp "$netlist" "$work/netlist.v"
if [ "$mode" = "--broken" ]; then
    awk '/\.SCD\(/ && !/spare_/ && !done { count++; if (count == 1000) { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1 } } { print }' \
        "$netlist" > "$work/netlist.v"
    cmp -s "$netlist" "$work/netlist.v" && { echo "SCAN FAIL: no scan input to break"; exit 1; }
fi
if [ "$mode" = "--broken-gate" ]; then
    awk '/u_core_gate\.u_cell/ { gate = 1 } gate && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(awake)"); gate = 0 } { print }' \
        "$netlist" > "$work/netlist.v"
    cmp -s "$netlist" "$work/netlist.v" && { echo "SCAN FAIL: no core gate enable to break"; exit 1; }
fi

# Spare flops stand outside the chains
flops=$(grep -E '^\s*sg13g2_sdf[a-z0-9_]+\s' "$work/netlist.v" | grep -cvE '^\s*\S+\s+spare_' || true)
test "$flops" -gt 0 || { echo "SCAN FAIL: no scan flops in $netlist"; exit 1; }

iverilog -g2012 -o "$work/sim" -s scan_shift_tb \
    tb/scan_shift_tb.v "$work/netlist.v" "$work/cells.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "SCAN FAIL: compile"; exit 1; }

timeout 1200 vvp -n "$work/sim" +flops="$flops" > "$work/sim.log" 2>&1 || true
grep '^SCAN' "$work/sim.log"

if [ "$mode" = "--broken" ]; then
    grep -q '^SCAN FAIL' "$work/sim.log" || { echo "SCAN FAIL: the broken chain was not found"; exit 1; }
    grep -q '^SCAN PASS' "$work/sim.log" && { echo "SCAN FAIL: the broken chain passed"; exit 1; }
    echo "SCAN PASS: the broken chain was found"
elif [ "$mode" = "--broken-gate" ]; then
    grep -q '^SCAN CAPTURE FAIL' "$work/sim.log" || { echo "SCAN FAIL: the broken core gate was not found"; exit 1; }
    grep -q '^SCAN PASS' "$work/sim.log" && { echo "SCAN FAIL: the broken core gate passed"; exit 1; }
    echo "SCAN PASS: the broken core gate was found"
else
    grep -q '^SCAN PASS' "$work/sim.log" || exit 1
fi
