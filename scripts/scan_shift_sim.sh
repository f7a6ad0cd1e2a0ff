#!/usr/bin/env bash
# Scan shift simulation of the placed netlist in Icarus
set -euo pipefail

flow=${FLOW_DIR:-build/flow}
placed=${FLOW_PLACED:-5_place}
report=${1:-$flow/reports/$placed.rpt}
netlist=$flow/$placed.v
out=${SCAN_SIM_OUT:-build/scan_shift}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# take each chain's shift length from the placement report: a falling-edge flop at the head of a
# chain takes its bit in the cycle that scan_in changes, so it adds no shift cycle
lengths=()
for chain in 0 1 2 3; do
  flops=$(sed -n "s/^chain $chain: \([0-9]*\) flops (\([0-9]*\) on the falling edge).*/\1/p" "$report")
  falling=$(sed -n "s/^chain $chain: \([0-9]*\) flops (\([0-9]*\) on the falling edge).*/\2/p" "$report")
  if [ -z "$flops" ] || [ -z "$falling" ]; then
    echo "scan_shift: no length for chain $chain in $report"
    exit 1
  fi
  lengths+=("+length$chain=$((flops - falling))")
done
shift || true

# write the netlist from the placed database, unless SCAN_NETLIST names a later one
if [ -n "${SCAN_NETLIST:-}" ]; then
  netlist=$SCAN_NETLIST
else
  echo "scan_shift: writing $netlist"
  openroad -exit -no_init -no_splash flow/write_netlist.tcl > $out/write_netlist.log 2>&1
fi
if [ ! -s $netlist ]; then
  echo "scan_shift: no netlist $netlist"
  exit 1
fi

# compile with the kit's cell, pad and SRAM models
echo "scan_shift: compiling"
# the kit's cell models with a delay on flop outputs, for a netlist with a clock tree
models=$(scripts/cell_models.sh $out)
iverilog -g2012 -DFUNCTIONAL -o $out/scan_shift.vvp -s scan_shift_tb \
  tb/scan_shift_tb.v $netlist \
  $lib/sg13g2_stdcell/verilog/sg13g2_udp.v \
  "$models" \
  $lib/sg13g2_io/verilog/sg13g2_io.v \
  $lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $lib/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v > $out/compile.log 2>&1 || {
  tail -20 $out/compile.log
  exit 1
}

# shift through every chain and judge by the verdict line
echo "scan_shift: running with ${lengths[*]} $*"
timeout 1800 vvp -n $out/scan_shift.vvp "${lengths[@]}" "$@" | tee $out/scan_shift.log
grep -q "^scan_shift: PASS" $out/scan_shift.log
