#!/bin/bash
# Usage: gate_checks.sh [-j JOBS] [-t SECONDS] [-o WORK_DIR] [-r "RUN ..."] TOP_NETLIST PARTITION_NETLIST
set -uo pipefail

jobs=2
limit=900
work=build/gate/checks
runs="test=workload test=bist_pads"
while getopts "j:t:o:r:" option; do
  case $option in
    j) jobs=$OPTARG ;;
    t) limit=$OPTARG ;;
    o) work=$OPTARG ;;
    r) runs=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ]; then
  echo "usage: $0 [-j JOBS] [-t SECONDS] [-o WORK_DIR] [-r \"RUN ...\"] TOP_NETLIST PARTITION_NETLIST" >&2
  exit 2
fi
top_netlist=$1
partition_netlist=$2

fail() {
  echo "$*"
  echo "GATE CHECKS FAIL"
  exit 1
}

[ -n "$runs" ] || fail "no runs given"

# INPUTS
# Standard cells take their functions from the kit's Liberty, as in sign-off's gate-level
# simulation, and the clock gate, which has none there, from its own model. Verilator 5.046 cannot
# run the kit's Verilog flip-flops. It never drives the delayed reset of their $recrem check, so a
# flop stays in reset, and it updates their state primitive at once, so a flop behind a later
# clock-tree leaf takes its neighbour's new value. The pads and SRAMs keep the kit's models.
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
clock_gate_model=tests/scan/sg13g2_slgcp_1.v
models="$kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
# CHECKED_SOURCE names a folder other than the project's root that holds design.json, the bench
# and its test cases, such as a patched copy. The runs start there.
source_dir=${CHECKED_SOURCE:+$CHECKED_SOURCE/}
bench="${source_dir}tb/mahlab_rx_tb.sv ${source_dir}tb/macro_access_check.sv ${source_dir}tb/bound_checks.sv"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' ${source_dir}design.json) \
  || fail "no clock period in ${source_dir}design.json"
for tool in yosys verilator make timeout sha256sum; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
inputs="$top_netlist $partition_netlist $cell_lib $clock_gate_model $models $bench"
for file in $inputs; do
  [ -s $file ] || fail "missing file: $file"
done
mkdir -p $work
binary=$work/obj/Vmahlab_rx_tb

# A build from the same inputs is reused, so that only the runs start again.
sha256sum $inputs > $work/inputs.new
if cmp -s $work/inputs.new $work/inputs.sha256 && [ -x $binary ]; then
  echo "reusing the build in $work"
  rm $work/inputs.new
else
  rm -rf $work/inputs.sha256 $work/obj
  start=$(date +%s)

  # CELL MODELS
  # The netlists stay hierarchical, so that the checks bound to rx_dsp and to the macros find them.
  yosys -q -l $work/cells.log -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
    > /dev/null || fail "yosys failed, see $work/cells.log"

  # SIMULATOR BUILD
  # FUNCTIONAL takes the SRAM models without their timing checks, as make bench does.
  verilator --cc --exe --main --timing -j $jobs --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-ASSIGNIN -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 4 \
    --top-module mahlab_rx_tb --Mdir $work/obj $work/cells.v $clock_gate_model $models $top_netlist $partition_netlist $bench \
    > $work/verilator.log 2>&1 || fail "verilator failed, see $work/verilator.log"

  # The bench's procedural code becomes one coroutine of about 240,000 lines, which the
  # compiler had not optimized after 25 minutes at -O1. Files that hold a coroutine and
  # stand alone in the fast list are compiled without optimization instead, and first,
  # since they take longest.
  classes=$work/obj/Vmahlab_rx_tb_classes.mk
  coroutines=""
  for class in $(sed -n '/^VM_CLASSES_FAST/,/^$/s/^ *\(Vmahlab_rx_tb___024root__[0-9]*\) \\$/\1/p' $classes); do
    if grep -q '^VlCoroutine' $work/obj/$class.cpp; then
      sed -i "/^VM_CLASSES_FAST/,/^\$/{/^ *$class \\\\\$/d}; /^VM_CLASSES_SLOW += /a\\  $class \\\\" $classes
      coroutines="$coroutines $class.o"
    fi
  done
  make -C $work/obj -f Vmahlab_rx_tb.mk -j $jobs OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O1 $coroutines default \
    > $work/compile.log 2>&1 || fail "compile failed, see $work/compile.log"
  [ -x $binary ] || fail "no simulator in $work/obj"
  mv $work/inputs.new $work/inputs.sha256
  echo "build $(($(date +%s) - start)) s"
fi

# RUNS
# Each run starts from the project's root, with the first clock's period last, as sign-off's
# bench does. Runs that exceed the limit are stopped and fail.
run() {
  local name=$1 log=$work/$1.log start seconds
  start=$(date +%s)
  (cd ${CHECKED_SOURCE:-.} && exec timeout $limit $(realpath $binary) +$(echo $name | sed 's/,/ +/g') +period_ns=$period \
    +verilator+quiet +verilator+error+limit+100) > $log 2>&1
  echo $? > $log.status
  seconds=$(($(date +%s) - start))
  echo $seconds > $log.seconds
}

for name in $runs; do
  rm -f $work/$name.log $work/$name.log.status $work/$name.log.seconds
  while [ $(jobs -r | wc -l) -ge $jobs ]; do
    wait -n
  done
  run $name &
done
wait

# VERDICT
# A run passes when its last line is BENCH PASS and no line is an error. The access check
# prints an error and lets the run go on. Verilator's own closing lines start with a dash.
failed=0
for name in $runs; do
  log=$work/$name.log
  status=$(cat $log.status 2>/dev/null || echo none)
  last=$(grep -v '^- ' $log | tail -n 1)
  errors=$(grep -c '%Error' $log)
  verdict="$last"
  if [ "$errors" != 0 ]; then
    verdict="$errors error lines, first: $(grep -m 1 '%Error' $log)"
  elif [ "$status" = 124 ]; then
    verdict="stopped after $limit s"
  elif [ "$status" != 0 ]; then
    verdict="exit status $status, last line: $last"
  fi
  printf '%-40s %5s s  %s\n' "$name" "$(cat $log.seconds 2>/dev/null)" "$verdict"
  if [ "$last" != "BENCH PASS" ] || [ "$errors" != 0 ] || [ "$status" != 0 ]; then
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "GATE CHECKS FAIL: $failed of $(echo $runs | wc -w) runs"
  exit 1
fi
echo "GATE CHECKS PASS: $(echo $runs | wc -w) runs"
