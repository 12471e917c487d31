#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?work folder}
netlist=${2:?netlist}
mkdir -p "$work"

# BROKEN COPIES
for fault in tie bypass enable; do
  python3 "$root/tests/scan/break_chain.py" "$netlist" "$work/$fault.v" --fault "$fault" --work "$work" || exit 1
done

# RUNS
declare -A pids
for fault in tie bypass enable; do
  python3 "$root/scripts/scan_flush.py" "$work/$fault.v" --work "$work/$fault" > "$work/$fault.log" 2>&1 &
  pids[$fault]=$!
done

# Each copy must fail, with the reason its fault calls for
declare -A expected=(
  [tie]="^FAIL chain 1 is tied to 0"
  [bypass]="^FAIL coverage: 1 of [0-9]* scan flops on no chain"
  [enable]="^FAIL chain 1: .*bits wrong"
)
passed=0
failed=0
for fault in tie bypass enable; do
  status=0
  wait "${pids[$fault]}" || status=$?
  if [ "$status" -ne 0 ] && tail -n 1 "$work/$fault.log" | grep -q "^FAIL$" \
      && grep -q "${expected[$fault]}" "$work/$fault.log"; then
    echo "$fault: failed as expected"
    passed=$((passed + 1))
  else
    echo "$fault: not caught (status $status), see $work/$fault.log"
    failed=$((failed + 1))
  fi
done
echo "scan-flush-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
