#!/usr/bin/env bash
# Layout metrics against the pending list
set -uo pipefail

layout=${1:-}
[ -n "$layout" ] || { echo "metrics against pending: FAIL no layout given"; exit 1; }

# Run the metrics script through make
echo "metrics against pending: checking $layout"
output=$(make --no-print-directory check-metrics SCRIPTS_ODB="$layout" 2>&1)
status=$?
echo "$output" | grep '^metrics:'
if ! echo "$output" | grep -qE '^metrics: ([0-9]+ FAIL|all PASS)$'; then
  echo "metrics against pending: FAIL the metrics script did not finish (exit $status)"
  exit 1
fi

# Allow only the misses that stand in signoff/pending
# A figure line ends in its verdict, and its first word is the figure's key.
failed=0
for item in $(echo "$output" | awk '/^metrics: [a-z_]+ .* FAIL$/ { print $2 }'); do
  if grep -q "^$item " signoff/pending; then
    echo "metrics against pending: $item misses, as signoff/pending lists"
  else
    echo "metrics against pending: FAIL $item misses and is not pending"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1
echo "metrics against pending: PASS"
