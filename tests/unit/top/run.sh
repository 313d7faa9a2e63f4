#!/bin/bash
# Builds and runs the top's unit benches, with output under build/top_rtl/unit
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/top_rtl/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
status=0

run_bench() {
  local name=$1
  local plusargs=$2
  shift 2
  local dir=$out/$name
  mkdir -p "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
      --Mdir "$dir/obj" --top-module "${name}_tb" -o "${name}_tb" "$@" \
      "$root/tests/unit/top/${name}_tb.sv" > "$dir/build.log" 2>&1; then
    echo "$name: build failed, see $dir/build.log"
    status=1
    return
  fi
  local run
  for run in ${plusargs:-plain}; do
    local log=$dir/${run#+case=}.log
    [[ $run == plain ]] && run=""
    (cd "$root" && timeout 300 "$dir/obj/${name}_tb" $run) > "$log" 2>&1
    local summary
    summary=$(grep -E "^[a-z]+: [0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
    echo "${summary:-$name: no result, see $log}${run:+ ($run)}"
    if [[ -z $summary || $summary != *" 0 failed" ]]; then
      status=1
    fi
  done
}

run_bench capture "" \
  "$root/rtl/top/time_base.sv" "$root/rtl/top/sample_capture.sv"

run_bench transform "" \
  "$root/rtl/common/clock_gate.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$root/rtl/top/hadamard_stage.sv" "$root/rtl/top/hadamard_transform.sv" \
  "$root/rtl/top/symbol_decision.sv" "$root/rtl/top/soft_bit_fifo.sv"

run_bench bridge "" \
  "$root/rtl/common/sync_2ff.sv" "$root/rtl/common/reset_sync.sv" \
  "$root/rtl/top/apb_bridge.sv" "$root/rtl/top/register_file.sv"

# the whole block against the reference model's cases
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
run_bench system "+case=workload +case=decode +case=converge +case=sequence" \
  -DFUNCTIONAL "$root"/rtl/common/*.sv "$root"/rtl/finger/*.sv "$root"/rtl/top/*.sv \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"

# the pairing bench again in four-state Icarus
if iverilog -g2012 -o "$out/capture/capture.vvp" -s capture_tb \
    "$root/rtl/top/time_base.sv" "$root/rtl/top/sample_capture.sv" \
    "$root/tests/unit/top/capture_tb.sv" > "$out/capture/icarus_build.log" 2>&1; then
  vvp -n "$out/capture/capture.vvp" > "$out/capture/icarus_run.log" 2>&1
  summary=$(grep -E "^capture: " "$out/capture/icarus_run.log" | tail -1)
  echo "icarus ${summary:-capture: no result}"
  [[ -n $summary && $summary == *" 0 failed" ]] || status=1
else
  echo "icarus capture: build failed"
  status=1
fi

# The whole block in four-state Icarus. Icarus cannot read the kit's cell
# file, so we take a run-time copy of the clock-gate cell without its timing
# checks.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" |
  sed -e '/specify/,/endspecify/d' \
      -e 's/^\twire delayed_GATE, delayed_SCE, delayed_CLK;/\twire delayed_GATE = GATE, delayed_SCE = SCE, delayed_CLK = CLK;/' \
  > "$out/sg13g2_slgcp_1.v"
if iverilog -g2012 -DFUNCTIONAL -o "$out/system/system.vvp" -s system_tb \
    "$root"/rtl/common/*.sv "$root"/rtl/finger/*.sv "$root"/rtl/top/*.sv \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$out/sg13g2_slgcp_1.v" "$cells/sg13g2_udp.v" \
    "$root/tests/unit/top/system_tb.sv" > "$out/system/icarus_build.log" 2>&1; then
  (cd "$root" && timeout 600 vvp -n "$out/system/system.vvp" +case=workload) > "$out/system/icarus_workload.log" 2>&1
  summary=$(grep -E "^system: " "$out/system/icarus_workload.log" | tail -1)
  echo "icarus ${summary:-system: no result} (+case=workload)"
  [[ -n $summary && $summary == *" 0 failed" ]] || status=1
else
  echo "icarus system: build failed"
  status=1
fi

exit $status
