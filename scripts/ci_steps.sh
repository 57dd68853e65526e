#!/usr/bin/env bash
# Runs the CI steps in order, prints a line per step and the closing count.
# Every step runs even after a failure, so one landing shows every miss.
set -uo pipefail

passed=0
failed=0
mkdir -p build/ci

while IFS='|' read -r name command; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  log="build/ci/${name}.log"
  start=$(date +%s)
  if bash -c "$command" >"$log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "$verdict $name ($(( $(date +%s) - start )) s)"
  if [[ $verdict == FAIL ]]; then
    tail -n 30 "$log" | sed 's/^/    /'
  fi
done < "${1:-scripts/ci_steps.txt}"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
