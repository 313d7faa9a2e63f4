#!/bin/bash
# The unit bench on the partition's synthesized netlist: the project's own
# synthesis script, then Icarus with the kit's cell and SRAM models.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/finger/gate
mkdir -p "$build"
cd "$root"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
periods=${PERIODS:-3}

rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/rake_finger.json'))['files']))")
if ! env TMPDIR=/tmp DESIGN=rake_finger BUILD="$build" RTL="$rtl" PERIOD_NS=8.4771 BLACKBOXES="" \
     MACROS="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist" \
     yosys -q -c flow/lib/synth.tcl > "$build/synth.log" 2>&1; then
  echo "gate-level run: MISS (synthesis failed, see $build/synth.log)"
  exit 1
fi
echo "synthesized: $(tr '\n' ' ' < "$build/synth_cells.txt")"

# The netlist has no NUM_MULT parameter, so the bench instance loses its
# override. The bench still takes the RTL's default, which it needs for the
# sts_update latency.
sed '/^  rake_finger #($/,/^  ) dut ($/c\  rake_finger dut (' tests/unit/finger/finger_tb.sv > "$build/finger_tb_gate.sv"
mult=$(sed -n 's/^ *parameter int NUM_MULT = \([0-9]*\).*/\1/p' rtl/finger/rake_finger.sv)
if [ -z "$mult" ]; then
  echo "gate-level run: MISS (no NUM_MULT default found in rake_finger.sv)"
  exit 1
fi

if iverilog -g2012 -DFUNCTIONAL -s finger_tb -Pfinger_tb.PERIODS="$periods" -Pfinger_tb.NUM_MULT="$mult" -o "$build/gate.vvp" \
     "$build/synth.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
     "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
     "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$build/finger_tb_gate.sv" > "$build/build.log" 2>&1; then
  timeout 1500 vvp -n "$build/gate.vvp" > "$build/run.log" 2>&1
else
  echo "build failed" > "$build/run.log"
fi
grep "^NUM_MULT" "$build/run.log"
if tail -n 5 "$build/run.log" | grep -q "^UNIT PASS"; then
  echo "gate-level run: pass"
else
  echo "gate-level run: MISS (see $build/run.log)"
  exit 1
fi
