#!/bin/sh
# ===========================================================================
# mutant_proofs.sh    equivalence proofs of the surviving mutants
# ===========================================================================

# Usage: scripts/mutant_proofs.sh [--check-fails] [--mutant NAME] [--work DIR]
# With --check-fails, a mutant that the bench catches goes through the same
# proof, which must report it as differs. --mutant runs one entry of
# scripts/mutant_proofs/mutants.toml.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
proofs=$root/scripts/mutant_proofs
work=$root/build/mutant_proofs
mutants="pair_valid_reset subpixel_start prefetch_lane"
seconds=1800

while [ $# -gt 0 ]; do
    case $1 in
        --check-fails) mutants="depth_start_inverted" ;;
        --mutant) mutants=$2; shift ;;
        --work) work=$2; shift ;;
        *) echo "MUTANT PROOFS FAIL: unknown option $1"; exit 1 ;;
    esac
    shift
done

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

for tool in python3 yosys sby yosys-smtbmc yices-smt2 timeout; do
    command -v "$tool" >/dev/null || { echo "MUTANT PROOFS FAIL: no $tool"; exit 1; }
done
yosys -q -p 'help read_slang' >/dev/null 2>&1 || { echo "MUTANT PROOFS FAIL: yosys has no read_slang"; exit 1; }

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

mkdir -p "$work"
failed=0

for mutant in $mutants; do
    folder=$work/$mutant
    start=$(date +%s)

    if ! python3 "$proofs/miter.py" --rtl "$root/rtl" --work "$folder" --mutant "$mutant" \
            > "$work/$mutant.build.log" 2>&1; then
        echo "MUTANT $mutant: undecided, the miter was not built ($(tail -1 "$work/$mutant.build.log"))"
        failed=1
        continue
    fi

    (cd "$folder" && timeout "$seconds" sby -f proof.sby > sby.log 2>&1)
    status=$?
    elapsed=$(( $(date +%s) - start ))
    summary=$(grep -o 'DONE ([A-Z]*' "$folder/sby.log" | tail -1 | cut -c7-)

    # An output assertion that fails from power-up is a difference, while a
    # failed helper or induction step decides nothing
    verdict="undecided"
    if [ "$status" -eq 124 ]; then
        verdict="undecided, timed out"
    elif [ "$summary" = "PASS" ] && grep -q 'successful proof by k-induction' "$folder/sby.log"; then
        verdict="proved equivalent"
    elif [ "$summary" = "FAIL" ] && grep -q 'failed assertion miter.output_.* step [0-9]*$' "$folder/sby.log"; then
        verdict="differs at $(grep -o 'failed assertion miter.output_[^ ]* .* step [0-9]*$' "$folder/sby.log" | head -1 | sed 's/failed assertion miter.output_//; s/ at .* step / in step /')"
    elif [ "$summary" = "PASS" ]; then
        verdict="undecided, no difference within the bound"
    fi

    echo "MUTANT $mutant: $verdict ($(sed -n 1p "$work/$mutant.build.log"), ${elapsed} s)"
    [ "$verdict" = "proved equivalent" ] || failed=1
done

if [ "$failed" -ne 0 ]; then
    echo "MUTANT PROOFS FAIL"
    exit 1
fi
echo "MUTANT PROOFS PASS"
