#!/bin/bash
# Usage: handoff_selftest.sh HANDOFF_DIR WORK_DIR
set -u

handoff=$1
work=$2
check="$PYTHON_EXE scripts/handoff_check.py"
failures=0

# Run the check on a folder; a failure must give a FAIL line that matches
# the pattern.
run_check() {
  local name=$1 folder=$2 expected=$3 pattern=${4:-}
  $check $folder > $work/$name.log 2>&1
  local status=$?
  if [ $expected = pass ] && [ $status -eq 0 ]; then
    echo "ok   $name: $(tail -n 1 $work/$name.log)"
  elif [ $expected = fail ] && [ $status -ne 0 ] && grep -q "^FAIL.*$pattern" $work/$name.log; then
    echo "ok   $name: $(grep -m1 "^FAIL.*$pattern" $work/$name.log)"
  else
    echo "BAD  $name: exit $status, expected $expected, see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# A copy of the hand-off made of links, so that a case replaces only the
# view that it damages.
copy() {
  rm -rf $work/$1
  mkdir -p $work/$1
  cp -rs $(realpath $handoff)/. $work/$1/
}

rm -rf $work
mkdir -p $work

# BASELINE
run_check baseline $handoff pass

# MISSING VIEW
copy missing
rm $work/missing/rx_dsp/rx_dsp_fast.spef
run_check missing $work/missing fail 'missing view rx_dsp/rx_dsp_fast.spef'

# NO SEAL RING
copy no_seal_ring
rm $work/no_seal_ring/mahlab_rx/mahlab_rx.gds
$PYTHON_EXE - $handoff/mahlab_rx/mahlab_rx.gds $work/no_seal_ring/mahlab_rx/mahlab_rx.gds <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
seal_rings = {instance.cell_index for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("sealring")}
for index in seal_rings:
    layout.prune_cell(index, -1)
layout.write(sys.argv[2])
EOF
run_check no_seal_ring $work/no_seal_ring fail 'no seal ring'

# SDC THAT SOURCES THE COMMON FILE
copy sourced_sdc
rm $work/sourced_sdc/mahlab_rx/mahlab_rx.shift.sdc
cp constraints/mahlab_rx.shift.sdc $work/sourced_sdc/mahlab_rx/
run_check sourced_sdc $work/sourced_sdc fail 'sources constraints/mahlab_rx.common.sdc'

# CORNERS SWAPPED
copy swapped_corners
rm $work/swapped_corners/mahlab_rx/mahlab_rx_slow.spef $work/swapped_corners/mahlab_rx/mahlab_rx_fast.spef
ln -s $(realpath $handoff/mahlab_rx/mahlab_rx_fast.spef) $work/swapped_corners/mahlab_rx/mahlab_rx_slow.spef
ln -s $(realpath $handoff/mahlab_rx/mahlab_rx_slow.spef) $work/swapped_corners/mahlab_rx/mahlab_rx_fast.spef
run_check swapped_corners $work/swapped_corners fail 'mahlab_rx_slow.spef: capacitance 0.880 times typical'

if [ $failures -gt 0 ]; then
  echo "FAIL handoff-selftest: $failures cases went wrong"
  exit 1
fi
echo "PASS handoff-selftest"
