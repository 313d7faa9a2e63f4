#!/bin/bash
# Partition port budgets against rake_top's flat timing, from flat-timing's netlists and parasitics
# Usage: check_budgets.sh FLAT_TIMING OUT [CONFIGURATION]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
flat=$1
out=$2
configuration=${3:-signoff/rake_finger.toml}
cd "$root"
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt "$out"/*.txt "$out"/*.sdc
summary=$out/summary.txt
failures=()

fail() {
  echo "budgets: FAIL, $1" | tee -a "$summary"
  exit 1
}

echo "port budgets of $configuration in the flat timing of $flat" > "$summary"
for tool in sta python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in rake_finger.v rake_top.v rake_finger_slow.spef rake_finger_fast.spef rake_top_slow.spef rake_top_fast.spef; do
  [[ -f $flat/$file ]] || fail "$flat/$file missing, run make flat-timing"
done

# Budgets by mode and direction, a named entry ahead of "*"
python3 - "$configuration" > "$out/budgets.tcl" << 'EOF' || fail "could not read the budgets of $configuration"
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    configuration = tomllib.load(handle)
modes = [mode["name"] for mode in configuration["mode"]]
entries = configuration["timing"]["port"]
entries = [entry for entry in entries if entry["name"] != "*"] + [entry for entry in entries if entry["name"] == "*"]
print("set budgets {}")
for mode in modes:
    for direction in ("input", "output"):
        rows = [f"{{{entry['name']} {entry[direction + '_ns'][0]} {entry[direction + '_ns'][1]}}}"
                for entry in entries if direction + "_ns" in entry and mode in entry.get("modes", modes)]
        if not rows:
            sys.exit(f"no {direction} budget in mode {mode}")
        print(f"dict set budgets {mode} {direction} {{{' '.join(rows)}}}")
EOF

# One sta session a mode and corner, all four at once: setup at slow, hold at fast
sessions=()
for corner in slow fast; do
  for mode in func shift; do
    env CORNER=$corner MODE=$mode FLAT="$flat" REPORT="$out/${mode}_$corner" BUDGETS="$out/budgets.tcl" \
      timeout 1h sta -no_init -exit scripts/check_budgets.tcl > "$out/${mode}_$corner.log" 2>&1 &
    sessions+=("$mode $corner $!")
  done
done
for session in "${sessions[@]}"; do
  read -r mode corner pid <<< "$session"
  wait "$pid"
  log=$out/${mode}_$corner.log
  while read -r reason; do
    failures+=("$mode $corner: $reason")
  done < <(sed -n 's/^FAIL //p' "$log")
  line=$(grep -m 1 "^budgets $mode $corner: " "$log")
  if [[ -z $line ]]; then
    failures+=("$mode $corner: the session ended without a result, see $log")
    continue
  fi
  echo "$line" | tee -a "$summary"
  misses=$(grep -c "^MISS " "$log")
  if (( misses )); then
    worst=$(grep "^MISS " "$log" | awk '{ print $NF, $0 }' | sort -g | head -1 | cut -d " " -f 3-)
    failures+=("$mode $corner: $misses pins miss their budget, worst $worst, see $out/${mode}_$corner.rpt")
  fi
done

# Pins that miss, and each group's worst margin
for session in "${sessions[@]}"; do
  read -r mode corner pid <<< "$session"
  echo >> "$summary"
  grep "^MISS " "$out/${mode}_$corner.log" | sed "s/^MISS /$mode $corner: /" >> "$summary"
  [[ -f $out/${mode}_${corner}_groups.txt ]] && { echo; cat "$out/${mode}_${corner}_groups.txt"; } >> "$summary"
done

echo >> "$summary"
for reason in "${failures[@]}"; do
  echo "FAIL $reason" | tee -a "$summary"
done
if (( ${#failures[@]} )); then
  echo "budgets: FAIL, ${#failures[@]} findings, see $summary" | tee -a "$summary"
  exit 1
fi
echo "budgets: pass" | tee -a "$summary"
