#!/bin/sh
# ===========================================================================
# views_list.sh    list of the hand-off views with their source
# ===========================================================================

set -eu
folder=$1
run=$2
commit=$3

echo "# Written by scripts/views_list.sh (make views)"
echo "Block   tikopia_suu"
echo "Run     $run"
echo "Commit  $commit"
echo
printf '%-8s %-8s %-24s %s\n' View Scope File SHA-256

for file in tikopia_suu.gds tikopia_suu.v tikopia_suu.lef \
            tikopia_suu_slow.lib tikopia_suu_typ.lib tikopia_suu_fast.lib \
            tikopia_suu_slow.spef tikopia_suu_typ.spef tikopia_suu_fast.spef \
            tikopia_suu_func.sdc tikopia_suu_shift.sdc; do
    test -s "$folder/$file" || { echo "views_list: $folder/$file missing or empty" >&2; exit 1; }
    case $file in
        tikopia_suu_*) scope=${file#tikopia_suu_}; scope=${scope%.*} ;;
        *)             scope=all ;;
    esac
    view=${file##*.}
    hash=$(sha256sum "$folder/$file" | cut -d' ' -f1)
    printf '%-8s %-8s %-24s %s\n' "$view" "$scope" "$file" "$hash"
done
