#!/bin/bash
# ============================================================================
# run_all.sh
# Runs every unit bench and reports each verdict
# ============================================================================
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

status=0
for unit in front control detect jacobi music; do
  start=$(date +%s)
  if tests/unit/$unit/run.sh > "build/unit_$unit.log" 2>&1; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  echo "$verdict $unit $(( $(date +%s) - start )) s (build/unit_$unit.log)"
done

exit $status
