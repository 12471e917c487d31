#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:?work folder}")
slice_db=$(realpath -m "${2:?slice database}")
top_db=$(realpath -m "${3:?top database with placed slices}")
slice_signoff=$(realpath -m "${4:?sign-off output of the slice, with layout/final.v and parasitics/SS.spef and FF.spef}")
slice_netlist=$slice_signoff/layout/final.v
slice_slow=$slice_signoff/parasitics/SS.spef
slice_fast=$slice_signoff/parasitics/FF.spef
mkdir -p "$work"
cd "$root"
passed=0
failed=0

# A test passes when the command's status is as expected and its output has the pattern
check() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "pass $name"
    passed=$((passed + 1))
  elif [ "$expected" = pass ] && [ $status -eq 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: status $status, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# A baseline whose output must show one pattern and none of the others, whatever its status
baseline() {
  local name=$1 pattern=$2 unwanted=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  if grep -q -- "$pattern" "$work/$name.log" && ! grep -E -q -- "$unwanted" "$work/$name.log"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: '$pattern' is missing or '$unwanted' is shown, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

alone() {
  python3 scripts/flat_timing.py --top-netlist "$slice_netlist" --top-module reduction_slice \
    --top-spef-slow "$slice_slow" --top-spef-fast "$slice_fast" --slices 0 --sdc flow/slice/slice.sdc "$@"
}

fake() {
  python3 scripts/flat_timing.py --top-netlist "$work/fake/fake_engine.v" --top-module fake_engine \
    --top-spef-slow "$work/fake/fake_engine.spef" --top-spef-fast "$work/fake/fake_engine.spef" \
    --slice-netlist "$slice_netlist" --slice-spef-slow "$slice_slow" --slice-spef-fast "$slice_fast" \
    --slices 1 --sdc flow/slice/slice.sdc "$@"
}

levels() {
  openroad -python -exit scripts/level_figures.py "$@"
}

# FLAT TIMING, ONE LEVEL
check alone pass "^PASS flat timing" alone --work "$work/alone"
check missing_spef fail "^FAIL missing file" alone --top-spef-slow "$work/none.spef" --work "$work/missing_spef"

# The first twenty nets of the slow SPEF left out
awk '/^\*D_NET/ {nets++; skip = nets <= 20} skip {if (/^\*END/) skip = 0; next} {print}' "$slice_slow" \
  > "$work/gapped.spef"
check gapped_spef fail "FAIL parasitics: .* loaded drivers lack parasitics" \
  alone --top-spef-slow "$work/gapped.spef" --modes func --corners slow --work "$work/gapped_spef"

check negative_slack fail "FAIL setup slack -" \
  alone --sdc tests/levels/tight.sdc --modes func --corners slow --work "$work/negative_slack"
check broken_sdc fail "FAIL the session stopped before its end" \
  alone --sdc tests/levels/broken.sdc --modes func --corners slow --work "$work/broken_sdc"

# FLAT TIMING, A FAKE TOP WITH ONE SLICE
mkdir -p "$work/fake"
python3 tests/levels/fake_top.py "$slice_netlist" --clock-buffers 4 \
  --verilog "$work/fake/fake_engine.v" --spef "$work/fake/fake_engine.spef"
# The fake top has no hold repair of its own, so only its clock, links and parasitics must be clean
baseline fake_balanced "clock late offset u_slice_0" "FAIL (clock offset|link|parasitics|the session)" \
  fake --modes func --work "$work/fake_balanced"

python3 tests/levels/fake_top.py "$slice_netlist" --clock-buffers 0 \
  --verilog "$work/fake/unbalanced.v" --spef "$work/fake/unbalanced.spef"
check fake_unbalanced fail "FAIL clock offset of u_slice_0 flops" \
  fake --top-netlist "$work/fake/unbalanced.v" --top-spef-slow "$work/fake/unbalanced.spef" \
  --top-spef-fast "$work/fake/unbalanced.spef" --modes func --work "$work/fake_unbalanced"

check fake_crossing fail "FAIL setup across u_slice_0 (in)" \
  fake --sdc tests/levels/tight.sdc --modes func --corners slow --work "$work/fake_crossing"

sed 's/^module reduction_slice /module reduction_slice_renamed /' "$slice_netlist" > "$work/renamed.v"
check unlinked fail "FAIL link: fake_engine does not link" \
  fake --slice-netlist "$work/renamed.v" --modes func --corners slow --work "$work/unlinked"
check slice_count fail "FAIL link: 1 instances of reduction_slice, not 2" \
  fake --slices 2 --modes func --corners slow --work "$work/slice_count"

# Report parsing, on a session log with a figure that is no number and a line of no known form
sed -e 's/^flat figure setup_wns_ps .*/flat figure setup_wns_ps twelve/' -e '$a flat figure' \
  "$work/alone/func_slow.log" > "$work/doctored.log"
check unparsed fail "unparsed number in 'flat figure setup_wns_ps twelve'" python3 -c "
import sys
sys.path.insert(0, 'scripts')
import flat_timing
problems = flat_timing.parse('$work/doctored.log', 0)['problems']
print('\n'.join(problems))
sys.exit(1 if any('unparsed line' in problem for problem in problems) else 0)"

# LEVEL FIGURES
levels_log=$work/levels.log
levels --slice-db "$slice_db" --top-db "$top_db" > "$levels_log" 2>&1
echo "level figures on the given databases: $(tail -n 1 "$levels_log")"

check missing_database fail "^FAIL missing file" levels --slice-db "$work/none.odb" --top-db "$top_db"

check dense_slice fail "^FAIL slice utilization" levels --slice-db "$slice_db" --top-db "$top_db" --utilization-target 30

openroad -python -exit tests/levels/bad_databases.py slvt "$slice_db" "$work/slice_slvt.odb" > /dev/null 2>&1
check slvt_slice fail "^FAIL slice SLVT share" levels --slice-db "$work/slice_slvt.odb" --top-db "$top_db"

openroad -python -exit tests/levels/bad_databases.py slvt "$top_db" "$work/top_slvt.odb" > /dev/null 2>&1
check slvt_top fail "^FAIL top SLVT share" levels --slice-db "$slice_db" --top-db "$work/top_slvt.odb"

openroad -python -exit tests/levels/bad_databases.py channel "$top_db" "$work/channel.odb" > /dev/null 2>&1
check wide_channel fail "^FAIL channels and strips: north channel 3" levels --slice-db "$slice_db" --top-db "$work/channel.odb"

openroad -python -exit tests/levels/bad_databases.py unplaced "$top_db" "$work/unplaced.odb" > /dev/null 2>&1
check unplaced_top fail "^FAIL all-level cells" levels --slice-db "$slice_db" --top-db "$work/unplaced.odb"
openroad -python -exit tests/levels/bad_databases.py sparse "$slice_db" "$work/sparse.odb" > /dev/null 2>&1
check cells_bound fail "^FAIL all-level cells: .* outside 149000 to 336000" \
  levels --slice-db "$work/sparse.odb" --top-db "$work/unplaced.odb"

echo "levels-test: $passed passed, $failed failed"
[ $failed -eq 0 ]
