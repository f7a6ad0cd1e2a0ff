#!/usr/bin/env bash
# Full sign-off of the final database and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW_DIR:-build/flow}
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RELEASE=1 runs the sign-off command with the release bars (--release), into build/signoff-release;
# the own checks then read that run's power and drop folders
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  bars=(--release --out build/signoff-release)
  run_dir=build/signoff-release
else
  bars=()
  run_dir=build/signoff/funchal
fi
mkdir -p build
passed=0
failed=0
missed=()

# run one check, keep its log, and count it
check() {
  local name=$1
  shift
  echo "full_signoff: $name"
  if "$@" > build/full_signoff_$name.log 2>&1; then
    passed=$((passed + 1))
    echo "full_signoff: $name passed"
  else
    failed=$((failed + 1))
    missed+=("$name")
    tail -3 build/full_signoff_$name.log
    echo "full_signoff: $name FAILED"
  fi
}

# the sign-off command on the final database, every check
# SIGNOFF_ARGS adds options of the sign-off command, such as -v (the command refuses --record beside --release)
read -r -a extra <<< "${SIGNOFF_ARGS:-}"
check signoff signoff run signoff/funchal.toml -D flow=$flow -j $jobs "${bars[@]}" "${extra[@]}"

# the own checks on the final netlist and database
check scan_shift env SCAN_NETLIST=$flow/final.v scripts/scan_shift_sim.sh $flow/reports/5_place.rpt
check reset_x scripts/reset_x_sim.sh $flow/final.v
check bist_gate env BIST_SIM_OUT=build/bist_gate_final scripts/bist_gate_sim.sh $flow/final.v
check ir_drop python3 scripts/ir_drop.py $run_dir/ir
check current_density python3 scripts/current_density.py $run_dir/ir --odb $flow/final.odb
check floorplan python3 scripts/check_floorplan.py $flow/final.odb flow/settings.tcl
check power_map python3 scripts/power_map.py $run_dir/power/instances.tsv $flow/final.def \
  --out build/power_map

echo "full_signoff: $passed passed, $failed failed${missed[*]:+: ${missed[*]}}"
test $failed = 0
