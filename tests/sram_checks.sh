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
monitor="tb/macros/rect_sram_monitor_pkg.sv tb/macros/rect_sram_bist_monitor.sv"
models="$monitor tb/macros/rect_sram_model.sv tb/macros/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
  tb/macros/RM_IHPSG13_1P_256x48_c2_bm_bist.sv tb/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"
verilator_flags="--binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL
  --x-initial unique --x-assign unique"
indices="+sram_index_256x32=0 +sram_index_256x48=1 +sram_index_512x64=2"
resistive="rbridgeandgroup rbridgeandrows rbridgeorgroup rbridgeorrows"
subtypes="saf0 saf1 tfup tfdown rdf irf afnone afalias afmulti cfinup cfindown cfidup0 cfidup1 cfiddown0 cfiddown1
  cfst00 cfst01 cfst10 cfst11 bridgeand bridgeor wbridgeand wbridgeor wcfst00 wcfst01 wcfst10 wcfst11 wcfinup
  wcfindown wcfidup0 wcfidup1 wcfiddown0 wcfiddown1 $resistive"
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
  for file in $kit_models $models tests/sram_lockstep_tb.sv tests/sram_fault_tb.sv tests/sram_monitor_tb.sv; do
    [ -f $file ] || { echo "sram checks: FAIL, $file missing"; exit 1; }
  done
}

# Copy the wrappers with new module names, beside the given core and the monitor
rename_models() {
  mkdir -p $1
  for size in $sizes; do
    sed "s/\bRM_IHPSG13_1P_${size}_c2_bm_bist\b/rect_model_${size}/" tb/macros/RM_IHPSG13_1P_${size}_c2_bm_bist.sv \
      > $1/rect_model_$size.sv
  done
  cp $2 $1/rect_sram_model.sv
  cp $monitor $1
}

# Build a lockstep bench under Icarus
build_icarus_lockstep() {
  iverilog -g2012 -DFUNCTIONAL -s sram_lockstep_tb -o $1/lockstep.vvp $1/rect_sram_monitor_pkg.sv \
    tests/sram_lockstep_tb.sv $1/rect_model_*.sv $1/rect_sram_bist_monitor.sv $1/rect_sram_model.sv $kit_models \
    > $1/lockstep_icarus.build.log 2>&1 \
    || { cat $1/lockstep_icarus.build.log; echo "sram checks: FAIL, Icarus lockstep build"; exit 1; }
}

# Build the fault bench on the given core
build_fault_bench() {
  local dir=$1 core=$2
  mkdir -p $dir
  iverilog -g2012 -s sram_fault_tb -o $dir/fault.vvp $monitor tests/sram_fault_tb.sv $core \
    tb/macros/RM_IHPSG13_1P_*.sv > $dir/fault_icarus.build.log 2>&1 \
    || { cat $dir/fault_icarus.build.log; echo "sram checks: FAIL, Icarus fault bench build"; exit 1; }
  verilator $verilator_flags --top-module sram_fault_tb -Mdir $dir/fault_verilator -o fault \
    $monitor tests/sram_fault_tb.sv $core tb/macros/RM_IHPSG13_1P_*.sv > $dir/fault_verilator.build.log 2>&1 \
    || { tail -30 $dir/fault_verilator.build.log; echo "sram checks: FAIL, Verilator fault bench build"; exit 1; }
}

# Give the cells of a directed fault in one macro
# Word 7 bit 3 meets word 4 bit 2 at a group boundary, and word 5 lies a row below word 9.
fault_cells() {
  case $1 in
    saf*|tf*|rdf|irf|afnone|wbridge*|wcf*|bridgeand) echo "5,3" ;;
    bridgeor) echo "5,3,1,3" ;;
    rbridge*group) echo "7,3" ;;
    rbridge*rows) echo "5,3" ;;
    *) echo "5,3,9,7" ;;
  esac
}

# Give the two words of a resistive bridge's hold case, the word read first
hold_words() {
  case $1 in
    rbridge*group) echo "7,4" ;;
    *) echo "9,5" ;;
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

# Give each case of the monitor bench: its simulators, and the first deviation a bad case must report
monitor_cases() {
  cat << 'EOF'
plain both -
idle_unselected both -
reset_early both -
unarmed both -
bit_flip both u_256x48\..* column checkerboard M0 write at address 0, written word differs in bits 0x000000000020
order both u_512x64\..* solid M4 expected read at address 511, seen read at address 0$
dropped both u_512x64\..* solid M2 expected read at address 0, seen read at address 511$
short_range both u_256x32\..* solid M0 expected write at address 128, seen read at address 0$
early_end both u_256x32\..* window ended with no core reset declared, solid M2 expected
read_for_write both u_512x64\..* solid M1 expected write at address 3, seen read at address 3$
write_through both u_256x48\..* column checkerboard M2 expected write at address 7, seen write-through at address 7$
mask both u_256x32\..* solid M3 write at address 100, mask bits 0x00000200 not at 1
guard_rise both u_512x64\..* A_BIST_MEN at 1 at the edge after the rise of A_BIST_EN
guard_fall both u_256x48\..* A_BIST_MEN at 1 at the edge before the fall of A_BIST_EN
men_before both u_256x48\..* A_MEN at 1 at the edge before the rise of A_BIST_EN
men_after both u_256x32\..* A_MEN at 1 at the edge after the fall of A_BIST_EN
extra both u_512x64\..* access after physical checkerboard M5, seen read at address 0$
idle_selected both u_256x48\..* no access in a macro that the run selected$
busy_unselected both u_256x32\..* access in a macro that the run did not select, seen write at address 0$
physical_bit_flip both u_256x32\..* physical checkerboard M2 write at address 6, written word differs in bits 0x00020000
physical_mask both u_256x48\..* physical checkerboard M4 write at address 130, mask bits 0x800000000000 not at 1
physical_as_column both u_256x48\..* physical checkerboard M0 write at address 0, written word differs in bits 0xaaaaaaaaaaaa
physical_no_row_term both u_512x64\..* physical checkerboard M0 write at address 4, written word differs in bits 0xffffffffffffffff
physical_order both u_256x48\..* physical checkerboard M3 expected read at address 255, seen read at address 0$
physical_no_m5 both u_256x32\..* window ended with no core reset declared, physical checkerboard M5 expected read at address 0, 7424 accesses$
two_backgrounds both u_512x64\..* window ended with no core reset declared, physical checkerboard M0 expected write at address 0, 10240 accesses$
column_extra both u_256x32\..* physical checkerboard M0 expected write at address 0, seen read at address 0$
x_address icarus u_512x64\..* column checkerboard M3 expected read at address 200, seen read at address [xX]$
x_data icarus u_256x48\..* solid M0 write at address 9, written word differs in bits 0x010000000000
x_physical_data icarus u_256x32\..* physical checkerboard M1 write at address 21, written word differs in bits 0x00000001
x_men icarus u_256x32\..* A_BIST_MEN at x, column checkerboard M0 expected write at address 0$
x_enable icarus u_256x48\..* A_BIST_EN at x, column checkerboard M0 expected write at address 0$
x_enable_idle icarus u_512x64\..*: A_BIST_EN at x outside a window$
EOF
}

# Run one monitor bench case and keep its first deviation
run_monitor_case() {
  local simulator=$1 name=$2 log=$out/monitor/$2_$1.log code
  if [ $simulator = icarus ]; then
    vvp -n $out/monitor/monitor.vvp $indices +case=$name < /dev/null > $log 2>&1
  else
    $out/monitor/verilator/monitor $indices +case=$name < /dev/null > $log 2>&1
  fi
  code=$?
  grep -m 1 "ERROR.*sram monitor: \|%Error.*sram monitor: " $log | sed 's/.*\(sram monitor: \)/\1/' > $log.first
  [ $code -eq 0 ] && grep -qx "MONITOR BENCH PASS" $log && [ ! -s $log.first ]
}

# Run every monitor bench case, the good ones to pass and the bad ones to fail on the expected deviation
monitor_checks() {
  local dir=$out/monitor simulators verdict first message
  mkdir -p $dir
  echo "sram checks: building the monitor bench"
  if ! iverilog -g2012 -s sram_monitor_tb -o $dir/monitor.vvp $models tests/sram_monitor_tb.sv \
    > $dir/icarus.build.log 2>&1; then
    cat $dir/icarus.build.log
    fail "FAIL, Icarus monitor bench build"
    return
  fi
  if ! verilator $verilator_flags --top-module sram_monitor_tb -Mdir $dir/verilator -o monitor $models \
    tests/sram_monitor_tb.sv > $dir/verilator.build.log 2>&1; then
    tail -30 $dir/verilator.build.log
    fail "FAIL, Verilator monitor bench build"
    return
  fi

  while read -r name simulators pattern; do
    [ $simulators = both ] && simulators="verilator icarus"
    verdict=""
    first=""
    for simulator in $simulators; do
      log=$dir/${name}_$simulator.log
      if [ "$pattern" = - ]; then
        if ! run_monitor_case $simulator $name; then
          verdict="$verdict $simulator fails a good case ($log)"
        fi
        continue
      fi
      if run_monitor_case $simulator $name; then
        verdict="$verdict $simulator passes a bad case ($log)"
      elif ! grep -q "$pattern" $log.first; then
        verdict="$verdict $simulator misses the deviation ($log)"
      fi
      message=$(cat $log.first)
      if [ -n "$first" ] && [ "$message" != "$first" ]; then
        verdict="$verdict $simulator reports it differently ($log)"
      fi
      first=$message
    done
    simulators=$(echo $simulators | sed 's/ / and /')
    if [ -n "$verdict" ]; then
      fail "FAIL, monitor case $name:$verdict"
    elif [ "$pattern" = - ]; then
      echo "sram checks: monitor $name passes under $simulators," \
        "$(grep "^monitor bench: [0-9]" $log | sed 's/^monitor bench: //')"
    else
      echo "sram checks: monitor $name fails under $simulators, $first"
    fi
  done < <(monitor_cases)
}

lockstep() {
  require
  mkdir -p $out
  rename_models $out/models tb/macros/rect_sram_model.sv

  # Compare under Icarus, with X on the inputs
  echo "sram checks: Icarus lockstep, $cycles cycles per segment"
  build_icarus_lockstep $out/models
  vvp -n $out/models/lockstep.vvp +cycles=$cycles 2>&1 | tee $out/lockstep_icarus.log | grep -v "^sram model\|^sram monitor"
  grep -qx "LOCKSTEP PASS" $out/lockstep_icarus.log || fail "FAIL, Icarus lockstep ($out/lockstep_icarus.log)"

  # Compare under Verilator from a random start
  echo "sram checks: Verilator lockstep, $((cycles * 5)) cycles per segment"
  verilator $verilator_flags --top-module sram_lockstep_tb -Mdir $out/lockstep_verilator -o lockstep \
    $out/models/rect_sram_monitor_pkg.sv tests/sram_lockstep_tb.sv $out/models/rect_model_*.sv \
    $out/models/rect_sram_bist_monitor.sv $out/models/rect_sram_model.sv $kit_models \
    > $out/lockstep_verilator.build.log 2>&1 \
    || { tail -30 $out/lockstep_verilator.build.log; echo "sram checks: FAIL, Verilator lockstep build"; exit 1; }
  $out/lockstep_verilator/lockstep +cycles=$((cycles * 5)) +verilator+rand+reset+2 +verilator+seed+3 2>&1 \
    | tee $out/lockstep_verilator.log | grep -v "^sram model\|^sram monitor\|^- "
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

  # See the resistive bridges escape the solid and column backgrounds alone
  echo "sram checks: resistive bridges over the solid and column backgrounds only"
  for subtype in $resistive; do
    seen=""
    for index in 0 1 2; do
      for simulator in verilator icarus; do
        log=$out/fault_${subtype}_${index}_two_$simulator.log
        if run_fault $simulator $log +sram_fault=$subtype,$index,$(fault_cells $subtype) +faulty=$index \
          +backgrounds=2 +escapes; then
          seen="$seen $(grep "escape expected" $log | awk '{print $5}') $simulator,"
        else
          fail "FAIL, $subtype in macro $index under $simulator seen with two backgrounds ($log)"
        fi
      done
    done
    echo "sram checks: $subtype escapes with two backgrounds in${seen%,}"
  done

  # See a resistive bridge act after 16 cycles apart and not after 15
  echo "sram checks: resistive bridges held apart 15, 16 and 40 cycles"
  for subtype in $resistive; do
    for cycles in 15 16 40; do
      for simulator in verilator icarus; do
        index=$(( (cycles + ${#subtype}) % 3 ))
        log=$out/fault_${subtype}_hold${cycles}_$simulator.log
        if run_fault $simulator $log +sram_fault=$subtype,$index,$(fault_cells $subtype) +faulty=$index \
          +hold=$cycles,$(hold_words $subtype); then
          echo "sram checks: $subtype held $cycles cycles in macro $index under $simulator," \
            "$(grep "^fault bench: pass 0 .*(fault" $log | sed 's/^fault bench: pass 0 //')"
        else
          fail "FAIL, $subtype held $cycles cycles in macro $index under $simulator ($log)"
        fi
      done
    done
  done

  # Rotate through the classes, each macro faulty in every pass
  echo "sram checks: rotation over 30 passes (Verilator) and 6 passes (Icarus)"
  for simulator in verilator icarus; do
    passes=30
    [ $simulator = icarus ] && passes=6
    log=$out/fault_rotation_$simulator.log
    if run_fault $simulator $log +sram_fault_passes +passes=$passes +seed=1; then
      echo "sram checks: $simulator rotation, $(grep -c "^sram fault:" $log) faults injected," \
        "$(grep "^sram fault:" $log | awk '{print $6}' | sort -u | wc -l) subtypes, every one read back changed"
    else
      grep "ERROR" $log
      fail "FAIL, $simulator rotation ($log)"
    fi
  done

  # Rotate without the physical background, where only the resistive bridges escape
  log=$out/fault_rotation_two_verilator.log
  if run_fault verilator $log +sram_fault_passes +passes=12 +seed=2 +backgrounds=2; then
    echo "sram checks: verilator rotation with two backgrounds, $(grep -c "escape expected" $log) resistive" \
      "bridges escaped, the other $(grep -c "(fault expected)" $log) faults read back changed"
  else
    grep "ERROR" $log
    fail "FAIL, verilator rotation with two backgrounds ($log)"
  fi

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

  monitor_checks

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
  iverilog -g2012 -s sram_fault_tb -o $dir/fault.vvp $monitor tests/sram_fault_tb.sv $dir/rect_sram_model.sv \
    tb/macros/RM_IHPSG13_1P_*.sv > $dir/build.log 2>&1 || { cat $dir/build.log; exit 1; }
  vvp -n $dir/fault.vvp $indices +sram_fault=saf1,1,5,3 +faulty=1 > $dir/fault.log 2>&1
  if grep -q "reads back unchanged with a fault injected" $dir/fault.log && grep -qx "FAULT BENCH FAIL" $dir/fault.log; then
    grep "ERROR" $dir/fault.log
    echo "sram checks: idle saf1 caught"
  else
    tail -5 $dir/fault.log
    fail "FAIL, the fault bench passed a model whose saf1 does nothing"
  fi

  # Move the resistive bridges' threshold, and see the hold and escape cases fail
  for cycles in 15 17 1; do
    dir=$out/broken/bridge_$cycles
    break_core "s/localparam int BRIDGE_CYCLES = 16;/localparam int BRIDGE_CYCLES = $cycles;/" $dir/rect_sram_model.sv
    echo "sram checks: fault bench on a model with the resistive bridge threshold at $cycles"
    iverilog -g2012 -s sram_fault_tb -o $dir/fault.vvp $monitor tests/sram_fault_tb.sv $dir/rect_sram_model.sv \
      tb/macros/RM_IHPSG13_1P_*.sv > $dir/build.log 2>&1 || { cat $dir/build.log; exit 1; }
    case $cycles in
      15) request="+sram_fault=rbridgeandgroup,2,7,3 +faulty=2 +hold=15,7,4" ;;
      17) request="+sram_fault=rbridgeorrows,0,5,3 +faulty=0 +hold=16,9,5" ;;
      1) request="+sram_fault=rbridgeandrows,1,5,3 +faulty=1 +backgrounds=2 +escapes" ;;
    esac
    vvp -n $dir/fault.vvp $indices $request > $dir/fault.log 2>&1
    if grep -q "ERROR" $dir/fault.log && grep -qx "FAULT BENCH FAIL" $dir/fault.log; then
      grep "ERROR" $dir/fault.log
      echo "sram checks: resistive bridge threshold at $cycles caught"
    else
      tail -5 $dir/fault.log
      fail "FAIL, the fault bench passed a model with the resistive bridge threshold at $cycles"
    fi
  done

  # Give the array a zero start, and see the start hashes agree
  dir=$out/broken/zero_start
  break_core "s/logic \[WIDTH-1:0\] memory \[0:WORDS-1\];/logic [WIDTH-1:0] memory [0:WORDS-1] = '{default: '0};/" \
    $dir/rect_sram_model.sv
  echo "sram checks: start hashes of a model whose array starts at zero"
  verilator $verilator_flags --top-module sram_fault_tb -Mdir $dir/verilator -o fault $monitor tests/sram_fault_tb.sv \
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

# Run the monitor bench alone
monitor() {
  require
  mkdir -p $out
  monitor_checks
  if [ $status -eq 0 ]; then
    echo "sram checks: monitor PASS"
  else
    echo "sram checks: monitor FAIL"
  fi
  exit $status
}

case "${1:-}" in
  lockstep) lockstep ;;
  broken) broken ;;
  monitor) monitor ;;
  *) echo "usage: tests/sram_checks.sh lockstep|broken|monitor"; exit 2 ;;
esac
