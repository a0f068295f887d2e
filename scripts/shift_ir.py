#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SUPPLY_V = 1.2
# 2% at 1.25 times the workload's power is 1.6% at its power, shared between the levels
LIMIT_PCT = {"partition": 1.0, "top": 0.6}
TOTAL_LIMIT_PCT = 1.6
ANNOTATED_MIN_PCT = 95.0
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
TYPICAL = "typ_1p20V_25C"
LEVEL_NAMES = {"partition": "cal_partition", "top": "grysbok_cal"}
SIGNOFF_DROP = re.compile(r"(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most [\d.]+\), [\d.eE+-]+ mV at \S+ \([-\d.]+, [-\d.]+\)")


def level_files(folder):
    return Path(folder) / "layout" / "final.odb", Path(folder) / "parasitics" / f"{TYPICAL}.spef"


def sources_of(config):
    with open(config, "rb") as stream:
        power = tomllib.load(stream).get("power", {})
    found = power.get("sources", {})
    if set(found) != {"VDD", "VSS"}:
        raise ValueError(f"{config} gives [power] sources for {sorted(found)}, not VDD and VSS")
    return {net: " ".join("{" + " ".join(str(value) for value in point) + "}" for point in points)
            for net, points in found.items()}


def signoff_drops(folder, level):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return {}, [f"{level}: {error}"]
    if not isinstance(report, dict) or report.get("name") != LEVEL_NAMES[level]:
        return {}, [f"{level}: {path} is not a sign-off run of {LEVEL_NAMES[level]}"]
    check = report.get("checks", {}).get("ir") if isinstance(report.get("checks"), dict) else None
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        return {}, [f"{level}: {path} has no ir check"]
    drops = {}
    problems = []
    names = set()
    for item in check["items"]:
        name = item.get("name", "") if isinstance(item, dict) else ""
        names.add(name)
        if not name.startswith("drop/"):
            continue
        match = SIGNOFF_DROP.fullmatch(str(item.get("text", "")))
        if match:
            drops[name.removeprefix("drop/")] = float(match[1])
        else:
            problems.append(f"{level}: unparsed ir item {name}: {item.get('text')!r}")
    problems += [f"{level}: {path} gives no drop/{net}" for net in ("VDD", "VSS") if f"drop/{net}" not in names]
    return drops, problems


# The two levels' drops add on each rail, so each workload's sum is held to the whole 1.6%.
def judge_sums(workload, figures_of):
    worst = None
    failed = False
    problems = []
    for net in ("VDD", "VSS"):
        missing = [level for level in LIMIT_PCT if net not in figures_of.get(level, {})]
        if missing:
            problems.append(f"{workload} {net}: no figure of the {' and the '.join(missing)}, so no sum")
            failed = True
            continue
        part = figures_of["partition"][net]
        top = figures_of["top"][net]
        total = part + top
        over = total > TOTAL_LIMIT_PCT
        failed |= over
        worst = max(worst or 0.0, total)
        print(f"{workload:10} {net}: partition {part:.3f}% + top {top:.3f}% = {total:.3f}% "
              f"(limit {TOTAL_LIMIT_PCT:g}%){' OVER' if over else ''}")
    return (None if problems else worst), failed, problems


def session(name, out, timeout, settings, step):
    out.mkdir(parents=True, exist_ok=True)
    report = out / f"{step}.txt"
    log = out / f"{step}.log"
    settings = {**settings, "IR_STEP": step, "IR_POWER_FILE": settings.get("IR_POWER_FILE", out / "power.tsv")}
    report.unlink(missing_ok=True)
    env = dict(os.environ, IR_REPORT=str(report), IR_OUT=str(out), **{key: str(value) for key, value in settings.items()})
    problems = []
    try:
        with open(log, "w") as stream:
            status = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", "scripts/shift_ir.tcl"], env=env,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return {}, [f"{name}: timed out after {timeout} s"]
    if status != 0:
        problems.append(f"{name}: openroad exited with {status} (see {log})")
    text = log.read_text(errors="replace")
    bad = re.findall(r"^(?:\[ERROR.*|Error.*|\[WARNING PSM-\d+\].*|\[INFO PSM-0073\].*|.*\.spef line \d+.*)$", text, re.M)
    problems += [f"{name}: {line}" for line in bad[:3]]
    result = {}
    if report.exists():
        for line in report.read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "POWER":
                result["power"] = float(fields[1])
            elif fields and fields[0] == "UNSUPPLIED" and int(fields[1]) > 0:
                problems.append(f"{name}: {fields[1]} cells ({1e3 * float(fields[2]):.3f} mW) have supply pins on no net, "
                                "so their current is not counted")
    if step == "solve":
        if not report.exists() or "SOLVED VSS" not in report.read_text():
            problems.append(f"{name}: the grid was not solved (see {log})")
        return result, problems
    if "power" not in result:
        problems.append(f"{name}: no power in the report (see {log})")
    block = re.search(r"^ANNOTATION BEGIN\n(.*?)^ANNOTATION END", text, re.M | re.S)
    counts = {}
    if block:
        for line in block[1].splitlines():
            if match := re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line):
                counts[match[1]] = counts.get(match[1], 0) + int(match[2])
            elif line.strip():
                problems.append(f"{name}: unparsed annotation line: {line.strip()}")
    total = sum(counts.values())
    if not total:
        problems.append(f"{name}: no activity annotation report")
    else:
        result["annotated_pct"] = 100.0 * (total - counts.get("unannotated", 0)) / total
    return result, problems


def worst_drop(out, net):
    path = out / f"{net}.voltage.csv"
    if not path.exists():
        return None
    worst = None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if not row.get("Instance"):
                continue
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    return worst


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the scan shift workload at both levels, "
                                     "and the sum of the levels' drops in both workloads")
    parser.add_argument("--part", help="sign-off output folder of cal_partition")
    parser.add_argument("--top", help="sign-off output folder of grysbok_cal")
    parser.add_argument("--part-odb", help="partition database in place of the folder's; parasitics then estimated")
    parser.add_argument("--top-odb", help="top database in place of the folder's; parasitics then estimated")
    parser.add_argument("--activity", help="SAIF or VCD of the block's shift simulation")
    parser.add_argument("--scope", help="the block's instance in the activity file")
    parser.add_argument("--part-activity", help="SAIF or VCD of the partition's own shift simulation")
    parser.add_argument("--part-scope", help="the partition's instance in that file")
    parser.add_argument("--vectorless", action="store_true", help="no activity file; never a sign-off figure")
    parser.add_argument("--config", default="signoff/grysbok_cal.design.toml")
    parser.add_argument("--levels", default="partition,top")
    parser.add_argument("--workloads", default="functional,shift",
                        help="functional takes both levels' figures from their sign-off runs; shift is solved here")
    parser.add_argument("--out", default="build/checks/shift_ir")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    levels = args.levels.split(",")
    workloads = args.workloads.split(",")
    out = Path(args.out)
    estimates = []
    if set(workloads) - {"functional", "shift"} or set(levels) - set(LIMIT_PCT):
        print(f"FAIL shift-ir: cannot run, unknown workload or level in {args.workloads} {args.levels}")
        return 1

    # functional drops of both levels, from their sign-off runs
    functional = {}
    functional_problems = []
    if "functional" in workloads:
        for level, folder in (("partition", args.part), ("top", args.top)):
            if folder is None:
                functional_problems.append(f"{level}: no sign-off folder (--part, --top) for the functional drops")
                continue
            functional[level], found = signoff_drops(folder, level)
            functional_problems += found
    if "shift" not in workloads:
        worst, failed, found = judge_sums("functional", functional)
        for problem in functional_problems + found:
            print(f"  {problem}")
        figures = f"functional both levels {worst:.3f}% (limit {TOTAL_LIMIT_PCT:g}%)" if worst is not None else "no figure"
        print(f"FAIL shift-ir: {figures}; shift workload left out, not a sign-off figure")
        return 1

    # inputs
    inputs = {}
    for level, folder, override in (("partition", args.part, args.part_odb), ("top", args.top, args.top_odb)):
        if level not in levels:
            continue
        if override:
            inputs[level] = (Path(override), None)
            estimates.append(f"{level} parasitics estimated from placement")
        else:
            inputs[level] = level_files(folder)
    missing = [str(path) for pair in inputs.values() for path in pair if path is not None and not path.is_file()]
    if args.vectorless:
        estimates.append("input activity 0.5 with no simulation")
    elif args.part_activity and "top" not in levels:
        missing += [] if Path(args.part_activity).is_file() else [args.part_activity]
    elif not args.activity or not args.scope:
        missing.append("the shift activity file and its scope (--activity, --scope)")
    elif not Path(args.activity).is_file():
        missing.append(args.activity)
    if missing:
        for path in missing:
            print(f"missing {path}")
        print("FAIL shift-ir: cannot run, input files missing")
        return 1
    try:
        sources = sources_of(args.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL shift-ir: cannot run, {error}")
        return 1

    def activity_for(level, copy=None):
        if args.vectorless:
            return {"IR_ACTIVITY": "", "IR_SCOPE": ""}
        if level == "top":
            return {"IR_ACTIVITY": args.activity, "IR_SCOPE": args.scope}
        if copy is None:
            return {"IR_ACTIVITY": args.part_activity, "IR_SCOPE": args.part_scope or ""}
        return {"IR_ACTIVITY": args.activity, "IR_SCOPE": f"{args.scope}/{copy}"}

    def files_for(level):
        odb, spef = inputs[level]
        return {"IR_ODB": odb, "IR_SPEF": spef or ""}

    problems = list(functional_problems)
    drops = {}
    copy_power = {}

    # shift power of each partition copy, then the grid of the partition at the copy that draws most
    if "partition" in levels or "top" in levels:
        if "partition" not in inputs:
            print("FAIL shift-ir: the top needs the partition's database for its copies' power")
            return 1
        copies = [None] if (args.vectorless or (args.part_activity and not args.activity)) else list(PARTITIONS)
        clock = {"IR_CLOCK_PORT": "clk", "IR_CLOCK_PERIOD": "43.40"}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(session, f"partition {copy or 'alone'}", out / f"power_{copy or 'partition'}", args.timeout,
                                   {**files_for("partition"), **activity_for("partition", copy), **clock}, "power"): copy
                       for copy in copies}
            for future in concurrent.futures.as_completed(futures):
                result, found = future.result()
                problems += found
                copy = futures[future]
                if "power" in result:
                    print(f"partition {copy or '(each copy)'}: {1e3 * result['power']:.3f} mW, "
                          f"activity on {result.get('annotated_pct', 0):.1f}% of pins")
                    for name in ([copy] if copy else PARTITIONS):
                        copy_power[name] = result["power"]
                    if result.get("annotated_pct", 0) < ANNOTATED_MIN_PCT and not args.vectorless:
                        problems.append(f"partition {copy or 'run'}: activity on {result.get('annotated_pct', 0):.1f}% of pins, "
                                        f"at least {ANNOTATED_MIN_PCT:g}% needed")
        if "partition" in levels and len(copy_power) == len(PARTITIONS):
            copy = max(copy_power, key=copy_power.get)
            chosen = copy if copies != [None] else None
            solve_out = out / "partition"
            power_file = out / f"power_{chosen or 'partition'}" / "power.tsv"
            result, found = session("partition grid", solve_out, args.timeout,
                                    {**files_for("partition"), "IR_POWER_FILE": power_file}, "solve")
            problems += found
            drops["partition"] = {net: worst_drop(solve_out, net) for net in ("VDD", "VSS")}

    # the top's grid from its taps, each partition drawing its copy's power
    if "top" in levels and len(copy_power) == len(PARTITIONS):
        top_out = out / "top"
        settings = {**files_for("top"), **activity_for("top"), "IR_CLOCK_PORT": "clk_core", "IR_CLOCK_PERIOD": "8.68"}
        result, found = session("top power", top_out, args.timeout, settings, "power")
        problems += found
        settings = {**files_for("top"), "IR_BLOCK_POWER": " ".join(f"{name} {watts}" for name, watts in copy_power.items()),
                    "IR_SOURCES_VDD": sources["VDD"], "IR_SOURCES_VSS": sources["VSS"]}
        problems += session("top grid", top_out, args.timeout, settings, "solve")[1]
        if "power" in result:
            print(f"top: {1e3 * result['power']:.3f} mW of its own cells, activity on "
                  f"{result.get('annotated_pct', 0):.1f}% of pins")
            if result.get("annotated_pct", 0) < ANNOTATED_MIN_PCT and not args.vectorless:
                problems.append(f"top: activity on {result.get('annotated_pct', 0):.1f}% of pins, "
                                f"at least {ANNOTATED_MIN_PCT:g}% needed")
        drops["top"] = {net: worst_drop(top_out, net) for net in ("VDD", "VSS")}

    # judgement at the workload's power
    failed = bool(problems)
    worst_pct = {}
    shift = {}
    for level in levels:
        for net in ("VDD", "VSS"):
            found = drops.get(level, {}).get(net)
            if found is None:
                problems.append(f"{level} {net}: no voltages")
                failed = True
                continue
            drop, instance, x, y = found
            share = 100.0 * drop / SUPPLY_V
            shift.setdefault(level, {})[net] = share
            worst_pct[level] = max(worst_pct.get(level, 0.0), share)
            over = share > LIMIT_PCT[level]
            failed |= over
            print(f"{level:9} {net}: {1e3 * drop:7.2f} mV, {share:.3f}% (limit {LIMIT_PCT[level]:g}%) "
                  f"at {instance} ({x}, {y}){' OVER' if over else ''}")
    figures = ", ".join(f"{level} {worst_pct[level]:.3f}% (limit {LIMIT_PCT[level]:g}%)" for level in levels if level in worst_pct)

    for workload, figures_of in (("functional", functional), ("shift", shift)):
        if workload not in workloads:
            continue
        worst, over, found = judge_sums(workload, figures_of)
        failed |= over
        problems += found
        if worst is not None:
            figures += f"{', ' if figures else ''}{workload} both levels {worst:.3f}% (limit {TOTAL_LIMIT_PCT:g}%)"
    for problem in problems:
        print(f"  {problem}")
    if estimates:
        print(f"FAIL shift-ir: {figures or 'no figure'}; {'; '.join(estimates)}, not a sign-off figure")
        return 1
    print(f"{'FAIL' if failed else 'PASS'} shift-ir: {figures or 'no figure'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
