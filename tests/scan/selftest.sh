#!/bin/bash
# Usage: selftest.sh [-j THREADS] [-o WORK_DIR] TOP_NETLIST PARTITION_NETLIST
set -uo pipefail

threads=3
work=build/scan/selftest
while getopts "j:o:" option; do
  case $option in
    j) threads=$OPTARG ;;
    o) work=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ]; then
  echo "usage: $0 [-j THREADS] [-o WORK_DIR] TOP_NETLIST PARTITION_NETLIST" >&2
  exit 2
fi
top_netlist=$1
partition_netlist=$2
mkdir -p $work
failures=0

flush() {
  local name=$1 tolerance=$2 partition=$3
  scripts/scan_flush.sh -j $threads -t $tolerance -o $work/$name $top_netlist $partition > $work/$name.out 2>&1
}

report() {
  if [ $1 -eq 0 ]; then
    echo "ok   $2"
  else
    echo "BAD  $2"
    failures=$((failures + 1))
  fi
}

# Write a damaged copy of the partition's netlist; a copy that cannot be
# written fails the self-test rather than leaving an older copy in place.
damage() {
  local action=$1 chain=$2 output=$3
  rm -f $output
  if ! python3 tests/scan/break_chain.py $action $chain $partition_netlist $output > /dev/null; then
    echo "BAD  $action chain $chain: no damaged copy written"
    echo "SCAN SELFTEST FAIL"
    exit 1
  fi
}

length() {
  sed -n "s/^chain $2: \([0-9]*\) cycles.*/\1/p" $1
}

# CLEAN NETLIST
# The damaged copies are judged against it, so it must pass first.
flush clean 10 $partition_netlist
clean=$?
report $clean "clean netlist passes: $(grep "^lengths" $work/clean.out)"
if [ $clean -ne 0 ]; then
  echo "SCAN SELFTEST FAIL"
  exit 1
fi

# CUT CHAIN
damage cut 3 $work/cut.v
flush cut 10 $work/cut.v
status=$?
failed=$(grep -c '^chain .*FAIL$' $work/cut.out)
[ $status -ne 0 ] && [ "$failed" -eq 1 ] && grep -q '^chain 3: .*FAIL$' $work/cut.out
report $? "chain 3 cut: flush fails on chain 3 alone ($failed chains fail)"

# SHORTENED CHAIN
# The shortest chain loses one flop, so that the lengths surely differ.
shortest=0
for i in 1 2 3 4 5 6 7; do
  if [ $(length $work/clean.out $i) -lt $(length $work/clean.out $shortest) ]; then
    shortest=$i
  fi
done
damage skip $shortest $work/skip.v
flush skip 10 $work/skip.v
status=$?
before=$(length $work/clean.out $shortest)
after=$(length $work/skip.out $shortest)
[ $status -eq 0 ] && [ "$after" -eq $((before - 1)) ]
report $? "chain $shortest one flop shorter: flush passes at 10%, $before to $after cycles"

flush skip 0 $work/skip.v
status=$?
[ $status -ne 0 ] && grep -q '^lengths .*FAIL$' $work/skip.out && ! grep -q '^chain .*FAIL$' $work/skip.out
report $? "unequal lengths at 0%: $(grep '^lengths' $work/skip.out)"

if [ $failures -eq 0 ]; then
  echo "SCAN SELFTEST PASS"
else
  echo "SCAN SELFTEST FAIL"
  exit 1
fi
