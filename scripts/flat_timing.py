#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "bist")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
REGIONS = ("top", "u_part0", "u_part1", "u_part2", "u_part3")

# timer banner
BANNER = re.compile(r"^(OpenSTA \S+ \S+ Copyright \(c\) \d+, Parallax Software, Inc\.|"
                    r"License GPLv3: GNU GPL version 3 <http://gnu\.org/licenses/gpl\.html>|"
                    r"This is free software, and you are free to change and redistribute it|"
                    r"under certain conditions; type `show_copying' for details\.|"
                    r"This program comes with ABSOLUTELY NO WARRANTY; for details type `show_warranty'\.|)$")

MESSAGE = re.compile(r"^(Warning|Error|Critical|Fatal)\b|^\[(WARNING|ERROR|CRITICAL)")

CORE_CLOCK = r"clk_(?:core|gate_\w+|shift_\w+)"
SLOW_CLOCK = r"(?:clk_ring|tck)"
ALLOWED = (
    # The core clocks (8.68 ns) share no period with the ring (40 ns) or TAP (50 ns) clock within the
    # timer's cycle limit. The pairs are asynchronous, crossings.sdc bounds their crossings with
    # set_max_delay -ignore_clock_latency and drops their hold, and a crossing left without these still
    # shows in the slacks.
    ("Warning 1010, core against ring or TAP clock",
     re.compile(rf"^Warning 1010: No common period was found between clocks "
                rf"({CORE_CLOCK} and {SLOW_CLOCK}|{SLOW_CLOCK} and {CORE_CLOCK})\.$")),
)


# Every line of the log must be the banner or an allowed message. The reports hold the timer's own text,
# and only its messages there are judged.
def timer_lines(log, reports):
    allowed = collections.Counter()
    unexpected = collections.Counter()
    started = log.read_text(errors="replace").startswith("OpenSTA ")
    for path in [log] + reports:
        for line in path.read_text(errors="replace").splitlines():
            line = line.rstrip()
            if path == log and BANNER.match(line):
                continue
            if path != log and not MESSAGE.match(line):
                continue
            label = next((label for label, pattern in ALLOWED if pattern.match(line)), None)
            if label:
                allowed[label] += 1
            else:
                unexpected[line] += 1
    problems = [] if started else ["no timer banner, so the timer did not start"]
    problems += [f"unexpected timer line ({count} times): {line}" if count > 1 else f"unexpected timer line: {line}"
                for line, count in unexpected.most_common(5)]
    if len(unexpected) > 5:
        problems.append(f"and {len(unexpected) - 5} more distinct unexpected lines")
    return allowed, problems


def level_files(folder, corner):
    return Path(folder) / "layout" / "final.v", Path(folder) / "parasitics" / f"{CORNERS[corner]}.spef"


def run_session(mode, corner, files, out, timeout):
    report = out / f"{mode}_{corner}.txt"
    annotation = out / f"{mode}_{corner}.txt.annotation"
    paths = out / f"{mode}_{corner}.txt.paths"
    log = out / f"{mode}_{corner}.log"
    for path in (report, annotation, paths):
        path.unlink(missing_ok=True)
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=str(report),
               TOP_NETLIST=str(files["top_netlist"]), PART_NETLIST=str(files["part_netlist"]),
               TOP_SPEF=str(files["top_spef"] or ""), PART_SPEF=str(files["part_spef"] or ""))
    try:
        with open(log, "w") as stream:
            status = subprocess.run(["sta", "-no_init", "-threads", "1", "-exit", "scripts/flat_timing.tcl"],
                                    env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return {}, [f"timed out after {timeout} s"], collections.Counter(), log
    problems = []
    if status != 0:
        problems.append(f"sta exited with {status}")
    if not paths.exists():
        problems.append("no path report")
    allowed, unexpected = timer_lines(log, [path for path in (annotation, paths) if path.exists()])
    problems += unexpected
    slacks = {}
    if not report.exists():
        problems.append("no slack report")
        return slacks, problems, allowed, log
    for line in report.read_text().splitlines():
        fields = line.split() or [""]
        if fields[0] == "SLACK" and len(fields) == 4:
            slacks[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
        elif fields[0] == "UNANNOTATED" and len(fields) >= 2:
            if int(fields[1]) and (files["top_spef"] or files["part_spef"]):
                problems.append(f"{fields[1]} drivers of loaded nets have no parasitics, first {fields[2]}")
        elif fields[0] != "ENDPOINTS":
            problems.append(f"unparsed report line: {line}")
    checks = ("setup", "hold") if corner == "slow" else ("hold",)
    for check in checks:
        for region in ("all",) + REGIONS:
            if (check, region) not in slacks or slacks[(check, region)] is None:
                problems.append(f"no {check} slack for {region}")
    return slacks, problems, allowed, log


def main():
    parser = argparse.ArgumentParser(description="flat timing of grysbok_cal with its four partitions")
    parser.add_argument("--part", help="sign-off output folder of cal_partition")
    parser.add_argument("--top", help="sign-off output folder of grysbok_cal")
    parser.add_argument("--part-spef", help="partition parasitics in place of the folder's, {corner} for the corner")
    parser.add_argument("--synthesized", nargs=2, metavar=("PART_V", "TOP_V"),
                        help="time the synthesized netlists without parasitics; never a sign-off figure")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--check-log", metavar="LOG", help="only judge the lines of a saved session log")
    args = parser.parse_args()

    if args.check_log:
        log = Path(args.check_log)
        if not log.is_file():
            print(f"FAIL flat-timing: cannot run, {log} missing")
            return 1
        allowed, problems = timer_lines(log, [])
        for label, count in sorted(allowed.items()):
            print(f"allowed {count} x {label}")
        for problem in problems:
            print(f"  {problem}")
        if problems:
            print(f"FAIL flat-timing: {log} fails the timer line check")
            return 1
        print(f"PASS flat-timing: {log} has no unexpected timer lines")
        return 0

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    missing = []
    sessions = {}
    for mode in args.modes.split(","):
        for corner in CORNERS:
            if args.synthesized:
                part_spef = Path(args.part_spef.format(corner=CORNERS[corner])) if args.part_spef else None
                files = {"part_netlist": Path(args.synthesized[0]), "top_netlist": Path(args.synthesized[1]),
                         "part_spef": part_spef, "top_spef": None}
            else:
                part_netlist, part_spef = level_files(args.part, corner)
                top_netlist, top_spef = level_files(args.top, corner)
                if args.part_spef:
                    part_spef = Path(args.part_spef.format(corner=CORNERS[corner]))
                files = {"part_netlist": part_netlist, "top_netlist": top_netlist,
                         "part_spef": part_spef, "top_spef": top_spef}
            missing += [str(path) for path in files.values() if path is not None and not path.is_file()]
            sessions[(mode, corner)] = files
    if missing:
        for path in sorted(set(missing)):
            print(f"missing {path}")
        print("FAIL flat-timing: cannot run, input files missing")
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, mode, corner, files, out, args.timeout): (mode, corner)
                   for (mode, corner), files in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    failed = False
    allowed = collections.Counter()
    worst = {"setup": None, "hold": None}
    print(f"{'mode':8} {'corner':6} {'check':6} " + " ".join(f"{region:>8}" for region in REGIONS))
    for (mode, corner), (slacks, problems, session_allowed, log) in sorted(results.items()):
        allowed += session_allowed
        for check in ("setup", "hold"):
            if (check, "all") not in slacks:
                continue
            values = [slacks.get((check, region)) for region in REGIONS]
            print(f"{mode:8} {corner:6} {check:6} "
                  + " ".join(f"{value:8.3f}" if value is not None else f"{'-':>8}" for value in values))
            value = slacks[(check, "all")]
            if value is not None and (worst[check] is None or value < worst[check][0]):
                worst[check] = (value, mode, corner)
            if value is not None and value < 0.0:
                failed = True
        for problem in problems:
            print(f"  {mode} {corner}: {problem} (see {log})")
            failed = True

    for label, count in sorted(allowed.items()):
        print(f"allowed {count} x {label}")

    figures = []
    for check in ("setup", "hold"):
        if worst[check] is None:
            failed = True
            figures.append(f"{check} not measured")
        else:
            value, mode, corner = worst[check]
            figures.append(f"worst {check} {value:+.3f} ns ({mode}, {corner})")
    text = "; ".join(figures)
    if args.synthesized:
        print(f"FAIL flat-timing: {text}; synthesized netlists without parasitics, not a sign-off figure")
        return 1
    if failed:
        print(f"FAIL flat-timing: {text}")
        return 1
    print(f"PASS flat-timing: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
