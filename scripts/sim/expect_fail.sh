#!/bin/bash
# Runs a check on a bad input and passes only if it fails for the expected reason
# Usage: expect_fail.sh NAME LOG PATTERN COMMAND...
set -u
name=$1
log=$2
pattern=$3
shift 3
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "$name: MISS, the check passed on a bad input, see $log"
  exit 1
fi
if ! grep -q -E "$pattern" "$log"; then
  tail -5 "$log"
  echo "$name: MISS, the check failed for another reason, see $log"
  exit 1
fi
echo "$name: fails as it must ($(grep -m 1 -E "$pattern" "$log"))"
