#!/bin/bash
# Correlates each level's hand-off timing models with its netlist and SPEF
# Usage: correlate_views.sh TABLE LIMIT_PS LEVEL FOLDER DATABASE [LEVEL FOLDER DATABASE ...]
# The top is timed with the partition's models from FOLDER/../rake_finger.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
table=$1
limit=$2
shift 2
corners="slow typ fast"

fail() {
  echo "views-correlate: FAIL, $1"
  exit 1
}

for tool in sta tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
(( $# >= 3 && $# % 3 == 0 )) || fail "give LEVEL FOLDER DATABASE for each level"
absolute() { echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"; }
table=$(absolute "$table")
mkdir -p "$(dirname "$table")"
rm -f "$table"
work=$(dirname "$table")/correlation
rm -rf "$work" && mkdir -p "$work"

header="Hand-off timing models against their netlists with SPEF, limit $limit ps"
measurements=()
while (( $# )); do
  level=$1
  folder=$(absolute "$2")
  database=$3
  shift 3
  [[ -d $folder ]] || fail "$folder missing"
  [[ -f $database ]] || fail "$database missing"
  header+=$'\n'"$level: $folder, written from $(absolute "$database") ($(date -r "$database" '+%Y-%m-%d %H:%M'))"
  partition=()
  [[ $level == rake_top ]] && partition=(PARTITION="$(dirname "$folder")/rake_finger")

  # The netlist sessions of the three corners side by side, then the models
  for side in netlist model; do
    sessions=()
    for corner in $corners; do
      out=$work/${level}_${corner}_$side.txt
      measurements+=("$out")
      (cd "$root" && env LEVEL=$level CORNER=$corner SIDE=$side FOLDER="$folder" WORK="$work" OUT="$out" \
        "${partition[@]}" timeout 30m sta -no_init -exit scripts/handoff/correlate_views.tcl) \
        > "$work/${level}_${corner}_$side.log" 2>&1 &
      sessions+=("$corner $!")
    done
    for session in "${sessions[@]}"; do
      read -r corner pid <<< "$session"
      log=$work/${level}_${corner}_$side.log
      if ! wait "$pid" || ! grep -q "^measured $level $corner $side: [1-9]" "$log"; then
        grep -m 1 "^FAIL" "$log" || tail -3 "$log"
        fail "$level $corner $side session, see $log"
      fi
    done
  done
done

tclsh "$root/scripts/handoff/compare_views.tcl" "$table" "$limit" "$header" "${measurements[@]}"
