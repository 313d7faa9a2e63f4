#!/bin/bash
# Four-state Icarus run of rake_top that fails on any unknown control output after reset
# Usage: fourstate.sh OUT [PATCH]; with a patch the run takes a patched copy of rtl/
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
patch_file=${2:-}
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "fourstate: FAIL, $tool not found"; exit 1; }
done

source_root=$root
if [[ -n $patch_file ]]; then
  source_root=$out/copy
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -r "$root/rtl" "$source_root/"
  if ! patch -s -p1 -d "$source_root" < "$patch_file"; then
    echo "fourstate: FAIL, $patch_file does not apply"
    exit 1
  fi
fi

rtl=()
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/rake_top.json"); do
  [[ -f $source_root/$file ]] || { echo "fourstate: FAIL, $source_root/$file missing"; exit 1; }
  rtl+=("$source_root/$file")
done

# Icarus cannot read the kit's cell file, so we take a run-time copy of the
# clock-gate cell with its timing checks removed.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" |
  sed -e '/specify/,/endspecify/d' \
      -e 's/^\twire delayed_GATE, delayed_SCE, delayed_CLK;/\twire delayed_GATE = GATE, delayed_SCE = SCE, delayed_CLK = CLK;/' \
  > "$out/sg13g2_slgcp_1.v"
grep -q "delayed_CLK = CLK" "$out/sg13g2_slgcp_1.v" \
  || { echo "fourstate: FAIL, could not take the clock-gate cell from $cells/sg13g2_stdcell.v"; exit 1; }

if ! iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" "${rtl[@]}" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$out/sg13g2_slgcp_1.v" "$cells/sg13g2_udp.v" \
    "$root/tests/own/fourstate_tb.sv" > "$out/build.log" 2>&1; then
  tail -5 "$out/build.log"
  echo "fourstate: FAIL, build failed, see $out/build.log"
  exit 1
fi

timeout 900 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
code=$?
grep "^FAIL" "$out/run.log" | head -5
summary=$(grep -E "^fourstate: [0-9]+ passed, [0-9]+ failed" "$out/run.log" | tail -1)
if [[ $code -ne 0 || -z $summary ]]; then
  echo "fourstate: FAIL, the run stopped without a result (exit $code), see $out/run.log"
  exit 1
fi
grep "^fourstate: [0-9]* cycles" "$out/run.log"
echo "$summary"
[[ $summary == *" 0 failed" ]]
