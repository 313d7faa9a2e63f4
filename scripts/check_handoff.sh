#!/bin/bash
# Checks a level's hand-off views
# Usage: check_handoff.sh LEVEL FOLDER DATABASE [PARTITION_FOLDER]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
folder=$2
database=$3
partition=${4:-}
failures=0

# The sessions below run in a work folder, so every path is made absolute.
absolute() { [[ -z $1 ]] || echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"; }
folder=$(absolute "$folder")
database=$(absolute "$database")
partition=$(absolute "$partition")

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

for tool in sta openroad; do
  command -v $tool > /dev/null || { echo "check_handoff $level: FAIL, $tool not found"; exit 1; }
done
[[ -f $database ]] || { echo "check_handoff $level: FAIL, $database missing"; exit 1; }

# Every view present and non-empty
corners="slow typ fast"
modes="func shift"
names="$level.gds $level.lef $level.v"
for corner in $corners; do names="$names ${level}_$corner.lib ${level}_$corner.spef"; done
for mode in $modes; do names="$names ${level}_$mode.sdc"; done
for name in $names; do
  [[ -s $folder/$name ]] || fail "$name: missing or empty"
done

# Liberty at its own corner: library name, voltage and temperature of the kit's corner
declare -A expected=([voltage,slow]=1.08 [voltage,typ]=1.20 [voltage,fast]=1.32
  [temperature,slow]=125 [temperature,typ]=25 [temperature,fast]=-40)
for corner in $corners; do
  lib=$folder/${level}_$corner.lib
  [[ -s $lib ]] || continue
  library=$(sed -n '1s/^library (\([^)]*\)).*/\1/p' "$lib")
  [[ $library == "${level}_$corner" ]] || fail "${level}_$corner.lib: library '$library', not ${level}_$corner"
  for field in voltage temperature; do
    value=$(sed -n "s/^ *nom_$field *: *\([-0-9.]*\);.*/\1/p" "$lib")
    if [[ -z $value ]]; then
      fail "${level}_$corner.lib: no nom_$field"
    elif ! awk -v a="$value" -v b="${expected[$field,$corner]}" 'BEGIN { exit !(a - b < 1e-6 && b - a < 1e-6) }'; then
      fail "${level}_$corner.lib: nom_$field $value, not ${expected[$field,$corner]} of $corner"
    fi
  done
done

# One extraction a corner, each named for the level
for corner in $corners; do
  spef=$folder/${level}_$corner.spef
  [[ -s $spef ]] || continue
  grep -q "^\*DESIGN \"$level\"" "$spef" || fail "${level}_$corner.spef: not a SPEF of $level"
done
for pair in "slow typ" "typ fast" "slow fast"; do
  read -r first second <<< "$pair"
  if [[ -s $folder/${level}_$first.spef && -s $folder/${level}_$second.spef ]] \
    && cmp -s "$folder/${level}_$first.spef" "$folder/${level}_$second.spef"; then
    fail "${level}_$first.spef and ${level}_$second.spef are the same"
  fi
done

grep -q "^module $level" "$folder/$level.v" 2> /dev/null || fail "$level.v: no module $level"

# The SDCs stand alone: no helper and no reference to it
for mode in $modes; do
  sdc=$folder/${level}_$mode.sdc
  [[ -s $sdc ]] || continue
  while IFS= read -r line; do
    fail "${level}_$mode.sdc: line $line"
  done < <(grep -n -E '^[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival|clock_arrival' "$sdc")
done

# Each SDC read back by plain sta on the netlist and the slow Liberty
# Errors, warnings and missing objects of a read-back log. The spare flops
# (flow/lib/spares.tcl) have their clock pins tied low, so check_setup's
# warning of unclocked register pins stands only when it lists a pin that
# is not a spare flop's CLK.
readback_problems() {
  awk '
    /^Warning: There are [0-9]+ unclocked register\/latch pins\./ { unclocked = $0; listing = 1; next }
    listing && /^  / {
      if ($1 !~ /^spare_[a-z0-9]+_[0-9]+_sdfrbpq_1\/CLK$/) { other = other " " $1 }
      next
    }
    { listing = 0 }
    tolower($0) ~ /^(error|warning)/ || /not found/ { print }
    END { if (other != "") print unclocked " Not spare flops:" other }
  ' "$1" | head -3
}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
libraries=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for master in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$folder/$level.v" 2> /dev/null | sort -u); do
  libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib")
done
[[ -n $partition ]] && libraries+=("$partition/rake_finger_slow.lib")
for mode in $modes; do
  sdc=$folder/${level}_$mode.sdc
  [[ -s $sdc && -s $folder/$level.v ]] || continue
  script=$work/read_$mode.tcl
  {
    for library in "${libraries[@]}"; do echo "read_liberty {$library}"; done
    echo "read_verilog {$folder/$level.v}"
    echo "link_design $level"
    echo "read_sdc {$sdc}"
    echo "check_setup -verbose"
    echo "puts \"read back: [llength [all_clocks]] clocks\""
  } > "$script"
  log=$folder/work/readback_$mode.log
  [[ -d $folder/work ]] || log=$work/readback_$mode.log
  (cd "$work" && sta -no_init -exit "$script") > "$log" 2>&1
  status=$?
  problems=$(readback_problems "$log")
  if [[ $status -ne 0 ]] || ! grep -q "^read back: [1-9]" "$log" || [[ -n $problems ]]; then
    fail "${level}_$mode.sdc: plain sta read-back ($log): ${problems:-exit $status}"
  fi
done

# The abstract's size is the database's outline
if [[ -s $folder/$level.lef ]]; then
  cat > "$work/outline.tcl" <<EOF
read_db {$database}
set box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts "outline [expr {double([\$box dx]) / \$dbu}] [expr {double([\$box dy]) / \$dbu}]"
EOF
  read -r _ width height < <(cd "$work" && openroad -no_init -exit "$work/outline.tcl" 2>&1 | grep "^outline ")
  read -r macro < <(sed -n 's/^MACRO \([^ ]*\).*/\1/p' "$folder/$level.lef")
  read -r _ lef_width _ lef_height _ < <(grep -m 1 -E '^ *SIZE ' "$folder/$level.lef")
  if [[ -z ${width:-} || -z ${lef_width:-} ]]; then
    fail "$level.lef: no outline or no SIZE to compare"
  elif [[ ${macro:-} != "$level" ]]; then
    fail "$level.lef: MACRO ${macro:-none}, not $level"
  elif ! awk -v w="$width" -v h="$height" -v lw="$lef_width" -v lh="$lef_height" \
    'BEGIN { d1 = w - lw; d2 = h - lh; exit !(d1 * d1 < 1e-6 && d2 * d2 < 1e-6) }'; then
    fail "$level.lef: SIZE $lef_width BY $lef_height, outline $width by $height"
  fi
fi

if [[ $failures -gt 0 ]]; then
  echo "check_handoff $level: FAIL, faults found in $folder: $failures"
  exit 1
fi
echo "check_handoff $level: PASS, $(echo $names | wc -w) views in $folder"
