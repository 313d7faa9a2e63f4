#!/bin/bash
# The top-level bench's decode run with rake_finger's NUM_MULT default changed in a copy of the RTL
# Usage: bench_mult.sh OUT NUM_MULT [PATCH]; a patch is applied to the copy after the change
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
count=$2
patch_file=${3:-}
name="bench NUM_MULT=$count${patch_file:+ with $(basename "$patch_file")}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

command -v verilator > /dev/null || { echo "$name: FAIL, verilator not found"; exit 1; }

# copy with the parameter default changed, and nothing else
copy=$out/copy
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$copy/"
finger=rtl/finger/rake_finger.sv
sed -i -E "s/^(  parameter int NUM_MULT = )[0-9]+$/\1$count/" "$copy/$finger"
grep -qx "  parameter int NUM_MULT = $count" "$copy/$finger" \
  || { echo "$name: FAIL, no NUM_MULT default found in $finger"; exit 1; }
changed=$(diff "$root/$finger" "$copy/$finger" | grep -c '^>')
others=$(diff -rq "$root/rtl" "$copy/rtl" | grep -vc "$finger")
if [[ $changed -gt 1 || $others -ne 0 ]]; then
  echo "$name: FAIL, the copy differs in more than the default"
  exit 1
fi
if [[ -n $patch_file ]] && ! patch -s -p1 -d "$copy" < "$patch_file"; then
  echo "$name: FAIL, $patch_file does not apply"
  exit 1
fi

rtl=()
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/rake_top.json"); do
  [[ -f $copy/$file ]] || { echo "$name: FAIL, $file missing"; exit 1; }
  rtl+=("$copy/$file")
done

# Unoptimized C++ builds in half a minute instead of five, and the run still
# takes only seconds.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$out/obj" --top-module rake_tb -o rake_tb "${rtl[@]}" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$root/tb/rake_tb.sv" > "$out/build.log" 2>&1; then
  grep "%Error" "$out/build.log" | head -5
  echo "$name: FAIL, build failed, see $out/build.log"
  exit 1
fi

# the bench reads tests/cases from the checkout's root
(cd "$root" && timeout 600 "$out/obj/rake_tb" +test=decode +period_ns=8.4771) > "$out/decode.log" 2>&1
code=$?
grep "^decode: results" "$out/decode.log"
if [[ $code -eq 0 ]] && grep -qx "BENCH PASS" "$out/decode.log" &&
   ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/decode.log"; then
  echo "$name: pass"
  exit 0
fi
grep "^ERROR\|BENCH FAIL\|%Error" "$out/decode.log" | head -5
echo "$name: FAIL (exit $code), see $out/decode.log"
exit 1
