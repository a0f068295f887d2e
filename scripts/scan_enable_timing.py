"""Summarise the endpoints of scan_en's paths from the end-format report of scan_enable_timing.tcl."""
import re
import sys


def main():
    report, level, corner = sys.argv[1:4]
    rows = []
    for line in open(report):
        match = re.match(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)", line)
        if match:
            rows.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4)),
                         float(match.group(5))))
        elif re.search(r"\((MET|VIOLATED)\)", line):
            sys.exit(f"FAIL scan-enable-timing: unparsed line in {report}: {line.rstrip()}")
    if not rows:
        sys.exit(f"FAIL scan-enable-timing: no path from scan_en in {report}")
    kinds = {}
    for pin, cell, _, _, _ in rows:
        kinds[cell] = kinds.get(cell, 0) + 1
    worst = min(rows, key=lambda row: row[4])
    arrivals = [row[3] for row in rows]
    check = "setup" if corner == "slow" else "hold"
    print(f"{level} {corner}: {len(rows)} endpoints, arrival {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
          f"worst {check} slack {worst[4]:.3f} ns at {worst[0]} ({worst[1]})")
    print(f"{level} {corner}: endpoint cells " + ", ".join(f"{cell} {count}" for cell, count in sorted(kinds.items())))
    if worst[4] < 0:
        sys.exit(f"FAIL scan-enable-timing: {level} {corner} {check} slack {worst[4]:.3f} ns")


if __name__ == "__main__":
    main()
