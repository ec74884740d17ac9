#!/usr/bin/env bash
# Runs each named make target in turn, goes on after a failure, and closes
# with one summary line. Exits 1 if any target failed. RUN_CHECKS_ARGS goes
# to every make call.
set -u

passed=0
failed=0
failures=()

for target in "$@"; do
  echo "=== make $target"
  start=$(date +%s)
  # shellcheck disable=SC2086
  if make --no-print-directory ${RUN_CHECKS_ARGS:-} "$target"; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== $target FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed targets: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
