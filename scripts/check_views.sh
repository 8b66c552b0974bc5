#!/bin/sh
# ===========================================================================
# check_views.sh    hand-off LEF and Liberty read cleanly
# ===========================================================================

# Each Liberty view is read with the kit's technology LEF and the block's LEF
# in a fresh OpenROAD session. Any warning or error, a missing file, a crash
# or a time-out fails the check.

set -u
folder=${1:-build/handoff}
logs=build/logs/check_views
mkdir -p "$logs"
tech=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
failed=0

for file in "$tech" "$folder/tikopia_suu.lef"; do
    test -s "$file" || { echo "check_views: $file missing or empty"; exit 1; }
done

for corner in slow typ fast; do
    liberty=$folder/tikopia_suu_$corner.lib
    log=$logs/$corner.log
    if ! test -s "$liberty"; then
        echo "FAIL $corner: $liberty missing or empty"
        failed=1
        continue
    fi

    cat > "$logs/$corner.tcl" <<TCL
read_lef $tech
read_lef $folder/tikopia_suu.lef
read_liberty $liberty
if {[[ord::get_db] findMaster tikopia_suu] eq "NULL"} {
  error "no macro tikopia_suu in the LEF"
}
if {[llength [get_lib_cells tikopia_suu_$corner/tikopia_suu]] != 1} {
  error "no cell tikopia_suu in library tikopia_suu_$corner"
}
puts "views read: tikopia_suu.lef, tikopia_suu_$corner.lib"
TCL

    timeout 300 openroad -exit -no_splash -no_init -threads 1 "$logs/$corner.tcl" > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        echo "FAIL $corner: openroad exited with $status ($log)"
        failed=1
    elif grep -Eiq 'warning|error' "$log"; then
        echo "FAIL $corner: $(grep -Ei -m1 'warning|error' "$log")"
        failed=1
    elif ! grep -q '^views read' "$log"; then
        echo "FAIL $corner: the session did not finish ($log)"
        failed=1
    else
        echo "PASS $corner: $(grep '^views read' "$log")"
    fi
done

exit $failed
