#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "bist")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
REGIONS = ("top", "u_part0", "u_part1", "u_part2", "u_part3")

# a log line that means the session did not time what it was given
BAD_LINE = re.compile(r"^Error|^\[ERROR|\.spef line \d+|\bnot found\b|matched nothing")


def level_files(folder, corner):
    return Path(folder) / "layout" / "final.v", Path(folder) / "parasitics" / f"{CORNERS[corner]}.spef"


def run_session(mode, corner, files, out, timeout):
    report = out / f"{mode}_{corner}.txt"
    log = out / f"{mode}_{corner}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=str(report),
               TOP_NETLIST=str(files["top_netlist"]), PART_NETLIST=str(files["part_netlist"]),
               TOP_SPEF=str(files["top_spef"] or ""), PART_SPEF=str(files["part_spef"] or ""))
    try:
        with open(log, "w") as stream:
            status = subprocess.run(["sta", "-no_init", "-threads", "1", "-exit", "scripts/flat_timing.tcl"],
                                    env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return {}, [f"timed out after {timeout} s"], log
    problems = []
    if status != 0:
        problems.append(f"sta exited with {status}")
    bad = [line.strip() for line in log.read_text(errors="replace").splitlines() if BAD_LINE.search(line)]
    problems += bad[:3] + ([f"and {len(bad) - 3} more such lines"] if len(bad) > 3 else [])
    slacks = {}
    if not report.exists():
        problems.append("no slack report")
        return slacks, problems, log
    for line in report.read_text().splitlines():
        fields = line.split()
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
    return slacks, problems, log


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
    args = parser.parse_args()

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
    worst = {"setup": None, "hold": None}
    print(f"{'mode':8} {'corner':6} {'check':6} " + " ".join(f"{region:>8}" for region in REGIONS))
    for (mode, corner), (slacks, problems, log) in sorted(results.items()):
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
