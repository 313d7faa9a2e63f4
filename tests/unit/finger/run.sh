#!/bin/bash
# Unit runs of rake_finger: Verilator at NUM_MULT 5, 8 and 12, the same run
# recomputed by the reference model, rst_n in mid-traffic, a four-state Icarus
# run with that reset, and runs that must fail: a corrupted expectation, a
# corrupted trace, a decision one cycle late, a second decision while the
# update is busy and a weight update that writes one cycle early.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/finger/unit
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
periods=${PERIODS:-6}

# stand-in for the kit's clock-gate cell, kept out of the repository
cat > "$build/slgcp_model.sv" <<'MODEL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic open_q;
  always_latch begin
    if (!CLK)
      open_q = GATE | SCE;
  end
  assign GCLK = CLK & open_q;
endmodule
MODEL

sources=(
  "$root"/rtl/finger/*.sv
  "$root"/rtl/common/clock_gate.sv
  "$root"/rtl/common/sram_bank.sv
  "$root"/rtl/common/sram_user_state.sv
  "$root"/rtl/common/sram_walsh.sv
  "$build/slgcp_model.sv"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$root/tests/unit/finger/finger_tb.sv"
)

status=0

verilate() {
  local name=$1
  shift
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -j 3 --top-module finger_tb -GPERIODS="$periods" "$@" \
    --Mdir "$build/obj_$name" -o finger_sim "${sources[@]}" > "$build/verilate_$name.log" 2>&1
}

# expect a pass, or with a second argument a failure
judge() {
  local name=$1 log=$2 want=${3:-pass}
  if [ "$want" = pass ] && tail -n 5 "$log" | grep -q "^UNIT PASS"; then
    echo "$name: pass"
  elif [ "$want" = fail ] && grep -q "^UNIT FAIL" "$log"; then
    echo "$name: fails as it must"
  else
    echo "$name: MISS (see $log)"
    status=1
  fi
}

for mult in 5 8 12; do
  if verilate "$mult" -GNUM_MULT="$mult"; then
    timeout 600 "$build/obj_$mult/finger_sim" +trace > "$build/run_$mult.log" 2>&1
    grep "^NUM_MULT" "$build/run_$mult.log"
  else
    echo "build failed" > "$build/run_$mult.log"
  fi
  judge "verilator NUM_MULT=$mult" "$build/run_$mult.log"
done

timeout 600 "$build/obj_8/finger_sim" +corrupt > "$build/run_corrupt.log" 2>&1
judge "corrupted expectation" "$build/run_corrupt.log" fail

# the same beats and updates from the reference model
for mult in 5 12; do
  grep "^BEAT\|^UPDATE\|^SLOT" "$build/run_$mult.log" | cmp -s - <(grep "^BEAT\|^UPDATE\|^SLOT" "$build/run_8.log") \
    && echo "NUM_MULT=$mult trace equals NUM_MULT=8: pass" \
    || { echo "NUM_MULT=$mult trace equals NUM_MULT=8: MISS"; status=1; }
done
if python3 "$root/tests/unit/finger/model_check.py" "$build/run_8.log" > "$build/model_check.log" 2>&1; then
  echo "model check: pass ($(tail -1 "$build/model_check.log"))"
else
  echo "model check: MISS (see $build/model_check.log)"
  status=1
fi
sed '0,/^BEAT -\?[1-9]/s/^BEAT \(-\?[0-9]*\)/BEAT 9\1/' "$build/run_8.log" > "$build/run_8_corrupt.log"
if python3 "$root/tests/unit/finger/model_check.py" "$build/run_8_corrupt.log" > /dev/null 2>&1; then
  echo "model check on a corrupted trace: MISS (passed)"
  status=1
else
  echo "model check on a corrupted trace: fails as it must"
fi

# rst_n in period 2, slot 5, after the write-back; three periods follow
reset_at=$(( (2 * 64 + 5) * 384 + 330 ))
if verilate reset -GPERIODS=3 -GRESET_AT=$reset_at; then
  timeout 600 "$build/obj_reset/finger_sim" > "$build/run_reset.log" 2>&1
else
  echo "build failed" > "$build/run_reset.log"
fi
judge "reset in mid-traffic" "$build/run_reset.log"

# the assertions must fire
for case in late:-GDECISION_DELAY=769 second:-GSECOND_DECISION=1; do
  name=${case%%:*}
  if verilate "$name" -GPERIODS=2 "${case#*:}" && timeout 600 "$build/obj_$name/finger_sim" > "$build/run_$name.log" 2>&1; then
    :
  fi
  if grep -q "Assertion failed" "$build/run_$name.log"; then
    echo "assertion on a $name decision: fires as it must"
  else
    echo "assertion on a $name decision: MISS"
    status=1
  fi
done

# four-state run with the reset: no unknown control output after either reset
if iverilog -g2012 -DFUNCTIONAL -s finger_tb -Pfinger_tb.PERIODS=3 -Pfinger_tb.RESET_AT=$reset_at \
     -o "$build/finger_icarus.vvp" "${sources[@]}" > "$build/icarus_build.log" 2>&1; then
  timeout 1200 vvp -n "$build/finger_icarus.vvp" > "$build/run_icarus.log" 2>&1
else
  echo "build failed" > "$build/run_icarus.log"
fi
judge "icarus four-state" "$build/run_icarus.log"

# A copy of the weight update that leaves the combine one component early, so
# its writes start a cycle early. sum_before_write must stop it. The same build
# then runs on past the assertion, as the mutants check sees the RTL, and the
# bench must fail it on the sts_update latency alone.
early=$build/early_write
mkdir -p "$early"
sed "s/(shift_component == 3'd7)/(shift_component == 3'd6)/" "$root/rtl/finger/finger_weight_update.sv" \
  > "$early/finger_weight_update.sv"
if [ "$(diff "$root/rtl/finger/finger_weight_update.sv" "$early/finger_weight_update.sv" | grep -c '^>')" != 1 ]; then
  echo "early-write copy: MISS (the substitution did not change exactly one line)"
  status=1
fi
for index in "${!sources[@]}"; do
  if [ "${sources[$index]}" = "$root/rtl/finger/finger_weight_update.sv" ]; then
    sources[$index]=$early/finger_weight_update.sv
  fi
done

for mult in 5 8 12; do
  name=early_$mult
  if verilate "$name" -GPERIODS=2 -GNUM_MULT="$mult"; then
    timeout 600 "$build/obj_$name/finger_sim" > "$build/run_${name}_assert.log" 2>&1
    timeout 600 "$build/obj_$name/finger_sim" +verilator+error+limit+100000 > "$build/run_$name.log" 2>&1
  else
    echo "build failed" | tee "$build/run_${name}_assert.log" > "$build/run_$name.log"
  fi
  if grep -q "Assertion failed.*sum_before_write" "$build/run_${name}_assert.log"; then
    echo "early write at NUM_MULT=$mult: sum_before_write fires as it must"
  else
    echo "early write at NUM_MULT=$mult: sum_before_write MISS (see $build/run_${name}_assert.log)"
    status=1
  fi
  if grep -q "^UNIT FAIL" "$build/run_$name.log" && grep -q "sts_update [0-9]* cycles after dec_valid, expected" "$build/run_$name.log"; then
    echo "early write at NUM_MULT=$mult: $(grep -m 1 -o "sts_update [0-9]* cycles after dec_valid, expected [0-9]*" "$build/run_$name.log"), fails as it must"
  else
    echo "early write at NUM_MULT=$mult: latency MISS (see $build/run_$name.log)"
    status=1
  fi
done

exit $status
