#!/usr/bin/env bash
# Antenna ratios on a GDS, counting a diode or driver only from the metal that joins it
#
# Usage: scripts/antenna_gds.sh GDS TOPCELL OUT_DIR [THREADS]
#
# The kit's antenna deck counts a net as protected on every layer once a diffusion joins it on
# any metal, so a gate that sees Metal1 to Metal3 before its driver joins on Metal4 passes. This
# check runs a run-time copy of that deck (written to OUT_DIR, never kept in the repository) with
# three edits: the diode flag is always 0, so every net is judged against Ant.b's ratio without a
# diode; each layer's ratio is evaluated with the diffusion that the metals up to that layer join;
# and a layer whose net already has a diffusion of more than 0.16 um2 adds nothing to the sum.
# The memories' own metal and gates are in the GDS, so their inputs are judged whole.
# Exit 0 only when the deck ran and its report holds no item.
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR [THREADS]" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
threads=${4:-8}
here=$(cd "$(dirname "$0")" && pwd)
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -f "$gds" ] || { echo "antenna-gds: FAIL no GDS $gds"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna-gds: FAIL no deck $deck_dir/antenna.drc"; exit 1; }
# The deck reads a relative report path from the GDS's folder, so both paths are made absolute
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

# The stricter copy of the deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"

# Each edit must have taken: the kit's deck may have changed its wording
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
    "script_dir = '$deck_dir'"; do
  if ! grep -qF "$edit" "$out/strict.drc"; then
    echo "antenna-gds: FAIL the deck copy lacks the edit: $edit"
    exit 1
  fi
done

echo "antenna-gds: $gds ($top), $threads threads"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1 || {
  tail -20 "$out/klayout.log"
  echo "antenna-gds: FAIL the deck did not run (klayout exit $?)"
  exit 1
}
# KLayout exits 0 when the deck fails to write its report, so its log is read as well
if grep -q "ERROR" "$out/klayout.log"; then
  grep "ERROR" "$out/klayout.log" | head -5
  echo "antenna-gds: FAIL the deck reported an error"
  exit 1
fi
echo "antenna-gds: deck took $(( $(date +%s) - start )) s"

python3 "$here/antenna_report.py" "$out/antenna.lyrdb" "$out/antenna.txt"
