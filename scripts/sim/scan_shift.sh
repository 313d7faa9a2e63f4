#!/bin/bash
# Shift simulation of every scan chain of a placed level, against the lengths in its chain list
# Usage: scan_shift.sh LEVEL OUT [short|cut]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
out=$2
fault=${3:-}
build=${BUILD:-build}
name="scan-shift-$level${fault:+ ($fault)}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
mkdir -p "$out"

fail() {
  echo "$name: FAIL, $1"
  exit 1
}

for tool in openroad tclsh iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

levels=$level
[[ $level == rake_top ]] && levels="rake_finger rake_top"
for each in $levels; do
  for file in "$build/$each/place.odb" "$build/$each/scan_chains.txt"; do
    [[ -f $file ]] || fail "$file missing"
  done
  cp "$build/$each/scan_chains.txt" "$out/${each}_chains.txt"
done

# Faults, both in chain 1 of the level under test: the chain list loses its
# first flop (short), or the middle flop's scan input is left open (cut).
chains=$out/${level}_chains.txt
first_flop=$(awk '/^chain 1 /{on = 1; next} /^chain /{on = 0} on && !/ lockup$/ && !/ scan_in\[/ {print $1; exit}' "$chains")
middle_flop=$(awk '/^chain 1 /{on = 1; next} /^chain /{on = 0} on && !/ lockup$/ && !/ scan_in\[/ {flops[n++] = $1} END {print flops[int(n / 2)]}' "$chains")
case $fault in
  short)
    drop=$first_flop awk '
      /^chain 1 / { $6 = $6 - 1; on = 1; print; next }
      /^chain / { on = 0 }
      on && $1 == ENVIRON["drop"] && !done { done = 1; next }
      { print }' "$build/$level/scan_chains.txt" > "$chains"
    echo "chain list with $first_flop taken out of chain 1"
    ;;
  cut) ;;
  "") ;;
  *) fail "unknown fault $fault" ;;
esac

# netlists from the placed databases
netlists=()
for each in $levels; do
  cut=()
  [[ $fault == cut && $each == "$level" ]] && cut=(CUT="$middle_flop")
  env DATABASE="$build/$each/place.odb" NETLIST="$out/$each.v" "${cut[@]}" \
    openroad -no_init -exit -threads 1 scripts/sim/write_netlist.tcl > "$out/netlist_$each.log" 2>&1 \
    || fail "could not write the netlist of $each, see $out/netlist_$each.log"
  grep "left open" "$out/netlist_$each.log"
  netlists+=("$out/$each.v")
done

# expected lengths, and as many chains as the netlist has scan inputs
lengths=()
if [[ $level == rake_top ]]; then
  lengths=("$out/rake_finger_chains.txt")
fi
tclsh scripts/sim/chain_lengths.tcl "$out/lengths.hex" "$chains" "${lengths[@]}" > "$out/lengths.log" 2>&1 \
  || { cat "$out/lengths.log"; fail "could not read the chain lists"; }
count=$(wc -l < "$out/lengths.hex")
width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$out/$level.v")
[[ -n $width ]] || fail "no scan_in bus in the netlist of $level"
if [[ $count -ne $((width + 1)) ]]; then
  fail "the chain list gives $count chains, the netlist has $((width + 1)) scan inputs"
fi

defines=()
[[ $level == rake_top ]] && defines=(-DTOP)
if ! iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s scan_shift_tb -Pscan_shift_tb.CHAINS="$count" \
    -o "$out/scan_shift.vvp" "${netlists[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/own/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  grep -i "error" "$out/build.log" | head -5
  fail "build failed, see $out/build.log"
fi

timeout 1800 vvp -n "$out/scan_shift.vvp" +lengths="$out/lengths.hex" > "$out/run.log" 2>&1
code=$?
grep "^chain\|^FAIL" "$out/run.log"
summary=$(grep -E "^scan_shift: [0-9]+ passed, [0-9]+ failed" "$out/run.log" | tail -1)
[[ $code -eq 0 && -n $summary ]] || fail "the run stopped without a result (exit $code), see $out/run.log"
echo "$name: ${summary#scan_shift: }"
[[ $summary == *" 0 failed" ]]
