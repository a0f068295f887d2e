"""Puts the antenna figures of the partition's new abstract on the cal_partition master of the routed top:
eco5_partition_antenna.py TOP_ODB PARTITION_LEF OUT_ODB"""

import re
import sys

import odb

KINDS = ("GATEAREA", "DIFFAREA", "PARTIALMETALAREA", "PARTIALCUTAREA")


def read_figures(path):
    """{pin: [(kind, area, layer name or None)]} of every pin of cal_partition in the LEF"""
    figures = {}
    macro = pin = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"] and macro == "cal_partition":
            pin = words[1]
            figures[pin] = []
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif pin is not None and words and words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
            match = re.fullmatch(r"ANTENNA(\w+) ([0-9.eE+-]+)(?: LAYER (\S+))? ;", " ".join(words))
            if not match or match.group(1) not in KINDS:
                sys.exit(f"eco5: unread antenna line {number} of {path}: {line.strip()}")
            figures[pin].append((match.group(1), float(match.group(2)), match.group(3)))
    if not figures:
        sys.exit(f"eco5: {path} has no macro cal_partition")
    return figures


def main():
    top_odb, lef, out = sys.argv[1:4]
    figures = read_figures(lef)
    db = odb.dbDatabase.create()
    odb.read_db(db, top_odb)
    tech = db.getTech()
    master = db.findMaster("cal_partition")
    given = 0
    for mterm in master.getMTerms():
        name = mterm.getName()
        if name not in figures:
            sys.exit(f"eco5: pin {name} of the top's partition master is not in {lef}")
        entries = figures.pop(name)
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        # diffusion entries can only be added, so the master must come without them
        if mterm.getDiffArea():
            sys.exit(f"eco5: pin {name} already has a diffusion area in {top_odb}")
        # a new default model drops the gate areas that the partition-input ECO gave in its session
        model = mterm.createDefaultAntennaModel()
        for kind, area, layer_name in entries:
            layer = tech.findLayer(layer_name) if layer_name else None
            if layer_name and layer is None:
                sys.exit(f"eco5: pin {name} names an unknown layer {layer_name}")
            if kind == "GATEAREA":
                model.addGateAreaEntry(area, layer)
            elif kind == "DIFFAREA":
                mterm.addDiffAreaEntry(area, layer)
            elif kind == "PARTIALMETALAREA":
                mterm.addPartialMetalAreaEntry(area, layer)
            else:
                mterm.addPartialCutAreaEntry(area, layer)
        given += bool(entries)
    if figures:
        sys.exit(f"eco5: pins {sorted(figures)[:5]} of {lef} are not on the top's partition master")
    if given == 0:
        sys.exit(f"eco5: {lef} gives no antenna figures")
    print(f"eco5: antenna figures of {given} partition pins from {lef}")
    odb.write_db(db, out)


if __name__ == "__main__":
    main()
