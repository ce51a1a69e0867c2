#!/usr/bin/env bash
# Own testbench builds outside sign-off: unit, lanes3, model
set -euo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${BENCH_OUT:-build/bench}
mkdir -p $out
models="tb/macros/rect_sram_monitor_pkg.sv tb/macros/rect_sram_bist_monitor.sv tb/macros/rect_sram_model.sv
  tb/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/macros/RM_IHPSG13_1P_256x48_c2_bm_bist.sv
  tb/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.sv $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
units=$(ls rtl/*.sv | grep -v -e rect_pkg.sv -e ellesmere_rect.sv)
flags="--binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"
runs="workload resident steep edges backpressure shadow rerr resets jtag bist newframe faults"
status=0

# Check one log for a passing last line
check() {
  if [ "$(grep -v '^- ' "$2" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$2"; then
    echo "bench: $1 pass"
  else
    echo "bench: $1 FAIL ($2)"
    status=1
  fi
}

case "${1:-}" in
  unit)
    # Build and run the lane-to-stream bench at both lane counts
    for lanes in 2 3; do
      echo "bench: building lane_stream_tb LANES=$lanes"
      verilator $flags --top-module lane_stream_tb -GLANES=$lanes -Mdir $out/unit$lanes -o sim \
        rtl/rect_pkg.sv $units model/rect_model_pkg.sv tb/rect_bench_pkg.sv tb/rect_axi_memory.sv \
        tests/lane_stream_tb.sv $models > $out/unit$lanes.build.log 2>&1
      $out/unit$lanes/sim +period_ns=8.333 > $out/unit$lanes.log 2>&1 || true
      grep FIGURE $out/unit$lanes.log || true
      check "lane_stream LANES=$lanes" $out/unit$lanes.log
    done
    ;;
  lanes3)
    # Build the top-level bench at three lanes and run every run
    echo "bench: building ellesmere_rect_tb LANES=3"
    verilator $flags --top-module ellesmere_rect_tb -GLANES=3 -DBENCH_SET_LANES -Mdir $out/lanes3 -o sim \
      rtl/rect_pkg.sv $units rtl/ellesmere_rect.sv model/rect_model_pkg.sv tb/rect_bench_pkg.sv \
      tb/rect_axi_memory.sv tb/rect_stream_sink.sv tb/ellesmere_rect_tb.sv $models > $out/lanes3.build.log 2>&1
    for run in $runs; do
      arguments="+test=$run"
      [ $run = faults ] && arguments="$arguments +sram_fault_passes"
      $out/lanes3/sim $arguments +period_ns=8.333 > $out/lanes3.$run.log 2>&1 || true
      grep FIGURE $out/lanes3.$run.log || true
      check "LANES=3 $run" $out/lanes3.$run.log
    done
    ;;
  model)
    # Run the reference model self-test
    echo "bench: building model_selftest"
    verilator $flags --top-module model_selftest -Mdir $out/model_selftest -o sim \
      model/rect_model_pkg.sv tests/model_selftest.sv > $out/model_selftest.build.log 2>&1
    $out/model_selftest/sim > $out/model_selftest.log 2>&1 || true
    if grep -q "^FAIL" $out/model_selftest.log || ! grep -q "PASS" $out/model_selftest.log; then
      echo "bench: model self-test FAIL"; status=1
    else
      echo "bench: model self-test pass"
    fi
    ;;
  *)
    echo "usage: scripts/bench.sh unit|lanes3|model"; exit 2
    ;;
esac
exit $status
