#!/bin/bash
# Usage: check_selftest.sh PLACED_ODB, or check_selftest.sh --pads PLACED_TOP_ODB
set -u

level=rx_dsp
if [ "$1" = --pads ]; then
  level=mahlab_rx
  shift
fi
placed=$1
sdc=constraints/$level.func.sdc
work=build/flow/selftest
mkdir -p $work
openroad="openroad -exit -no_init -threads ${THREADS:-4}"
failures=0

# Run one check on a database and an SDC; expect the given outcome, and for
# a failure a FAIL line that matches the pattern given.
run_check() {
  local name=$1 script=$2 db=$3 constraints=$4 expected=$5 pattern=${6:-}
  LEVEL=$level DB=$db SDC_FILE=$constraints $openroad -log $work/$name.log scripts/$script.tcl > /dev/null 2>&1
  local status=$?
  if [ $expected = pass ] && [ $status -eq 0 ]; then
    echo "ok   $name: $script passes"
  elif [ $expected = fail ] && [ $status -ne 0 ] && grep -q "^FAIL.*$pattern" $work/$name.log; then
    echo "ok   $name: $script fails: $(grep -m1 "^FAIL.*$pattern" $work/$name.log)"
  else
    echo "BAD  $name: $script exit $status, expected $expected"
    failures=$((failures + 1))
  fi
}

# Write a damaged copy of the placed database.
damage() {
  local name=$1 edit=$2
  cat > $work/$name.tcl <<EOF
source flow/$level/setup.tcl
read_libraries slow
read_db $placed
set block [ord::get_db_block]
proc macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[\$inst getMaster] isBlock] && [string match "\${name}.*" [\$inst getName]]} { return \$inst }
  }
}
proc move {inst x y} {
  \$inst setPlacementStatus PLACED
  \$inst setLocation \$x \$y
  \$inst setPlacementStatus FIRM
}
$edit
write_db $work/$name.odb
EOF
  $openroad -log $work/$name.damage.log $work/$name.tcl > /dev/null 2>&1 || { echo "BAD  $name: damage script failed"; failures=$((failures + 1)); }
}

# PAD ORDER
# Two neighbouring pads swapped on the west side: each stays on its planned
# side, so only the comparison with the pad list can find it.
if [ $level = mahlab_rx ]; then
  run_check pads_baseline check_floorplan $placed $sdc pass
  damage pads_swapped '
set first [$block findInst u_pad_ring/u_pad_fe_data_6]
set second [$block findInst u_pad_ring/u_pad_fe_data_7]
lassign [$first getLocation] x y
move $first {*}[$second getLocation]
move $second $x $y'
  run_check pads_swapped check_floorplan $work/pads_swapped.odb $sdc fail 'in the pad list'
  if [ $failures -gt 0 ]; then
    echo "check_selftest: $failures pad cases went wrong"
    exit 1
  fi
  echo "check_selftest: pad cases pass"
  exit 0
fi

# BASELINE
run_check baseline_floorplan check_floorplan $placed $sdc pass
run_check baseline_constraints check_constraints $placed $sdc pass

# ILLEGAL MACROS
damage overlap 'move [macro u_smp_hi] {*}[[macro u_smp_lo] getLocation]'
run_check overlap check_floorplan $work/overlap.odb $sdc fail

damage off_grid 'lassign [[macro u_tb] getLocation] x y; move [macro u_tb] [expr {$x + 1}] $y'
run_check off_grid check_floorplan $work/off_grid.odb $sdc fail

damage outside_core 'lassign [[macro u_tb] getLocation] x y; move [macro u_tb] [expr {$x - 20000}] $y'
run_check outside_core check_floorplan $work/outside_core.odb $sdc fail

damage orientation 'set inst [macro u_smp_hi]; $inst setPlacementStatus PLACED; $inst setOrient MX; $inst setPlacementStatus FIRM'
run_check orientation check_floorplan $work/orientation.odb $sdc fail

# FLOORPLAN TARGETS
damage keepout 'odb::dbBlockage_destroy [lindex [$block getBlockages] 0]'
run_check keepout check_floorplan $work/keepout.odb $sdc fail

damage pin_side 'place_pin -pin_name smp_valid -layer Metal3 -location [list [ord::dbu_to_microns [[$block getDieArea] xMax]] 400.0] -pin_size {0.72 0.2} -force_to_die_boundary'
run_check pin_side check_floorplan $work/pin_side.odb $sdc fail

# UNCONNECTED SUPPLY
damage supply '[[macro u_coef_lo] findITerm VDD!] disconnect'
run_check supply check_floorplan $work/supply.odb $sdc fail

# CONSTRAINTS
printf 'source %s\nset_false_path -to [get_pins no_such_cell/D]\n' $sdc > $work/unmatched.sdc
run_check unmatched check_constraints $placed $work/unmatched.sdc fail

# A port without its delay fails, and passes again once a set_max_delay
# bounds it as an asynchronous input.
printf 'source %s\nunset_input_delay -clock clk_core [get_ports smp_valid]\n' $sdc > $work/unbounded.sdc
run_check unbounded check_constraints $placed $work/unbounded.sdc fail

cp $work/unbounded.sdc $work/bounded.sdc
printf 'set_max_delay 7.512 -ignore_clock_latency -from [get_ports smp_valid]\nset_false_path -hold -from [get_ports smp_valid]\n' >> $work/bounded.sdc
run_check bounded check_constraints $placed $work/bounded.sdc pass

damage unclocked 'foreach inst [$block getInsts] { if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { [$inst findITerm CLK] disconnect; break } }'
run_check unclocked check_constraints $work/unclocked.odb $sdc fail

if [ $failures -gt 0 ]; then
  echo "check_selftest: $failures cases went wrong"
  exit 1
fi
echo "check_selftest: pass"
