#!/usr/bin/env bash
# Antenna stage: the GDS antenna check on the routed block, and diodes at the gates that it marks
#
# Usage: flow/antenna.sh INPUT.odb OUTPUT.odb
# Environment: as flow.mk exports it (FLOW_DIR, FLOW_SRC, FLOW_ROOT, THREADS and the kit's paths).
#
# Each round streams the database out (flow/stream.sh) and runs the project's GDS antenna check
# (scripts/antenna_gds.sh), which counts a diffusion only from the metal that joins it. With no
# mark the round's database is the output. Otherwise flow/antenna_mend.tcl gives each marked gate
# a diode and routes the changed nets, the open check and flow/reopen.tcl mend any net left open,
# flow/trunks.tcl widens the clock trunks that the route narrowed again, and the next round checks
# the result. A deck that does not run, a line of the check's summary that is not a gate's mark,
# or marks left after the last round fail the stage.
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 INPUT.odb OUTPUT.odb" >&2
  exit 2
fi
input=$1
output=$2
rounds=${ANTENNA_ROUNDS:-3}
results=$FLOW_DIR/results
logs=$FLOW_DIR/logs
work=$FLOW_DIR/antenna
openroad="openroad -no_init -exit"
mkdir -p "$work" "$logs"
rm -f "$output"

odb=$input
for round in $(seq 1 "$rounds"); do
  dir=$work/round$round
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "antenna: round $round on $(basename "$odb")"
  DEF_ODB=$odb DEF_OUT=$dir/block.def $openroad "$FLOW_SRC/write_def.tcl" > "$dir/write_def.log" 2>&1 || {
    tail -20 "$dir/write_def.log"; echo "antenna: no DEF of $odb"; exit 1; }
  "$FLOW_SRC/stream.sh" "$dir/block.def" "$dir/block.gds" "$dir/stream.log" || exit 1
  start=$(date +%s)
  "$FLOW_ROOT/scripts/antenna_gds.sh" "$dir/block.gds" ellesmere_rect "$dir/check" "$THREADS" > "$dir/check.log" 2>&1
  status=$?
  echo "antenna: round $round check took $(( $(date +%s) - start )) s, exit $status"
  if [ $status -eq 0 ]; then
    tail -1 "$dir/check.log"
    cp "$odb" "$output"
    echo "antenna: no gate over the rule after round $round"
    exit 0
  fi
  summary=$dir/check/antenna.txt
  if [ ! -s "$summary" ] || ! tail -1 "$summary" | grep -q "^antenna-gds: FAIL, [1-9][0-9]* gates over a rule, 0 unread items$"; then
    tail -20 "$dir/check.log"
    echo "antenna: the check did not run to a list of gates"
    exit 1
  fi
  grep "^FAIL" "$summary"
  if [ "$round" -eq "$rounds" ]; then
    echo "antenna: gates over the rule after $rounds rounds"
    exit 1
  fi
  prefix=6_9_antenna_$round
  ANTENNA_INPUT=$odb ANTENNA_MARKS=$summary ANTENNA_PREFIX=$prefix \
    $openroad "$FLOW_SRC/antenna_mend.tcl" > "$logs/${prefix}_mend.log" 2>&1 || {
    tail -20 "$logs/${prefix}_mend.log"; echo "antenna: the mend failed"; exit 1; }
  grep "^antenna_mend:" "$logs/${prefix}_mend.log"
  openroad -python -exit -no_init "$FLOW_ROOT/scripts/check_opens.py" "$results/${prefix}_routed.odb" \
    "$FLOW_DIR/reports/${prefix}_opens.txt" > "$logs/${prefix}_opens.log" 2>&1
  tail -1 "$logs/${prefix}_opens.log"
  [ -s "$FLOW_DIR/reports/${prefix}_opens.txt" ] || { echo "antenna: the open check wrote no list"; exit 1; }
  REOPEN_PREFIX=$prefix $openroad "$FLOW_SRC/reopen.tcl" > "$logs/${prefix}_reopen.log" 2>&1 || {
    tail -20 "$logs/${prefix}_reopen.log"; echo "antenna: the reopen step failed"; exit 1; }
  TRUNKS_INPUT=$prefix.odb TRUNKS_OUTPUT=${prefix}_trunks.odb $openroad "$FLOW_SRC/trunks.tcl" \
    > "$logs/${prefix}_trunks.log" 2>&1 || {
    tail -20 "$logs/${prefix}_trunks.log"; echo "antenna: the trunk stage failed"; exit 1; }
  grep "^trunks: [0-9]* of" "$logs/${prefix}_trunks.log"
  odb=$results/${prefix}_trunks.odb
done
