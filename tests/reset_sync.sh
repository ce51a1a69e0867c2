#!/usr/bin/env bash
# Reset bypass rule checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/reset_sync
mkdir -p $out
echo "reset-bypass: building reset_sync_tb"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module reset_sync_tb \
    -Mdir $out -o sim rtl/rect_reset_sync.sv tests/reset_sync_tb.sv > $out/build.log 2>&1; then
  echo "reset-bypass: build FAIL ($out/build.log)"
  exit 1
fi

# Run case 0 (legal), then cases 1 and 2, which must stop on the assertion
status=0
for number in 0 1 2; do
  $out/sim +case=$number > $out/case$number.log 2>&1
  code=$?
  failed=$(grep -c "Assertion failed in reset_sync_tb.dut" $out/case$number.log)
  ended=$(grep -c "case $number ended" $out/case$number.log)
  if [ $number -eq 0 ]; then
    [ $code -eq 0 ] && [ $failed -eq 0 ] && [ $ended -eq 1 ] && verdict=pass || verdict=FAIL
  else
    [ $code -ne 0 ] && [ $failed -eq 1 ] && [ $ended -eq 0 ] && verdict=pass || verdict=FAIL
  fi
  echo "reset-bypass: case $number exit $code, assertion failures $failed: $verdict"
  [ $verdict = pass ] || status=1
done
exit $status
