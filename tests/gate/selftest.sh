#!/bin/bash
# Usage: selftest.sh [-j JOBS] [-o WORK_DIR] [-c CLEAN_WORK_DIR] [-r RUN] TOP_NETLIST PARTITION_NETLIST
set -uo pipefail

jobs=2
work=build/gate/selftest
clean_work=
run=test=workload
while getopts "j:o:c:r:" option; do
  case $option in
    j) jobs=$OPTARG ;;
    o) work=$OPTARG ;;
    c) clean_work=$OPTARG ;;
    r) run=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ]; then
  echo "usage: $0 [-j JOBS] [-o WORK_DIR] [-c CLEAN_WORK_DIR] [-r RUN] TOP_NETLIST PARTITION_NETLIST" >&2
  exit 2
fi
top_netlist=$1
partition_netlist=$2
mkdir -p $work
failures=0

check() {
  local name=$1 partition=$2 directory=${3:-$work/$1}
  scripts/gate_checks.sh -j $jobs -o $directory -r "$run" $top_netlist $partition > $work/$name.out 2>&1
}

report() {
  if [ $1 -eq 0 ]; then
    echo "ok   $2"
  else
    echo "BAD  $2"
    failures=$((failures + 1))
  fi
}

# CLEAN NETLIST
# A clean work folder of make gate-checks lets its build be reused.
check clean $partition_netlist ${clean_work:-$work/clean}
clean=$?
report $clean "clean netlist passes: $(grep "^$run " $work/clean.out)"
if [ $clean -ne 0 ]; then
  echo "GATE SELFTEST FAIL"
  exit 1
fi

# Write a damaged copy of the partition's netlist; a copy that cannot be
# written fails the self-test rather than leaving an older copy in place.
damage() {
  local output=$1
  shift
  rm -f $output
  if ! python3 tests/gate/tie_pin.py "$@" $partition_netlist $output > /dev/null; then
    echo "BAD  $*: no damaged copy written"
    echo "GATE SELFTEST FAIL"
    exit 1
  fi
}

# The case's run must fail, with the given error from the given instance.
caught() {
  local name=$1 status=$2 instance=$3 message=$4 seen
  seen=$(grep -m 1 "$instance.*$message" $work/$name/$run.log)
  [ $status -ne 0 ] && [ -n "$seen" ]
  report $? "$name: ${seen:-no error \"$message\" from $instance}"
}

# READ TIED TO WRITE
# Every write to u_coef_lo is then a write-through, a read and a write in one cycle.
damage $work/read_write.v u_coef_lo.u_macro A_REN --to-pin A_WEN
check read_write $work/read_write.v
caught read_write $? u_coef_lo.u_macro "read and write in one cycle"

# TEST ENABLE TIED HIGH
# The SNR gate then passes every edge outside test mode too.
damage $work/test_enable.v u_gate_snr.u_cell SCE --to-value "1'b1"
check test_enable $work/test_enable.v
caught test_enable $? u_gate_snr.u_cell "gated clock ran with the enable low outside test mode"

# MISSING NETLIST
check missing $work/missing.v
status=$?
[ $status -ne 0 ] && grep -q "^missing file: $work/missing.v" $work/missing.out
report $? "a missing partition netlist fails: $(grep -m 1 '^missing file' $work/missing.out)"

if [ $failures -ne 0 ]; then
  echo "GATE SELFTEST FAIL"
  exit 1
fi
echo "GATE SELFTEST PASS"
