#!/usr/bin/env bash
# Gate-level BIST run of the bench in Icarus
set -uo pipefail

netlist=${1:-}
shift || true
out=${BIST_SIM_OUT:-build/bist_gate}
# On the slower of the build machines the run took 2,305 s alone on release-1.2's final netlist and
# did not finish in 2,400 s beside a layout run (eco2-2's netlist)
limit=${BIST_SIM_SECONDS:-4000}

fail() {
  echo "bist_gate: FAIL, $1"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref

# fail when an input is missing
[ -n "$netlist" ] || fail "no netlist given"
for file in "$netlist" tb/funchal_tb.sv tb/bist_gate_aux.v tests/cases/bist/stimulus.hex tests/cases/bist/expected.hex; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# compile the bench and the netlist with the kit's cell, pad and SRAM models
echo "bist_gate: compiling $netlist"
# the kit's cell models with a delay on flop outputs, for a netlist with a clock tree
models=$(scripts/cell_models.sh $out)
iverilog -g2012 -DFUNCTIONAL -o "$out/bist_gate.vvp" -s funchal_tb -s bist_gate_aux \
  tb/funchal_tb.sv tb/bist_gate_aux.v "$netlist" \
  $lib/sg13g2_stdcell/verilog/sg13g2_udp.v \
  "$models" \
  $lib/sg13g2_io/verilog/sg13g2_io.v \
  $lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $lib/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v > "$out/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/compile.log" | tail -20
  fail "compile error, see $out/compile.log"
}

# run the bench's BIST case with the test pins low, as the bench holds them
echo "bist_gate: running +test=bist $* (limit ${limit} s)"
start=$SECONDS
timeout "$limit" stdbuf -oL vvp -n "$out/bist_gate.vvp" +test=bist +period_ns=8.51 "$@" 2>&1 | tee "$out/bist_gate.log"
status=${PIPESTATUS[0]}
echo "bist_gate: simulation took $((SECONDS - start)) s"

# judge by the bench's own verdict, and by the BIST having run
[ "$status" -ne 124 ] || fail "time-out after ${limit} s"
[ "$status" -eq 0 ] || fail "simulator exit code $status"
if grep -q "BENCH FAIL" "$out/bist_gate.log"; then
  fail "$(grep -m1 "BENCH FAIL" "$out/bist_gate.log")"
fi
grep -q "^bist: done without fault" "$out/bist_gate.log" || fail "no BIST result in the log"
last=$(grep -v '^bist_gate: \|\$finish called at\|^$' "$out/bist_gate.log" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "the bench ended with '$last', not BENCH PASS"
echo "bist_gate: PASS, $(grep -m1 "^bist: bist_done rose" "$out/bist_gate.log" | sed 's/^bist: //')"
