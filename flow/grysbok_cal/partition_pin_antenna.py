"""Antenna data of the partition's input pins for the top's antenna ECO (make top-eco4).

The partition's abstract carries no antenna data, so the top's antenna check cannot see how much gate
area a partition input reaches, nor how much metal the partition already hangs on it. For each input pin
this reads the routed partition and writes one line: the gate area that the pin's net reaches inside the
partition (ANTENNAGATEAREA of each sink pin in the cell LEF; a macro pin without one counts as none) and the
area of its metal inside the partition (the routed length times the layers' minimum width of 0.21 um, which
leaves out via pads). The top gives each partition input the gate area that the cumulative rule of 200
leaves for the top's metal: gate area minus internal metal over 200.

openroad -python partition_pin_antenna.py PARTITION_ODB CELL_LEF OUT_TSV
"""
import re
import sys

import odb

WIDTH_UM = 0.21


def gate_areas(lef_path):
    areas = {}
    macro = pin = None
    with open(lef_path) as lef:
        for line in lef:
            found = re.match(r"^MACRO (\S+)", line)
            if found:
                macro, pin = found.group(1), None
                continue
            found = re.match(r"^\s+PIN (\S+)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.search(r"ANTENNA(GATE|DIFF)AREA ([0-9.]+)", line)
            if found and macro and pin:
                areas[(found.group(1).lower(), macro, pin)] = float(found.group(2))
    if not areas:
        raise SystemExit(f"partition_pin_antenna: no ANTENNAGATEAREA in {lef_path}")
    return areas


def main():
    odb_path, lef_path, out_path = sys.argv[1:4]
    areas = gate_areas(lef_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = ["# pin\tgate_um2\tdiode_um2\tmetal_um2\tsinks\t(written by flow/grysbok_cal/partition_pin_antenna.py)"]
    unrouted = []
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if bterm.getIoType() != "INPUT" or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        gate = diff = 0.0
        sinks = 0
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                sinks += 1
                key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
                gate += areas.get(("gate", *key), 0.0)
                diff += areas.get(("diff", *key), 0.0)
        wire = net.getWire()
        if wire is None:
            if sinks:
                unrouted.append(bterm.getName())
            metal = 0.0
        else:
            metal = wire.getLength() / dbu * WIDTH_UM
        lines.append(f"{bterm.getName()}\t{gate:.4f}\t{diff:.4f}\t{metal:.3f}\t{sinks}")
    if unrouted:
        raise SystemExit(f"partition_pin_antenna: {len(unrouted)} input nets with sinks but no wire, e.g. {unrouted[:3]}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"partition_pin_antenna: {len(lines) - 1} input pins written to {out_path}")


main()
