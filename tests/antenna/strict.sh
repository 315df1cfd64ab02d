#!/usr/bin/env bash
set -euo pipefail

# The kit's antenna deck credits a net with a diode wherever one is drawn,
# and OpenROAD's abstract of a hardened partition carries no antenna
# values, so a net that crosses a partition's edge can break the rule while
# both pass. This copy of the deck credits a diode only on the net that it
# sits on, and is made from the installed kit at each run.
gds=$(realpath "$1")
top=$2
mkdir -p "$3"
out=$(realpath "$3")
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" \
    "$deck/antenna.drc" > "$out/strict.drc"

# the three edits must all have taken
grep -q '"d" => diode' "$out/strict.drc"
grep -q 'area(d) > 0.16 ? 0 : area' "$out/strict.drc"
! grep -q 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc"

# KLayout exits 0 when the deck fails to write its report, so a stale
# report must not survive
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    > "$out/klayout.log" 2>&1
python3 "$(dirname "$0")/summary.py" "$out/antenna.lyrdb"
