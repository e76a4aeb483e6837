#!/usr/bin/env bash
# Runs each CI step to its end, then prints one closing count
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
for step in "$@"; do
  echo "=== $step"
  begin=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - begin )) s"
  else
    failed=$((failed + 1))
    failures="$failures $step"
    echo "=== $step FAILED in $(( $(date +%s) - begin )) s"
  fi
done

if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
