#!/bin/sh
# ===========================================================================
# compare_runs.sh    two runs' stage databases, netlist, GDS and views
# ===========================================================================

# Usage: scripts/compare_runs.sh RESULTS_A RESULTS_B [HANDOFF_A HANDOFF_B]
# Each stage database that both runs hold is written as DEF and compared,
# in flow order, so that the first stage that differs is named. The .odb
# files themselves differ between checkouts, since they keep the source
# paths of the netlist. The final netlists are compared as text, the GDS
# shape by shape on every layer (strmcmp), and the views file by file, less
# views.txt, which names the run, the SPEF's *DATE line and the GDS's header
# dates (the GDS view is compared shape by shape). Exits 1 on any
# difference or missing file.

set -u

a=${1:?results folder A}
b=${2:?results folder B}
handoff_a=${3:-}
handoff_b=${4:-}
work=build/compare_runs
rm -rf "$work"
mkdir -p "$work/a" "$work/b"
differ=0

for tool in openroad strmcmp diff; do
    command -v "$tool" >/dev/null || { echo "COMPARE FAIL: no $tool"; exit 1; }
done

# Stage databases
stages="3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final"
# DEF lists cells by name, so the order of cells and nets in the database,
# which the detailed router follows, is written beside it
cat > "$work/def.tcl" <<'EOF'
read_db $::env(COMPARE_ODB)
write_def $::env(COMPARE_DEF)
set order [open $::env(COMPARE_DEF).order w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $order "cell [$inst getName]"
}
foreach net [[ord::get_db_block] getNets] {
  puts $order "net [$net getName]"
}
close $order
EOF
compared=0
for stage in $stages; do
    test -s "$a/$stage.odb" && test -s "$b/$stage.odb" || continue
    for side in a b; do
        eval folder=\$$side
        COMPARE_ODB=$folder/$stage.odb COMPARE_DEF=$work/$side/$stage.def \
            timeout 900 openroad -exit -no_splash -threads 1 "$work/def.tcl" > "$work/$side/$stage.log" 2>&1 &
    done
    wait
    for side in a b; do
        test -s "$work/$side/$stage.def" && test -s "$work/$side/$stage.def.order" ||
            { echo "COMPARE FAIL: no DEF of $stage ($side)"; exit 1; }
    done
    compared=$((compared + 1))
    if ! cmp -s "$work/a/$stage.def.order" "$work/b/$stage.def.order"; then
        echo "differs $stage: order of cells and nets ($(diff "$work/a/$stage.def.order" "$work/b/$stage.def.order" | grep -c '^[<>]') lines)"
        differ=1
    fi
    if cmp -s "$work/a/$stage.def" "$work/b/$stage.def"; then
        echo "same    $stage: DEF"
        continue
    fi
    # The order in which a supply net lists its pins follows the order of
    # the repairs' cell swaps, so it is compared as a set
    for side in a b; do
        python3 scripts/sort_supply_pins.py "$work/$side/$stage.def" > "$work/$side/$stage.sorted.def" ||
            { echo "COMPARE FAIL: DEF of $stage ($side) not read"; exit 1; }
    done
    if cmp -s "$work/a/$stage.sorted.def" "$work/b/$stage.sorted.def"; then
        echo "same    $stage: DEF, but for the order in which supply nets list their pins"
    else
        lines=$(diff "$work/a/$stage.sorted.def" "$work/b/$stage.sorted.def" | grep -c '^[<>]')
        echo "differs $stage: $lines DEF lines"
        differ=1
    fi
done
test "$compared" -gt 0 || { echo "COMPARE FAIL: no stage database in both folders"; exit 1; }

# Final netlist
for side in a b; do
    eval folder=\$$side
    test -s "$folder/6_final.v" || { echo "COMPARE FAIL: no $folder/6_final.v"; exit 1; }
done
if cmp -s "$a/6_final.v" "$b/6_final.v"; then
    echo "same    6_final.v"
else
    echo "differs 6_final.v: $(diff "$a/6_final.v" "$b/6_final.v" | grep -c '^[<>]') lines"
    differ=1
fi

# GDS, shape by shape on every layer
for side in a b; do
    eval folder=\$$side
    test -s "$folder/6_final.gds" || { echo "COMPARE FAIL: no $folder/6_final.gds"; exit 1; }
done
if timeout 1800 strmcmp "$a/6_final.gds" "$b/6_final.gds" > "$work/gds.txt" 2>&1; then
    echo "same    6_final.gds"
else
    echo "differs 6_final.gds: $(grep -c . "$work/gds.txt") lines of strmcmp output"
    differ=1
fi

# Views
if [ -n "$handoff_a" ]; then
    found=0
    for file in "$handoff_a"/*; do
        name=$(basename "$file")
        test "$name" = views.txt && continue
        found=$((found + 1))
        if [ ! -s "$handoff_b/$name" ]; then
            echo "COMPARE FAIL: no $handoff_b/$name"
            exit 1
        elif cmp -s "$file" "$handoff_b/$name"; then
            echo "same    $name"
        elif [ "${name##*.}" = gds ]; then
            # A GDS holds the dates it was written in its library and cell
            # headers, so it is compared shape by shape on every layer
            if timeout 1800 strmcmp "$file" "$handoff_b/$name" > "$work/gds_$name.txt" 2>&1; then
                echo "same    $name, shape by shape (not byte for byte: header dates)"
            else
                echo "differs $name: $(grep -c . "$work/gds_$name.txt") lines of strmcmp output"
                differ=1
            fi
        elif [ "${name##*.}" = spef ] && diff -q -I '^\*DATE ' "$file" "$handoff_b/$name" > /dev/null; then
            echo "same    $name, but for the date of extraction"
        else
            echo "differs $name: $(diff "$file" "$handoff_b/$name" | grep -c '^[<>]') lines"
            differ=1
        fi
    done
    test "$found" -gt 0 || { echo "COMPARE FAIL: no views in $handoff_a"; exit 1; }
fi

if [ "$differ" -eq 0 ]; then
    echo "COMPARE PASS: the two runs are the same"
else
    echo "COMPARE FAIL: the two runs differ"
fi
exit "$differ"
