#!/bin/bash
# Usage: scan_flush.sh [-t TOLERANCE_PCT] [-j THREADS] [-o WORK_DIR] TOP_NETLIST PARTITION_NETLIST
set -euo pipefail

tolerance=10
threads=3
work=build/scan/flush
while getopts "t:j:o:" option; do
  case $option in
    t) tolerance=$OPTARG ;;
    j) threads=$OPTARG ;;
    o) work=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ]; then
  echo "usage: $0 [-t TOLERANCE_PCT] [-j THREADS] [-o WORK_DIR] TOP_NETLIST PARTITION_NETLIST" >&2
  exit 2
fi
top_netlist=$1
partition_netlist=$2

fail() {
  echo "$*"
  echo "SCAN FLUSH FAIL"
  exit 1
}

# INPUTS
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
pad_model=$kit/sg13g2_io/verilog/sg13g2_io.v
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
clock_gate_model=tests/scan/sg13g2_slgcp_1.v
bench=tests/scan/scan_flush_tb.sv
for tool in yosys verilator sha256sum; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
inputs="$top_netlist $partition_netlist $cell_lib $pad_model $sram_models $clock_gate_model $bench"
for file in $inputs; do
  [ -s $file ] || fail "missing file: $file"
done
mkdir -p $work

# A chain is never longer than all scan flops together, which bounds the search.
cycles=$(cat $top_netlist $partition_netlist | grep -c '^ *sg13g2_sdf' || true)
[ "$cycles" -gt 0 ] || fail "no scan flops in $top_netlist and $partition_netlist"
echo "scan flops: $cycles"

# A build from the same inputs is reused, so that only the simulation reruns.
sha256sum $inputs > $work/inputs.new
if cmp -s $work/inputs.new $work/inputs.sha256 && [ -x $work/obj/Vscan_flush_tb ]; then
  echo "reusing the build in $work"
else
  rm -f $work/inputs.sha256

  # FLAT NETLIST
  # Cells take their functions from Liberty, except the clock gate, which
  # has none there. The SRAM macros are left out and their outputs held low,
  # because in shift every flop takes its scan input.
  cat > $work/flatten.ys <<EOF
read_liberty -ignore_miss_func $cell_lib
read_verilog $clock_gate_model
read_verilog $pad_model
read_verilog -lib -DFUNCTIONAL $sram_models
read_verilog $top_netlist
read_verilog $partition_netlist
hierarchy -check -top mahlab_rx
proc
flatten
delete t:RM_IHPSG13_*
setundef -undriven -zero
opt_clean
write_verilog -noattr $work/mahlab_rx_flat.v
EOF
  yosys -q -l $work/flatten.log $work/flatten.ys > /dev/null || fail "yosys failed, see $work/flatten.log"
  grep -m 10 'Driver-driver conflict' $work/flatten.log || true

  # SIMULATOR BUILD
  verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_flush_tb -Mdir $work/obj \
    $bench $work/mahlab_rx_flat.v > $work/verilator.log 2>&1 || fail "verilator failed, see $work/verilator.log"
  mv $work/inputs.new $work/inputs.sha256
fi

# SHIFT
$work/obj/Vscan_flush_tb +verilator+quiet +cycles=$cycles +tolerance=$tolerance | tee $work/flush.log || true
verdict=$(grep '^SCAN FLUSH ' $work/flush.log | tail -n 1)
[ -n "$verdict" ] || fail "the simulation stopped without a verdict, see $work/flush.log"
[ "$verdict" = "SCAN FLUSH PASS" ]
