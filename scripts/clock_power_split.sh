#!/bin/sh
# ===========================================================================
# clock_power_split.sh    clock network power of the load window
# ===========================================================================

# Usage: scripts/clock_power_split.sh ODB SPEF SAIF REPORT
# SAIF is the load window's activity from scripts/power_ratio.sh. The report
# goes to stdout and to REPORT, and the work files beside it.

set -eu

if [ $# -ne 4 ]; then
    echo "usage: $0 ODB SPEF SAIF REPORT" >&2
    exit 2
fi
odb=$1
spef=$2
saif=$3
report=$4
scope=power_window/bench/dut
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

for file in "$odb" "$spef" "$saif"; do
    test -s "$file" || { echo "CLOCK FAIL: no $file"; exit 1; }
done
work=${report%.txt}_files
rm -rf "$work"
mkdir -p "$work"
rm -f "$report"

# ---------------------------------------------------------------------------
# Clock gate toggles
# ---------------------------------------------------------------------------

# Pin toggle counts of every instance in the design's scope that has both a
# CLK and a GCLK pin, which are those of its CLK and GCLK nets
python3 - "$saif" "$scope" "$work/toggles.txt" <<'PY' || { echo "CLOCK FAIL: SAIF toggles"; exit 1; }
import re, sys
path, scope, output = sys.argv[1], sys.argv[2].split("/"), sys.argv[3]
units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
unescape = re.compile(r"\\(.)")

# Each open parenthesis holds the atoms read inside it so far, the first
# being its keyword or, in a NET entry, the net's name
stack = []
scopes = []
timescale = duration = None
toggles = {}
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
for match in re.finditer(r"\(|\)|(?:\\.|[^\s()\\])+", text):
    item = match.group(0)
    if item == "(":
        stack.append([])
    elif item != ")":
        if not stack:
            sys.exit("text outside parentheses: " + item)
        if stack[-1] == ["INSTANCE"]:
            scopes.append(unescape.sub(r"\1", item))
        stack[-1].append(item)
    elif not stack:
        sys.exit("unbalanced parentheses")
    else:
        closed = stack.pop()
        keyword = closed[0] if closed else ""
        if keyword == "INSTANCE":
            scopes.pop()
        elif keyword == "TIMESCALE":
            found = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(closed[1:]))
            if not found:
                sys.exit("unparsed TIMESCALE " + " ".join(closed[1:]))
            timescale = int(found.group(1)) * units[found.group(2)]
        elif keyword == "DURATION":
            duration = int(closed[1])
        elif keyword == "TC" and len(stack) >= 2 and stack[-2] == ["NET"] and scopes[:-1] == scope:
            pin = unescape.sub(r"\1", stack[-1][0])
            if pin in ("CLK", "GCLK"):
                toggles.setdefault(scopes[-1], {})[pin] = int(closed[1])
if stack or scopes:
    sys.exit("unbalanced parentheses at the end")
if timescale is None or duration is None:
    sys.exit("no TIMESCALE or DURATION")
gates = {name: pins for name, pins in toggles.items() if len(pins) == 2}
if not gates:
    sys.exit("no instance with CLK and GCLK pins in scope " + "/".join(scope))
with open(output, "w") as file:
    file.write("duration_s %.9g\n" % (duration * timescale))
    for name in sorted(gates):
        file.write("%s %d %d\n" % (name, gates[name]["CLK"], gates[name]["GCLK"]))
PY

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

export CLOCK_SPLIT_LIBS="$lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
export CLOCK_SPLIT_ODB=$odb CLOCK_SPLIT_SPEF=$spef CLOCK_SPLIT_SAIF=$saif CLOCK_SPLIT_SCOPE=$scope
export CLOCK_SPLIT_TOGGLES=$work/toggles.txt
openroad -exit -no_splash -threads 2 scripts/clock_power_split.tcl > "$work/openroad.log" 2>&1 \
    || { tail -5 "$work/openroad.log"; echo "CLOCK FAIL: see $work/openroad.log"; exit 1; }
grep -q '^CLOCK check PASS' "$work/openroad.log" || { tail -5 "$work/openroad.log"; echo "CLOCK FAIL: no sum check"; exit 1; }
grep '^CLOCK' "$work/openroad.log" > "$report"
cat "$report"
