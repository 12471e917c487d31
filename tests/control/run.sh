#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/control/test
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=$build/obj/control_registers_tb

cd "$root"
mkdir -p "$build"

# BUILD
# Without C++ optimization the build takes half as long, which outweighs the slower runs
verilator --binary --timing -j 2 --timescale 1ns/1ps --sched-zero-delay \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-UNUSEDSIGNAL \
  --top-module control_registers_tb --Mdir "$build/obj" -o control_registers_tb \
  tests/control/control_registers_tb.sv \
  rtl/control_registers.sv rtl/ahb_register_slave.sv rtl/start_crossing.sv rtl/status_crossing.sv \
  rtl/event_counters.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv "$cells" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# RUNS
# The slow engine clock (5 ns) makes the fabric side outrun the engine side of each handshake
"$bench" +seed=1 > "$build/nominal.log" 2>&1 &
nominal=$!
"$bench" +seed=2 +clk_period_ns=5.0 +skip_saturation > "$build/slow_clock.log" 2>&1 &
slow_clock=$!
nominal_status=0
slow_clock_status=0
wait "$nominal" || nominal_status=$?
wait "$slow_clock" || slow_clock_status=$?

passed=0
failed=0
for run in nominal slow_clock; do
  status=${run}_status
  if [ "${!status}" -eq 0 ] && grep -q "^control: [0-9]* passed, 0 failed" "$build/$run.log"; then
    passed=$((passed + 1))
    echo "$run: PASS"
  else
    failed=$((failed + 1))
    echo "$run: FAIL"
  fi
  grep -E "^(FAIL|START_PENDING|STATUS and|fabric reset sweep|control:)" "$build/$run.log" | head -20
done

# INJECTED FAULT
# One event pulse that the reference model does not count must make the run fail
if "$bench" +seed=1 +inject_extra_event +stop_on_failure > "$build/inject.log" 2>&1; then
  failed=$((failed + 1))
  echo "injected extra event: not detected"
elif grep -q "^FAIL .*COUNT 1 reads" "$build/inject.log"; then
  passed=$((passed + 1))
  echo "injected extra event: detected"
  grep -m 1 "^FAIL" "$build/inject.log"
else
  failed=$((failed + 1))
  echo "injected extra event: failed for another reason"
  grep -m 5 -E "FAIL|Error|Fatal" "$build/inject.log" || true
fi

echo "control: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
