#!/bin/bash
# antenna_strict.sh : strict antenna check of a GDS
#
#   scripts/antenna_strict.sh GDS TOPCELL OUTDIR [THREADS] [TIMEOUT_S]
#
# Writes OUTDIR/strict.drc from the kit's antenna deck, with two edits:
# a layer's metal counts towards a gate's ratio only while no diffusion
# (a diode, or a driver's source or drain) is joined to that gate on the
# layer or below, and no gate is taken as protected as a whole. The
# kit's deck counts a driver that only a higher metal joins, so it passes
# nets whose lower metal stands unprotected. The deck then runs on the
# GDS and scripts/antenna_report.py judges its report. Exits 1 when a
# tool or file is missing, an edit does not match the deck, the run
# fails or times out, or the report holds a fault.
set -u
gds=$1 top=$2 out=$3 threads=${4:-8} limit_s=${5:-7200}
here=$(cd "$(dirname "$0")" && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

command -v klayout > /dev/null || { echo "FAIL KLayout (klayout) is not installed"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "FAIL the kit's antenna deck $deck_dir/antenna.drc is missing"; exit 1; }
[ -f "$gds" ] || { echo "FAIL $gds is missing"; exit 1; }
mkdir -p "$out"
# Absolute paths: with relative ones through the build link the report
# was not written where this script reads it
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    grep -qF "$edit" "$out/strict.drc" || { echo "FAIL the kit's antenna deck no longer takes the strict edit: $edit"; exit 1; }
done

start=$(date +%s)
timeout "$limit_s" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna.log" 2>&1
status=$?
echo "strict antenna deck on $gds: exit $status after $(( $(date +%s) - start )) s (log $out/antenna.log)"
[ $status -eq 124 ] && { echo "FAIL the strict antenna deck timed out after $limit_s s"; exit 1; }
[ $status -ne 0 ] && { tail -5 "$out/antenna.log"; echo "FAIL the strict antenna deck stopped"; exit 1; }
grep -q "Executing rule Ant.i" "$out/antenna.log" || { echo "FAIL the strict antenna deck did not reach its last rule"; exit 1; }
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" | tee "$out/antenna_summary.txt"
exit "${PIPESTATUS[0]}"
