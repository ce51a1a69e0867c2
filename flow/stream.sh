#!/usr/bin/env bash
# Stream a routed DEF out to GDS with the kit's cell and memory layouts
#
# Usage: flow/stream.sh DEF GDS LOG
# Environment: FLOW_DIR, FLOW_HOME, PDK_ROOT and MACROS as flow.mk exports them.
# Exit 0 only when KLayout exited 0, wrote the GDS and logged no ERROR.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 DEF GDS LOG" >&2
  exit 2
fi
def=$1
gds=$2
log=$3
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
gds_inputs="$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
lef_inputs="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
for macro in ${MACROS:?MACROS is not set}; do
  gds_inputs="$gds_inputs $kit/sg13g2_sram/gds/$macro.gds"
  lef_inputs="$lef_inputs $kit/sg13g2_sram/lef/$macro.lef"
done

mkdir -p "$FLOW_DIR/objects" "$(dirname "$gds")" "$(dirname "$log")"
# shellcheck disable=SC2086
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
  --output "$FLOW_DIR/objects/klayout.lyt" --lef-files $lef_inputs \
  --reference-dir "$(dirname "$def")" --map-files "$platform/sg13g2.map" > "$log" 2>&1 || {
  tail -20 "$log"; echo "stream: the technology file was not written"; exit 1; }
partial=${gds%.gds}.partial.gds
rm -f "$partial"
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
klayout -zz -rd design_name=ellesmere_rect -rd in_def="$def" -rd in_files="$gds_inputs" \
  -rd seal_file="" -rd out_file="$partial" -rd tech_file="$FLOW_DIR/objects/klayout.lyt" \
  -rd layer_map="$platform/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py" >> "$log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q "ERROR" "$log" || [ ! -s "$partial" ]; then
  tail -20 "$log"
  echo "stream: $def not streamed (klayout exit $status)"
  exit 1
fi
mv "$partial" "$gds"
