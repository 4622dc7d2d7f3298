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

# READ TIED TO WRITE
# Every write to u_coef_lo is then a write-through, a read and a write in one cycle.
rm -f $work/tied.v
if ! python3 tests/gate/tie_read_enable.py u_coef_lo.u_macro $partition_netlist $work/tied.v > /dev/null; then
  echo "BAD  no copy with A_REN tied to A_WEN written"
  echo "GATE SELFTEST FAIL"
  exit 1
fi
check tied $work/tied.v
status=$?
seen=$(grep -m 1 'u_coef_lo.*read and write in one cycle\|read and write in one cycle.*u_coef_lo' $work/tied/$run.log)
[ $status -ne 0 ] && [ -n "$seen" ]
report $? "u_coef_lo with A_REN tied to A_WEN fails: ${seen:-no access error from u_coef_lo}"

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
