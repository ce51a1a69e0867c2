#!/usr/bin/env bash
# SRAM model checks: lockstep against the kit, fault modes
set -uo pipefail
cd "$(dirname "$0")/.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${LOCKSTEP_OUT:-build/lockstep}
cycles=${LOCKSTEP_CYCLES:-1000}
sizes="512x64 256x48 256x32"
kit_models="$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="tb/macros/rect_sram_model.sv tb/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
  tb/macros/RM_IHPSG13_1P_256x48_c2_bm_bist.sv tb/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"
verilator_flags="--binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL
  --x-initial unique --x-assign unique"
indices="+sram_index_256x32=0 +sram_index_256x48=1 +sram_index_512x64=2"
subtypes="saf0 saf1 tfup tfdown rdf irf afnone afalias afmulti cfinup cfindown cfidup0 cfidup1 cfiddown0 cfiddown1
  cfst00 cfst01 cfst10 cfst11 bridgeand bridgeor wbridgeand wbridgeor wcfst00 wcfst01 wcfst10 wcfst11 wcfinup
  wcfindown wcfidup0 wcfidup1 wcfiddown0 wcfiddown1"
status=0

fail() {
  echo "sram checks: $*"
  status=1
}

# Stop when a tool or kit file is missing
require() {
  for tool in iverilog vvp verilator sed cmp; do
    command -v $tool > /dev/null || { echo "sram checks: FAIL, $tool not found"; exit 1; }
  done
  for file in $kit_models $models tests/sram_lockstep_tb.sv tests/sram_fault_tb.sv; do
    [ -f $file ] || { echo "sram checks: FAIL, $file missing"; exit 1; }
  done
}

# Copy the wrappers with new module names, beside the given core
rename_models() {
  mkdir -p $1
  for size in $sizes; do
    sed "s/\bRM_IHPSG13_1P_${size}_c2_bm_bist\b/rect_model_${size}/" tb/macros/RM_IHPSG13_1P_${size}_c2_bm_bist.sv \
      > $1/rect_model_$size.sv
  done
  cp $2 $1/rect_sram_model.sv
}

# Build a lockstep bench under Icarus
build_icarus_lockstep() {
  iverilog -g2012 -DFUNCTIONAL -s sram_lockstep_tb -o $1/lockstep.vvp tests/sram_lockstep_tb.sv \
    $1/rect_model_*.sv $1/rect_sram_model.sv $kit_models > $1/lockstep_icarus.build.log 2>&1 \
    || { cat $1/lockstep_icarus.build.log; echo "sram checks: FAIL, Icarus lockstep build"; exit 1; }
}

# Build the fault bench on the given core
build_fault_bench() {
  local dir=$1 core=$2
  mkdir -p $dir
  iverilog -g2012 -s sram_fault_tb -o $dir/fault.vvp tests/sram_fault_tb.sv $core tb/macros/RM_IHPSG13_1P_*.sv \
    > $dir/fault_icarus.build.log 2>&1 \
    || { cat $dir/fault_icarus.build.log; echo "sram checks: FAIL, Icarus fault bench build"; exit 1; }
  verilator $verilator_flags --top-module sram_fault_tb -Mdir $dir/fault_verilator -o fault \
    tests/sram_fault_tb.sv $core tb/macros/RM_IHPSG13_1P_*.sv > $dir/fault_verilator.build.log 2>&1 \
    || { tail -30 $dir/fault_verilator.build.log; echo "sram checks: FAIL, Verilator fault bench build"; exit 1; }
}

# Give the cells of a directed fault in one macro
fault_cells() {
  case $1 in
    saf*|tf*|rdf|irf|afnone|wbridge*|wcf*|bridgeand) echo "5,3" ;;
    bridgeor) echo "5,3,1,3" ;;
    *) echo "5,3,9,7" ;;
  esac
}

# Run one fault bench and keep its log
run_fault() {
  local simulator=$1 log=$2
  shift 2
  if [ $simulator = icarus ]; then
    vvp -n $out/fault.vvp $indices "$@" > $log 2>&1
  else
    $out/fault_verilator/fault $indices "$@" > $log 2>&1
  fi
  grep -qx "FAULT BENCH PASS" $log
}

lockstep() {
  require
  mkdir -p $out
  rename_models $out/models tb/macros/rect_sram_model.sv

  # Compare under Icarus, with X on the inputs
  echo "sram checks: Icarus lockstep, $cycles cycles per segment"
  build_icarus_lockstep $out/models
  vvp -n $out/models/lockstep.vvp +cycles=$cycles 2>&1 | tee $out/lockstep_icarus.log | grep -v "^sram model"
  grep -qx "LOCKSTEP PASS" $out/lockstep_icarus.log || fail "FAIL, Icarus lockstep ($out/lockstep_icarus.log)"

  # Compare under Verilator from a random start
  echo "sram checks: Verilator lockstep, $((cycles * 5)) cycles per segment"
  verilator $verilator_flags --top-module sram_lockstep_tb -Mdir $out/lockstep_verilator -o lockstep \
    tests/sram_lockstep_tb.sv $out/models/rect_model_*.sv $out/models/rect_sram_model.sv $kit_models \
    > $out/lockstep_verilator.build.log 2>&1 \
    || { tail -30 $out/lockstep_verilator.build.log; echo "sram checks: FAIL, Verilator lockstep build"; exit 1; }
  $out/lockstep_verilator/lockstep +cycles=$((cycles * 5)) +verilator+rand+reset+2 +verilator+seed+3 2>&1 \
    | tee $out/lockstep_verilator.log | grep -v "^sram model\|^- "
  grep -qx "LOCKSTEP PASS" $out/lockstep_verilator.log || fail "FAIL, Verilator lockstep ($out/lockstep_verilator.log)"

  echo "sram checks: building the fault bench"
  build_fault_bench $out tb/macros/rect_sram_model.sv

  # Read back clean with no fault
  for simulator in icarus verilator; do
    if run_fault $simulator $out/fault_none_$simulator.log; then
      echo "sram checks: $simulator, no fault, every read as written"
    else
      fail "FAIL, $simulator reads changed with no fault ($out/fault_none_$simulator.log)"
    fi
  done

  # Show each subtype in each macro under Verilator, and once in some macro under Icarus
  echo "sram checks: each subtype in each macro"
  position=0
  for subtype in $subtypes; do
    seen=""
    for index in 0 1 2; do
      for simulator in verilator icarus; do
        if [ $simulator = icarus ] && [ $index -ne $((position % 3)) ]; then
          continue
        fi
        log=$out/fault_${subtype}_${index}_$simulator.log
        if run_fault $simulator $log +sram_fault=$subtype,$index,$(fault_cells $subtype) +faulty=$index; then
          seen="$seen $(grep "fault expected" $log | awk '{print $5}') $simulator $(grep "fault expected" $log | awk '{print $6}'),"
        else
          fail "FAIL, $subtype in macro $index under $simulator ($log)"
        fi
      done
    done
    echo "sram checks: $subtype, reads differ in${seen%,}"
    position=$((position + 1))
  done

  # Rotate through the classes, each macro faulty in every pass
  echo "sram checks: rotation over 30 passes (Verilator) and 5 passes (Icarus)"
  for simulator in verilator icarus; do
    passes=30
    [ $simulator = icarus ] && passes=5
    log=$out/fault_rotation_$simulator.log
    if run_fault $simulator $log +sram_fault_passes +passes=$passes +seed=1; then
      echo "sram checks: $simulator rotation, $(grep -c "^sram fault:" $log) faults injected," \
        "$(grep "^sram fault:" $log | awk '{print $6}' | sort -u | wc -l) subtypes, every one read back changed"
    else
      grep "ERROR" $log
      fail "FAIL, $simulator rotation ($log)"
    fi
  done

  # See the random start fill the arrays
  for start in "+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2" \
    "+verilator+rand+reset+1"; do
    $out/fault_verilator/fault $indices $start +passes=0 2>&1 | grep "start contents hash"
  done > $out/start_hashes.log
  cat $out/start_hashes.log
  if [ $(wc -l < $out/start_hashes.log) -eq 9 ] && [ $(awk '{print $NF}' $out/start_hashes.log | sort -u | wc -l) -eq 9 ]; then
    echo "sram checks: nine different start hashes over three starts"
  else
    fail "FAIL, random starts do not fill the arrays ($out/start_hashes.log)"
  fi

  if [ $status -eq 0 ]; then
    echo "sram checks: PASS"
  else
    echo "sram checks: FAIL"
  fi
  exit $status
}

# Make a broken copy of the core, and stop unless the edit took
break_core() {
  mkdir -p $(dirname $2)
  sed "$1" tb/macros/rect_sram_model.sv > $2
  if cmp -s tb/macros/rect_sram_model.sv $2; then
    echo "sram checks: FAIL, the edit '$1' changed nothing"
    exit 1
  fi
}

broken() {
  require
  mkdir -p $out/broken

  # Break write-through and the bit mask, and see the lockstep bench fail
  for fault in write_through mask; do
    dir=$out/broken/$fault
    case $fault in
      write_through) edit='s/read_q <= (memory\[address\] & ~mask) | (data & mask);/read_q <= memory[address];/' ;;
      mask) edit='s/memory\[address\] <= (memory\[address\] & ~mask) | (data & mask);/memory[address] <= data;/' ;;
    esac
    break_core "$edit" $dir/core.sv
    rename_models $dir $dir/core.sv
    echo "sram checks: Icarus lockstep on a model with the $fault broken"
    build_icarus_lockstep $dir
    vvp -n $dir/lockstep.vvp +cycles=200 > $dir/lockstep.log 2>&1
    if grep -q "MISMATCH" $dir/lockstep.log && grep -qx "LOCKSTEP FAIL" $dir/lockstep.log; then
      grep -m 1 "MISMATCH" $dir/lockstep.log
      grep "mismatches$" $dir/lockstep.log | tail -1
      echo "sram checks: broken $fault caught"
    else
      tail -5 $dir/lockstep.log
      fail "FAIL, the lockstep bench passed a model with the $fault broken"
    fi
  done

  # Make saf1 do nothing, and see the fault bench fail
  dir=$out/broken/saf1
  break_core "s/SAF1: aggressor_word\[fault_bit\] = 1'b1;/SAF1: ;/" $dir/rect_sram_model.sv
  echo "sram checks: fault bench on a model whose saf1 does nothing"
  iverilog -g2012 -s sram_fault_tb -o $dir/fault.vvp tests/sram_fault_tb.sv $dir/rect_sram_model.sv \
    tb/macros/RM_IHPSG13_1P_*.sv > $dir/build.log 2>&1 || { cat $dir/build.log; exit 1; }
  vvp -n $dir/fault.vvp $indices +sram_fault=saf1,1,5,3 +faulty=1 > $dir/fault.log 2>&1
  if grep -q "reads back unchanged with a fault injected" $dir/fault.log && grep -qx "FAULT BENCH FAIL" $dir/fault.log; then
    grep "ERROR" $dir/fault.log
    echo "sram checks: idle saf1 caught"
  else
    tail -5 $dir/fault.log
    fail "FAIL, the fault bench passed a model whose saf1 does nothing"
  fi

  # Give the array a zero start, and see the start hashes agree
  dir=$out/broken/zero_start
  break_core "s/logic \[WIDTH-1:0\] memory \[0:WORDS-1\];/logic [WIDTH-1:0] memory [0:WORDS-1] = '{default: '0};/" \
    $dir/rect_sram_model.sv
  echo "sram checks: start hashes of a model whose array starts at zero"
  verilator $verilator_flags --top-module sram_fault_tb -Mdir $dir/verilator -o fault tests/sram_fault_tb.sv \
    $dir/rect_sram_model.sv tb/macros/RM_IHPSG13_1P_*.sv > $dir/build.log 2>&1 || { tail -30 $dir/build.log; exit 1; }
  for seed in 1 2; do
    $dir/verilator/fault $indices +verilator+rand+reset+2 +verilator+seed+$seed +passes=0 2>&1 \
      | grep "start contents hash"
  done > $dir/start_hashes.log
  if [ $(wc -l < $dir/start_hashes.log) -eq 6 ] && [ $(awk '{print $NF}' $dir/start_hashes.log | sort -u | wc -l) -lt 6 ]; then
    sort -u -k7 $dir/start_hashes.log | head -3
    echo "sram checks: zero start caught"
  else
    cat $dir/start_hashes.log
    fail "FAIL, the start hashes differ on a model whose array starts at zero"
  fi

  if [ $status -eq 0 ]; then
    echo "sram checks: every broken copy failed as expected"
  else
    echo "sram checks: FAIL"
  fi
  exit $status
}

case "${1:-}" in
  lockstep) lockstep ;;
  broken) broken ;;
  *) echo "usage: tests/sram_checks.sh lockstep|broken"; exit 2 ;;
esac
