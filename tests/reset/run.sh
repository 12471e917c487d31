#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?work folder}
slice=${2:?slice netlist}
engine=${3:-}
mkdir -p "$work"

# BROKEN COPIES
# In the slice the transmit clock gate loses its flush, in the top the transmit valid its reset
python3 "$root/tests/reset/break_flush.py" "$slice" "$work/slice.v" --start u_gate_tx.u_icg.ENA \
  --work "$work" || exit 1
cases=(slice)
declare -A runs=([slice]="$work/slice.v" )
declare -A expected=([slice]="^FAIL u_gate_tx.u_icg.ENA: x at cycle")
if [ -n "$engine" ]; then
  python3 "$root/tests/reset/break_flush.py" "$engine" "$work/engine.v" --start trn_tx_tvalid \
    --block "$slice" --work "$work" || exit 1
  cases+=(engine)
  runs[engine]="$work/engine.v $slice"
  expected[engine]="^FAIL trn_tx_tvalid: x at cycle"
fi

# RUNS
declare -A pids
for case in "${cases[@]}"; do
  # shellcheck disable=SC2086
  python3 "$root/scripts/reset_four_state.py" ${runs[$case]} --work "$work/$case" > "$work/$case.log" 2>&1 &
  pids[$case]=$!
done

passed=0
failed=0
for case in "${cases[@]}"; do
  status=0
  wait "${pids[$case]}" || status=$?
  if [ "$status" -ne 0 ] && tail -n 1 "$work/$case.log" | grep -q "^FAIL$" \
      && grep -q "${expected[$case]}" "$work/$case.log"; then
    echo "$case: failed as expected"
    passed=$((passed + 1))
  else
    echo "$case: not caught (status $status), see $work/$case.log"
    failed=$((failed + 1))
  fi
done
echo "reset-four-state-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
