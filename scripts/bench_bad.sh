#!/usr/bin/env bash
# Bench bad cases: each must make the bench fail with its own message
set -uo pipefail
cd "$(dirname "$0")/.."

bench=${1:-build/signoff-test/bench/obj/bench}
if [ ! -x "$bench" ]; then
  echo "bench-bad: no bench binary at $bench (make test builds it)"
  exit 1
fi
bench=$(realpath "$bench")

status=0
while IFS='|' read -r folder test message; do
  echo "bench-bad: playing $folder as test=$test"
  log=$(cd "tests/cases/$folder" && "$bench" +test="$test" +period_ns=8.51 2>&1)
  if grep -q "^BENCH PASS" <<< "$log"; then
    echo "bench-bad: $folder passed, but must fail"
    status=1
  elif ! grep "^BENCH FAIL" <<< "$log" | grep -q "$message"; then
    echo "bench-bad: $folder did not fail with \"$message\":"
    grep "^BENCH FAIL" <<< "$log" || tail -3 <<< "$log"
    status=1
  else
    echo "bench-bad: $folder failed as it must: $(grep -m1 '^BENCH FAIL' <<< "$log")"
  fi
done <<'CASES'
latency_bad|latency|a latency mark before the decision of the mark ahead of it
dense_slow|dense_workload|decision interval of
dense_lost|dense_workload|LOST_OBJECTS reads 1, over the limit of 0
CASES
exit $status
