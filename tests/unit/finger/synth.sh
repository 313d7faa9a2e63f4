#!/bin/bash
# Trial synthesis of rake_finger at NUM_MULT 5, 8 and 12 with the SRAMs as
# Liberty black boxes; prints the mapped cell count of each.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/finger/synth
mkdir -p "$build"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export TMPDIR=/tmp
status=0

for mult in ${MULTS:-5 8 12}; do
  cat > "$build/synth_$mult.ys" <<SCRIPT
read_liberty -lib $lib
read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_slang --ignore-assertions -G NUM_MULT=$mult $root/rtl/finger/*.sv $root/rtl/common/clock_gate.sv $root/rtl/common/sram_bank.sv $root/rtl/common/sram_user_state.sv $root/rtl/common/sram_walsh.sv
hierarchy -check -top rake_finger
synth -top rake_finger -flatten
dfflibmap -liberty $lib
abc -liberty $lib -D 8477
opt_clean -purge
stat -liberty $lib
SCRIPT
  if yosys -q -l "$build/synth_$mult.log" -s "$build/synth_$mult.ys" > /dev/null 2>&1; then
    cells=$(grep -E "^ +[0-9]+ +cells$" "$build/synth_$mult.log" | tail -1 | awk '{print $1}')
    area=$(grep -i "Chip area" "$build/synth_$mult.log" | tail -1 | awk '{print $NF}')
    flops=$(grep -E "sg13g2_df|sg13g2_sdf" "$build/synth_$mult.log" | awk '{s += $1} END {print s}')
    echo "NUM_MULT=$mult: $cells cells, $flops flip-flops, area $area um2"
  else
    echo "NUM_MULT=$mult: synthesis failed (see $build/synth_$mult.log)"
    status=1
  fi
done
exit $status
