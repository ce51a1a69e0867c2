#!/usr/bin/env bash
# Skew allowance between the core clock pins
set -euo pipefail

run=$(realpath "${1:-build/signoff/ellesmere_rect}")
out=$(realpath -m "${2:-build/clock_skew}")
scripts=$(cd "$(dirname "$0")" && pwd)
jobs=${CLOCK_SKEW_JOBS:-2}

sessions=("$run"/timing/*/*/sta.tcl)
if [ ! -f "${sessions[0]}" ]; then
  echo "clock_skew: no timing sessions under $run/timing" >&2
  exit 1
fi
rm -rf "$out"

# Rerun each sign-off timing session with the crossing reports in place of its own
for session in "${sessions[@]}"; do
  corner=$(basename "$(dirname "$session")")
  mode=$(basename "$(dirname "$(dirname "$session")")")
  folder="$out/$mode/$corner"
  mkdir -p "$folder"
  sed -e "s|^set ::so::here .*|set ::so::here \"$folder\"|" \
      -e "s|^set ::so::facts .*|set ::so::facts \"$folder/sta.tsv\"|" \
      -e "s|^\( *\)if {\[info exists ::so::early\]} { sdc_calls.*|\1source $scripts/clock_skew.tcl|" \
      "$session" > "$folder/sta.tcl"
  if [ "$(grep -c -e "$folder" -e "source $scripts/clock_skew.tcl" "$folder/sta.tcl")" -ne 3 ]; then
    echo "clock_skew: $session does not have the expected layout" >&2
    exit 1
  fi
  echo "clock_skew: $mode $corner"
  (cd "$folder" && openroad -no_splash -no_init -threads 1 -exit sta.tcl > sta.log 2>&1) &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 2; done
done
wait

# Check that every session finished
for session in "${sessions[@]}"; do
  corner=$(basename "$(dirname "$session")")
  mode=$(basename "$(dirname "$(dirname "$session")")")
  if ! grep -q "SCRIPT FINISHED" "$out/$mode/$corner/sta.log"; then
    echo "clock_skew: $mode $corner did not finish, see $out/$mode/$corner/sta.log" >&2
    exit 1
  fi
done

python3 "$scripts/clock_skew.py" "$out" "$run"
