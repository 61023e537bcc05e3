#!/usr/bin/env bash
# Antenna check of a streamed layout, with the metal and gates inside the macros
#
# Usage: scripts/antenna_gds.sh GDS OUT_DIR
#
# check_antennas in the flow judges a macro's pins by the figures of its LEF. This check reads the GDS, where a macro's
# own wires and gates stand, with the kit's antenna deck (rules Ant.a to Ant.i) made stricter in two places, in a copy
# that is written from the installed kit at run time:
# - the kit's deck treats a net as protected at every layer once any contacted diffusion over 0.16 um2 joins it, even
#   when only a higher metal joins it; here that flag is taken out,
# - and each layer's metal counts towards a gate's cumulative ratio only while no such diffusion (a driver or a
#   diode) is joined to the gate by that layer and the layers below it.
# Any item in the report fails the check, and so do a missing deck, a changed deck that the copy no longer matches, a
# tool error, a time-out and a report that cannot be read.
set -euo pipefail

gds=${1:?usage: antenna_gds.sh GDS OUT_DIR}
out=${2:?usage: antenna_gds.sh GDS OUT_DIR}
top=${TOP_CELL:-fpr_engine}
threads=${ANTENNA_THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
here=$(cd "$(dirname "$0")" && pwd)

fail() { echo "antenna_gds: FAIL: $*"; exit 1; }
[[ -f $gds ]] || fail "no layout $gds"
[[ -f $deck ]] || fail "no antenna deck in the kit ($deck)"
command -v klayout >/dev/null || fail "klayout not found"
# klayout reads the deck's paths from its own folder, so every path is made absolute
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/deck.log"

# Write the stricter copy, and make sure that each of its three changes took
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the deck's diode flag was not found"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "the deck's layer ratios were not found"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "the deck's layer areas were not found"
grep -q "^ *script_dir = '$deck_dir'" "$out/strict.drc" || fail "the deck's rule folder was not found"

start=$SECONDS
status=0
timeout ${ANTENNA_TIMEOUT:-7200} klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" > "$out/antenna.log" 2>&1 || status=$?
echo "antenna_gds: deck ran $((SECONDS - start)) s, exit status $status"
[[ $status -eq 0 ]] || { tail -5 "$out/antenna.log"; fail "klayout ended with status $status"; }
grep -q "Executing rule Ant.i" "$out/antenna.log" || fail "the deck's log does not reach its last rule"
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" | tee "$out/antenna.rpt"
