#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "flat_timing.tcl")
CORNER_FILES = {"slow": "SS", "fast": "FF"}

# The project's own bound on the balanced tree. Each slice's mean flop arrival lies within 60 ps
# of the top's mean flop arrival, late at the slow corner and early at the fast one.
OFFSET_BOUND_PS = 60.0

FIGURE = re.compile(r"^flat figure (\w+) (\S+)$")
PATH = re.compile(r"^flat path (setup|hold) (\S+) (\S+) (\S+) (\S+) (\S+)$")
CROSSING = re.compile(r"^flat crossing (setup|hold) (\S+) (in|out) (\S+) (\S+) (\S+)$")
CLOCK = re.compile(r"^flat clock (\S+) (\d+) (\S+) (\S+) (\S+)$")
FAILURE = re.compile(r"^flat FAIL (\w+): (.*)$")
DONE = re.compile(r"^flat done (\d+)$")
REQUIRED = ["leaf_instances", "slice_instances", "unannotated_drivers", "setup_wns_ps", "setup_tns_ps",
            "hold_wns_ps", "hold_tns_ps"]


def signoff_file(name, *parts):
    return os.path.join(ROOT, "build", "signoff", name, *parts)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default=signoff_file("engine-base", "layout", "final.v"))
    parser.add_argument("--top-spef-slow", default=signoff_file("engine-base", "parasitics", "SS.spef"))
    parser.add_argument("--top-spef-fast", default=signoff_file("engine-base", "parasitics", "FF.spef"))
    parser.add_argument("--top-module", default="allreduce_engine")
    parser.add_argument("--slice-netlist", default=signoff_file("slice-base", "layout", "final.v"))
    parser.add_argument("--slice-spef-slow", default=signoff_file("slice-base", "parasitics", "SS.spef"))
    parser.add_argument("--slice-spef-fast", default=signoff_file("slice-base", "parasitics", "FF.spef"))
    parser.add_argument("--slice-module", default="reduction_slice")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow", "engine", "engine.sdc"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--slice-clock", default="clk")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_FILES))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "levels", "flat"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


# The kit's clock gates time their clock arcs only when "(ENA) + (!ENA * SE)" holds. With scan_en
# held at 1 in shift, OpenSTA then drops the rising clock through the gates, and the gated flops
# lose their clock. A run-time copy of the flop libraries without that condition is read instead.
def flop_libraries(options):
    folder = os.path.join(os.path.abspath(options.work), "liberty")
    os.makedirs(folder, exist_ok=True)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    for corner in options.corners:
        for threshold in ("LVT", "RVT", "SLVT"):
            name = f"asap7sc7p5t_SEQ_{threshold}_{CORNER_FILES[corner]}_nldm_220123.lib"
            with open(os.path.join(kit, name)) as source:
                text = source.read()
            text = text.replace('when : "(ENA) + (!ENA * SE)";', "")
            with open(os.path.join(folder, name), "w") as copy:
                copy.write(text)
    return folder


def session(options, mode, corner):
    log = os.path.join(options.work, f"{mode}_{corner}.log")
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP_MODULE": options.top_module,
        "FLAT_TOP_NETLIST": os.path.abspath(options.top_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(getattr(options, f"top_spef_{corner}")),
        "FLAT_SLICE_MODULE": options.slice_module,
        "FLAT_SLICE_NETLIST": os.path.abspath(options.slice_netlist),
        "FLAT_SLICE_SPEF": os.path.abspath(getattr(options, f"slice_spef_{corner}")),
        "FLAT_SLICES": str(options.slices),
        "FLAT_SDC": os.path.abspath(options.sdc),
        "FLAT_CLOCK": options.clock,
        "FLAT_SLICE_CLOCK": options.slice_clock,
        "FLAT_REPORTS": os.path.abspath(options.work),
        "FLAT_SEQ_LIBRARIES": options.flop_libraries,
    })
    started = time.time()
    with open(log, "w") as output:
        try:
            finished = subprocess.run(["sta", "-no_splash", "-exit", SESSION], cwd=ROOT, env=environment,
                                      stdout=output, stderr=subprocess.STDOUT, timeout=options.timeout)
            code = finished.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return log, code, time.time() - started


def parse(log, code):
    result = {"figures": {}, "paths": [], "crossings": [], "clocks": {}, "problems": [], "done": False, "linked": True}
    if code != 0:
        result["problems"].append(f"sta ended with {code}, see {log}")
    with open(log) as text:
        for line in text:
            line = line.rstrip("\n")
            if not line.startswith("flat "):
                continue
            if match := FIGURE.match(line):
                result["figures"][match.group(1)] = number(match.group(2), line, result)
            elif match := PATH.match(line):
                result["paths"].append((match.group(1), number(match.group(2), line, result), *match.groups()[2:]))
            elif match := CROSSING.match(line):
                check, slice_name, direction, slack, start, end = match.groups()
                result["crossings"].append((check, slice_name, direction, number(slack, line, result), start, end))
            elif match := CLOCK.match(line):
                values = [number(value, line, result) for value in match.groups()[2:]]
                result["clocks"][match.group(1)] = (int(match.group(2)), *values)
            elif match := FAILURE.match(line):
                result["problems"].append(f"{match.group(1)}: {match.group(2)}")
            elif DONE.match(line):
                result["done"] = True
            else:
                result["problems"].append(f"unparsed line '{line}'")
    linked = not any(problem.startswith("link:") for problem in result["problems"])
    result["linked"] = linked
    if not result["done"]:
        result["problems"].append(f"the session stopped before its end, see {log}")
    elif code == 0 and linked:
        for name in REQUIRED:
            if name not in result["figures"]:
                result["problems"].append(f"no figure {name}")
    return result


def number(text, line, result):
    try:
        value = float(text)
    except ValueError:
        result["problems"].append(f"unparsed number in '{line}'")
        return float("nan")
    # OpenSTA gives 1e30 where nothing is constrained
    if abs(value) >= 1e29:
        result["problems"].append(f"nothing is timed in '{line}'")
    return value


def judge(options, mode, corner, result):
    problems = result["problems"]
    figures = result["figures"]
    for check in ("setup", "hold"):
        worst = figures.get(f"{check}_wns_ps")
        if worst is not None and worst < 0:
            problems.append(f"{check} slack {worst:.1f} ps, total {figures.get(f'{check}_tns_ps', 0):.1f} ps")
    for check, slice_name, direction, slack, start, end in result["crossings"]:
        if slack < 0:
            problems.append(f"{check} across {slice_name} ({direction}) {slack:.1f} ps from {start} to {end}")
    if options.slices == 0 or not result["linked"] or not result["done"]:
        return
    clocks = result["clocks"]
    if "top,flop" not in clocks:
        problems.append("no top flop is reached by the clock")
        return
    top_mean = clocks["top,flop"][2]
    for group, (count, least, mean, most) in clocks.items():
        place, kind = group.split(",") if "," in group else (group, "")
        if kind != "flop" or place == "top":
            continue
        offset = mean - top_mean
        if abs(offset) > OFFSET_BOUND_PS:
            problems.append(f"clock offset of {place} flops {offset:.1f} ps from the top's, over {OFFSET_BOUND_PS:.0f} ps")


def summary(options, mode, corner, result, seconds):
    figures = result["figures"]
    print(f"{mode} {corner} ({seconds:.0f} s)")
    for check in ("setup", "hold"):
        if f"{check}_wns_ps" in figures:
            print(f"  figure {check}_wns_ps {figures[f'{check}_wns_ps']:.1f}")
            print(f"  figure {check}_tns_ps {figures[f'{check}_tns_ps']:.1f}")
    for name in ("leaf_instances", "slice_instances", "unannotated_drivers", "floating_drivers", "load_seconds",
                 "timing_seconds", "crossing_seconds"):
        if name in figures:
            print(f"  figure {name} {figures[name]:.0f}")
    for check in ("setup", "hold"):
        for kind, slack, start, end, start_level, end_level in [path for path in result["paths"] if path[0] == check][:3]:
            print(f"  worst {check} {slack:.1f} ps {start} ({start_level}) to {end} ({end_level})")
    crossings = sorted(result["crossings"], key=lambda crossing: crossing[3])
    for check in ("setup", "hold"):
        mine = [crossing for crossing in crossings if crossing[0] == check]
        if mine:
            _, slice_name, direction, slack, start, end = mine[0]
            print(f"  worst {check} across a slice {slack:.1f} ps ({slice_name} {direction}) {start} to {end}")
        for _, slice_name, direction, slack, start, end in sorted(mine, key=lambda crossing: crossing[1:3]):
            print(f"    {check} {slice_name} {direction} {slack:.1f} ps")
    clocks = result["clocks"]
    side = "late" if corner == "slow" else "early"
    for group in sorted(clocks):
        count, least, mean, most = clocks[group]
        print(f"  clock {side} {group}: {count} pins, {least:.1f} / {mean:.1f} / {most:.1f} ps, skew {most - least:.1f} ps")
    if "top,flop" in clocks:
        top_mean = clocks["top,flop"][2]
        for group in sorted(clocks):
            if group.endswith(",flop") and group != "top,flop":
                print(f"  clock {side} offset {group.split(',')[0]} {clocks[group][2] - top_mean:+.1f} ps")
    for problem in result["problems"]:
        print(f"  FAIL {problem}")


def main():
    options = arguments()
    os.makedirs(options.work, exist_ok=True)

    # INPUTS
    missing = []
    files = [options.top_netlist, options.sdc]
    files += [getattr(options, f"top_spef_{corner}") for corner in options.corners]
    if options.slices > 0:
        files += [options.slice_netlist]
        files += [getattr(options, f"slice_spef_{corner}") for corner in options.corners]
    for path in files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(path)
    if missing:
        for path in missing:
            print(f"FAIL missing file {path}")
        print("FAIL flat timing: missing files")
        return 1

    # SESSIONS
    # One sta session for each mode and corner. OpenSTA mixes the latencies of corners loaded
    # together, and the port budgets' reference pins can't be set twice in one session.
    started = time.time()
    options.flop_libraries = flop_libraries(options)
    runs = [(mode, corner) for mode in options.modes for corner in options.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {run: pool.submit(session, options, *run) for run in runs}
    failures = 0
    for mode, corner in runs:
        log, code, seconds = futures[(mode, corner)].result()
        result = parse(log, code)
        judge(options, mode, corner, result)
        summary(options, mode, corner, result, seconds)
        failures += len(result["problems"])

    # VERDICT
    print(f"flat timing took {time.time() - started:.0f} s, logs and path reports in {options.work}")
    if failures:
        print(f"FAIL flat timing: {failures} problems")
        return 1
    print("PASS flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
