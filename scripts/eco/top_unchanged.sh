#!/bin/bash
# The ECO's top database against the released one, byte for byte
# Usage: top_unchanged.sh DATABASE RELEASED
set -u
for file in "$1" "$2"; do
  [[ -f $file ]] || { echo "eco-top-unchanged: FAIL, $file missing"; exit 1; }
done
if cmp -s "$1" "$2"; then
  echo "eco-top-unchanged: pass, $1 is $2 byte for byte"
else
  echo "eco-top-unchanged: FAIL, $1 differs from $2"
  exit 1
fi
