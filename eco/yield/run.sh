#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/eco/yield
tree=${1:?usage: run.sh TREE, a patched copy of the checkout}
cases=$root/tests/cases/yield_picks.txt

cd "$root"
mkdir -p "$build"
[ -f "$tree/.patched" ] || { echo "$tree is not a patched copy"; exit 1; }

# CASE FILE
python3 model/gen_pick_cases.py --check "$cases" || exit 1
count=$(grep -c '^case ' "$cases")

# DIRECTED BENCH
# The base RTL has no low flags, so its build leaves their ports out
build_pick() {
  local name=$1 source=$2 define=$3
  verilator --binary --timing -j 2 -Wno-fatal --top-module transmit_pick_tb $define \
    -Mdir "$build/$name" -o transmit_pick_tb \
    eco/yield/transmit_pick_tb.sv "$source/credit_counters.sv" "$source/issue_scheduler.sv" \
    > "$build/$name.build.log" 2>&1
}

build_pick pick_base rtl "" || { tail -20 "$build/pick_base.build.log"; echo "base pick bench: build FAIL"; exit 1; }
build_pick pick_yield "$tree/rtl" "+define+YIELD_PORTS" ||
  { tail -20 "$build/pick_yield.build.log"; echo "yield pick bench: build FAIL"; exit 1; }

# Each run's verdict counts its cases: all must pass, or for the base against the revision, all must fail
pick_run() {
  local name=$1 bench=$2 column=$3 want_failed=$4 status=0 summary
  timeout 60 "$build/$bench/transmit_pick_tb" "+cases=$cases" "+expect=$column" > "$build/$name.log" 2>&1 ||
    status=$?
  summary=$(grep -E '^transmit_pick: [0-9]+ passed, [0-9]+ failed$' "$build/$name.log")
  grep -E '^(case |  )' "$build/$name.log" | sed "s/^/$name: /"
  if [ "$want_failed" = all ]; then
    want="transmit_pick: 0 passed, $count failed"
  else
    want="transmit_pick: $count passed, 0 failed"
  fi
  if [ $status -eq 0 ] && [ "$summary" = "$want" ] && ! grep -qE '%Error|Assertion failed' "$build/$name.log"; then
    echo "$name: as expected ($summary)"
    return 0
  fi
  echo "$name: NOT as expected (exit $status, '${summary:-no summary}', wanted '$want')"
  return 1
}

failed=0

# LOW FLAG PROOF
# low_flag_proof.sv holds the flag's first form (the counter's next value compared) and the patch's form (the
# three low bits added); the SAT proof must pass, and must fail with the seeded fault WRONG_SUM.
low_proof() {
  yosys -p "read_verilog -sv $1 eco/yield/low_flag_proof.sv; hierarchy -top low_flag_proof; proc; flatten; opt;
    sat -prove equal 1 -verify -show-inputs" > "$build/low_proof$1.log" 2>&1
}
if low_proof "" && grep -q 'SUCCESS' "$build/low_proof.log"; then
  echo "low flag proof: PASS (both forms equal for every input)"
else
  echo "low flag proof: FAIL ($build/low_proof.log)"; failed=1
fi
if ! low_proof -DWRONG_SUM && grep -q 'model found: FAIL' "$build/low_proof-DWRONG_SUM.log"; then
  echo "low flag proof, seeded fault WRONG_SUM: fails as it should"
else
  echo "low flag proof, seeded fault WRONG_SUM: NOT refused ($build/low_proof-DWRONG_SUM.log)"; failed=1
fi

pick_run base_against_yield pick_base yield all || failed=1
pick_run base_against_base pick_base base none || failed=1
pick_run yield_against_yield pick_yield yield none || failed=1

# ENGINE BENCH ON THE REVISION
# Sign-off's bench group, run from the copy so that it reads the revision's RTL, and the workload's ratio against
# the goal of 2.25 cycles a flit
report=$build/signoff-bench/report.json
rm -f "$report"
(cd "$tree" && signoff run signoff/engine.toml -D variant=yield --only bench -j 2 --out "$build/signoff-bench") \
  > "$build/signoff_bench.log" 2>&1
grep -E '^(PASS|FAIL|figures)' "$build/signoff_bench.log"
python3 - "$report" <<'CHECK' || failed=1
import json, sys
try:
    report = json.load(open(sys.argv[1]))
    status = report["checks"]["bench"]["status"]
    cycles = report["figures"]["bench_allreduce_cycles"]
    flits = report["figures"]["bench_allreduce_flits"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"bench: no verdict or figures in {sys.argv[1]} ({error})")
ratio = cycles / flits
print(f"bench: {status}, workload {cycles:.0f} cycles for {flits:.0f} flits, {ratio:.3f} a flit (goal 2.25)")
sys.exit(0 if status == "pass" and ratio <= 2.25 else 1)
CHECK

if [ $failed -eq 0 ]; then
  echo "eco-yield-test: PASS"
else
  echo "eco-yield-test: FAIL"
fi
exit $failed
