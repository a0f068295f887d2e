#!/usr/bin/env python3
"""Antenna probe of a layout with the kit's deck, counting a diode only at the layers through which it
already joins the gate. signoff cannot see the partitions' inputs, whose abstract has no antenna data, and
the kit's deck counts a diode that joins the net at any layer."""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0

# each change must apply exactly as often as given, or the kit's deck has changed and the probe cannot run
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def build_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement, count in CHANGES:
        text, done = re.subn(pattern, lambda match: replacement, text)
        if done != count:
            raise SystemExit(f"strict-antenna: cannot run: '{pattern}' found {done} times in {kit_deck}, not {count}")
    text, done = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if done != 1:
        raise SystemExit(f"strict-antenna: cannot run: no script_dir line in {kit_deck}")
    out.write_text(text)


def read_report(path):
    """{rule: [(worst cumulative ratio, x, y), ...]} of the flagged gates"""
    rules = collections.defaultdict(list)
    for item in ElementTree.parse(path).getroot().iter("item"):
        rule = item.findtext("category", "").strip("'")
        ratio = None
        where = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                corner = re.search(r"\(([-\d.]+),([-\d.]+)", text)
                where = (float(corner.group(1)), float(corner.group(2)))
            elif text.startswith("[#sum_"):
                number = float(text.split("float:")[1])
                ratio = number if ratio is None else max(ratio, number)
            elif text.startswith("[#") and "float:" not in text:
                raise SystemExit(f"strict-antenna: unread value in {path}: {text}")
        if not rule or where is None:
            raise SystemExit(f"strict-antenna: an item without rule or place in {path}")
        rules[rule].append((ratio, *where))
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="read this report instead of running the deck")
    args = parser.parse_args()
    # klayout takes a relative report path from the layout's folder
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    report = pathlib.Path(args.report) if args.report else out / "antenna.lyrdb"
    if not args.report:
        kit_deck = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
        if not kit_deck.is_file() or not pathlib.Path(args.gds).is_file():
            raise SystemExit(f"strict-antenna: cannot run: {kit_deck} or {args.gds} is missing")
        deck = out / "strict_antenna.drc"
        build_deck(kit_deck, deck)
        report.unlink(missing_ok=True)
        run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={pathlib.Path(args.gds).resolve()}", "-rd",
                              f"topcell={args.top}", "-rd", f"report={report}"],
                             stdout=open(out / "klayout.log", "w"), stderr=subprocess.STDOUT)
        # klayout can report an error and still end with 0
        errors = [line for line in (out / "klayout.log").read_text().splitlines() if line.startswith("ERROR")]
        if run.returncode != 0 or errors or not report.is_file():
            raise SystemExit(f"strict-antenna: cannot run: klayout ended with {run.returncode} and {len(errors)} "
                             f"error lines, see {out}/klayout.log")

    rules = read_report(report)
    gates = set()
    for rule in sorted(rules):
        items = rules[rule]
        ratios = [ratio for ratio, _, _ in items if ratio is not None]
        worst = max(ratios) if ratios else 0.0
        gates.update((x, y) for _, x, y in items)
        print(f"{rule:18s} {len(items):5d} gates, worst cumulative ratio {worst:.1f}, "
              f"{sum(1 for ratio in ratios if ratio > 220.0)} over 220")
    verdict = "PASS" if not gates else "FAIL"
    print(f"{verdict} strict-antenna: {len(gates)} gates flagged (limit {LIMIT:.0f}), {args.gds}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
