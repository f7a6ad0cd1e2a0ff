#!/usr/bin/env bash
# Funchal-SDE timing of every mode and corner on an extracted database
set -uo pipefail

stage=${1:?name the database, as in 8_droute}
flow_dir=${FLOW_DIR:-build/flow}
threads=${CHECK_THREADS:-2}
# the corners that the stage times, as settings.tcl reads them
corners=${FLOW_CORNERS:-slow fast}
mkdir -p "$flow_dir/logs" "$flow_dir/reports"

# Time the three modes side by side, one corner at a time
failed=0
for corner in $corners; do
  pids=()
  for mode in func shift bist; do
    echo "checks: $stage $mode $corner"
    rm -f "$flow_dir/reports/${stage}_${mode}_$corner.tsv"
    env FLOW_THREADS=$threads CHECK_STAGE=$stage MODE=$mode CORNER=$corner \
      openroad -exit -no_init -no_splash -threads "$threads" flow/eco_check.tcl \
      > "$flow_dir/logs/check_${stage}_${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
done

# Fail on a session that stopped or left no report (four timing checks, slew and capacitance)
for corner in $corners; do
  for mode in func shift bist; do
    report=$flow_dir/reports/${stage}_${mode}_$corner.tsv
    if [ ! -s "$report" ] || [ "$(grep -c '^summary' "$report")" -ne 6 ]; then
      echo "checks: FAIL, no complete report for $stage $mode $corner (log $flow_dir/logs/check_${stage}_${mode}_$corner.log)"
      failed=1
    else
      grep '^summary' "$report" | sed "s/^summary/  $mode $corner/"
    fi
  done
done
exit $failed
