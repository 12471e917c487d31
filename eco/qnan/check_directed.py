#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from float_add import BF16, FP32, element_sum  # noqa: E402
from gen_vectors import parse  # noqa: E402

CASE = re.compile(r"^CASE (\d+) (PASS|FAIL) ([0-9a-fxz]{8})_([0-9a-fxz]{8}) expected ([0-9a-f]{8}) // (.*)$")
ENGINE_ERROR = re.compile(r"ERROR peer \d+ chunk \d+ word \d+ element \d+ is ([0-9a-f]{8}), "
                          r"expected (7fc00000|00007fc0)$")
PASSES = 2


def base_result(fmt_code, child0, child1, host):
    """The sum under the base revision's rule, which quiets the first NaN and keeps its payload."""
    if fmt_code == 0:
        return element_sum(FP32, child0, child1, host)
    result = 0
    for shift in (0, 16):
        lanes = [(value >> shift) & 0xFFFF for value in (child0, child1, host)]
        result |= element_sum(BF16, *lanes) << shift
    return result


# SLICE BENCH

def read_slice_log(path, rows):
    """Return {case: [(verdict, upper, lower), ...]}, the bench verdict, and what makes the run unusable."""
    cases = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return cases, None, [f"{path}: {error.strerror}"]

    problems = []
    for line in lines:
        match = CASE.match(line)
        if not match:
            continue
        number = int(match.group(1))
        cases.setdefault(number, []).append(match.group(2, 3, 4))
        if not 1 <= number <= len(rows) or int(match.group(5), 16) != rows[number - 1][5]:
            problems.append(f"{path}: case {number} expects {match.group(5)}, which the vector file does not")
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if len(verdicts) != 1:
        problems.append(f"{path}: {len(verdicts)} verdict lines")
    counts = [len(cases.get(number, [])) for number in range(1, len(rows) + 1)]
    if sorted(cases) != list(range(1, len(rows) + 1)) or set(counts) != {PASSES}:
        problems.append(f"{path}: {sum(counts)} sums reported, {PASSES} for each of {len(rows)} cases expected")
    return cases, verdicts[0] if verdicts else None, problems


# ENGINE BENCH

def nan_payload_error(line):
    """True for a data error in which the engine gave a NaN with a payload where the canonical NaN was due."""
    match = ENGINE_ERROR.search(line)
    if not match:
        return False
    got, expected = int(match.group(1), 16), match.group(2)
    if expected == "7fc00000":
        return (got >> 23) & 0xFF == 0xFF and got & 0x7FFFFF != 0
    return got >> 16 == 0 and (got >> 7) & 0xFF == 0xFF and got & 0x7F != 0


def judge_engine(path, rows, expect_pass):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("- ")]
    except OSError as error:
        return [f"{path}: {error.strerror}"]

    problems = []
    if not any(line.startswith(f"{len(rows)} lines of special-value vectors from ") for line in lines):
        problems.append(f"{path}: the bench did not read the {len(rows)} lines of the vector file")
    errors = [line for line in lines if " ERROR " in line]
    last = lines[-1] if lines else ""
    if expect_pass:
        if last != "BENCH PASS" or errors:
            problems.append(f"{path}: {len(errors)} errors, last line '{last}'")
    else:
        if not last.startswith("BENCH FAIL") or not errors:
            problems.append(f"{path}: expected data errors and BENCH FAIL, last line '{last}'")
        problems += [f"{path}: not a NaN payload error: {line}" for line in errors if not nan_payload_error(line)]
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Judge the base and revision runs of the directed NaN vectors")
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--base", required=True, help="slice bench log of the base RTL")
    parser.add_argument("--revision", required=True, help="slice bench log of the patched RTL")
    parser.add_argument("--engine-base", required=True, help="engine bench log of the base RTL")
    parser.add_argument("--engine-revision", required=True, help="engine bench log of the patched RTL")
    args = parser.parse_args(argv)

    rows = parse(args.vectors)
    labels = [line.split("// ", 1)[1] for line in Path(args.vectors).read_text().splitlines()
              if line and not line.startswith("//")]
    base, base_bench, problems = read_slice_log(args.base, rows)
    revision, revision_bench, more = read_slice_log(args.revision, rows)
    problems += more
    if problems:
        print("\n".join(problems))
        print("eco-qnan: FAIL, a run did not complete")
        return 1

    # TABLE OF CASES
    errors = []
    differing = 0
    print(f"{'case':>4}  {'base':<13} {'revision':<13} {'expected':<8}  vector")
    for number, (row, label) in enumerate(zip(rows, labels), 1):
        _, fmt_code, child0, child1, host, expected = row
        payload = base_result(fmt_code, child0, child1, host)
        if payload != expected:
            differing += 1

        # Both 32-bit halves carry the case, so each must show the base rule or the canonical NaN.
        for verdict, upper, lower in base[number]:
            if upper != lower or int(lower, 16) != payload:
                errors.append(f"case {number}: base gives {upper}_{lower}, its rule {payload:08x}")
        for verdict, upper, lower in revision[number]:
            if verdict != "PASS":
                errors.append(f"case {number}: revision gives {upper}_{lower}, expected {expected:08x}")

        base_verdict = "FAIL" if any(verdict == "FAIL" for verdict, *_ in base[number]) else "PASS"
        revision_verdict = "FAIL" if any(verdict == "FAIL" for verdict, *_ in revision[number]) else "PASS"
        if payload != expected and base_verdict != "FAIL":
            errors.append(f"case {number}: base passes where its NaN rule differs")
        print(f"{number:>4}  {base_verdict} {base[number][0][2]:<8} {revision_verdict} {revision[number][0][2]:<8} "
              f"{expected:08x}  {label}")

    base_failures = sum(1 for sums in base.values() if any(verdict == "FAIL" for verdict, *_ in sums))
    revision_passes = sum(1 for sums in revision.values() if all(verdict == "PASS" for verdict, *_ in sums))
    print(f"slice: base fails {base_failures} of {len(rows)} cases ({differing} differ under its NaN rule), "
          f"revision passes {revision_passes} of {len(rows)}, each case run {PASSES} times")
    if differing == 0:
        errors.append("no case tells the revisions apart")
    if base_bench != "BENCH FAIL" or revision_bench != "BENCH PASS":
        errors.append(f"slice bench: base ends in {base_bench}, revision in {revision_bench}")

    engine_errors = judge_engine(args.engine_base, rows, False) + judge_engine(args.engine_revision, rows, True)
    if not engine_errors:
        print("engine, special run with +canonical_nan: the base fails on NaN payloads alone, the revision passes")
    errors += engine_errors

    if errors:
        print("\n".join(errors))
        print("eco-qnan: FAIL")
        return 1
    print("eco-qnan: PASS, the base fails and the revision passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
