import argparse
import os
import re
import sys
from pathlib import Path

import odb

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT_LEFS = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]

# partition outline and fill, from the specification's floorplan targets
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0

# plain channels between partitions
CHANNEL_MAX_UM = 40.0

# hold buffers over cell area
HOLD_SHARE_MAX_PCT = {"partition": 10.0, "top": 8.0}
HOLD_NAME = re.compile(r"(^|[/\\])hold\d+$")

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = ("sg13g2_fill", "sg13g2_decap")
# repeaters, ties and diodes carry no state or function of their own
REPEATER_NAMES = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_tiehi", "sg13g2_tielo",
                  "sg13g2_antennanp")
REGISTER_NAME = re.compile(r"^sg13g2_(s?df|dl[lh])")


class CannotRun(Exception):
    pass


def load(layout, lefs):
    path = Path(layout)
    if not path.is_file():
        raise CannotRun(f"{layout} does not exist")
    database = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(database, str(path))
    else:
        for lef in KIT_LEFS + [Path(name) for name in lefs]:
            if not lef.is_file():
                raise CannotRun(f"{lef} does not exist")
            odb.read_lef(database, str(lef))
        odb.read_def(database.getTech(), str(path))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise CannotRun(f"{layout} holds no block")
    return block


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(um(value, block) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_um2(master, block):
    return um(master.getWidth(), block) * um(master.getHeight(), block)


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_NAMES)


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        yield inst


def check_shape(block):
    die = box_um(block.getDieArea(), block)
    core = box_um(block.getCoreArea(), block)
    width = die[2] - die[0]
    height = die[3] - die[1]
    if width <= 0 or height <= 0:
        raise CannotRun("the die has no area")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        raise CannotRun(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
    aspect = width / height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(area_um2(inst.getMaster(), block) for inst in standard_cells(block))
    macro_area = sum(area_um2(inst.getMaster(), block) for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"die {width:.2f} x {height:.2f} um, core {core_area:.0f} um2, cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2")
    misses = []
    aspect_text = f"aspect {aspect:.4f}:1 (target {ASPECT} +- {ASPECT_TOLERANCE})"
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        misses.append(aspect_text)
    fill_text = f"utilization {utilization:.2f}% (target {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE_PCT})"
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        misses.append(fill_text)
    return misses, f"{aspect_text}, {fill_text}"


def gaps_between(boxes):
    """Each gap between two partitions that face each other with no third one between them."""
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                low = max(a[other], b[other])
                high = min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                left, right = (a, b) if a[axis] < b[axis] else (b, a)
                start, end = left[axis + 2], right[axis]
                if end < start:
                    continue
                rect = [0.0] * 4
                rect[axis], rect[axis + 2] = start, end
                rect[other], rect[other + 2] = low, high
                blocked = any(name not in (first, second) and overlaps(boxes[name], rect) for name in boxes)
                if not blocked:
                    found.append((first, second, "east-west" if axis == 0 else "north-south", end - start, tuple(rect)))
    return found


def overlaps(box, rect):
    return box[0] < rect[2] and box[2] > rect[0] and box[1] < rect[3] and box[3] > rect[1]


def check_channels(block):
    partitions = {inst.getName(): box_um(inst.getBBox(), block) for inst in block.getInsts()
                  if inst.getMaster().getName() == "cal_partition"}
    if len(partitions) != 4:
        raise CannotRun(f"{len(partitions)} cal_partition instances in the layout, expected 4")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        raise CannotRun(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
    cells = []
    for inst in standard_cells(block):
        x0, y0, x1, y1 = box_um(inst.getBBox(), block)
        cells.append(((x0 + x1) / 2, (y0 + y1) / 2, inst.getMaster().getName()))
    gaps = gaps_between(partitions)
    if not gaps:
        raise CannotRun("no two partitions face each other")
    misses = []
    holding = []
    widest_plain = 0.0
    print(f"{'between':18} {'gap':10} {'width um':>9} {'registers':>9} {'logic':>6} {'repeaters':>9}  kind")
    for first, second, direction, width, rect in gaps:
        inside = [name for x, y, name in cells if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
        registers = sum(1 for name in inside if REGISTER_NAME.match(name))
        repeaters = sum(1 for name in inside if name.startswith(REPEATER_NAMES))
        logic = len(inside) - registers - repeaters
        plain = registers == 0
        kind = "plain channel" if plain else "logic area"
        if not plain:
            holding.append((first, second, direction, width, rect))
        if plain:
            widest_plain = max(widest_plain, width)
            if width > CHANNEL_MAX_UM:
                kind += f", over {CHANNEL_MAX_UM:g} um"
                misses.append(f"{first}-{second} plain channel {width:.1f} um")
        print(f"{first + '-' + second:18} {direction:10} {width:9.1f} {registers:9d} {logic:6d} {repeaters:9d}  {kind}")
    plain_count = len(gaps) - sum(1 for gap in gaps if gap in holding)
    summary = (f"{len(gaps)} gaps between partitions, {plain_count} plain, widest plain channel "
               f"{widest_plain:.1f} um (limit {CHANNEL_MAX_UM:g} um)")
    return misses, summary


def check_hold(block, level):
    limit = HOLD_SHARE_MAX_PCT[level]
    total = 0.0
    hold = 0.0
    count = 0
    masters = {}
    for inst in standard_cells(block):
        area = area_um2(inst.getMaster(), block)
        total += area
        if HOLD_NAME.search(inst.getName()):
            hold += area
            count += 1
            masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    if total <= 0:
        raise CannotRun("the layout holds no standard cell")
    share = 100.0 * hold / total
    used = ", ".join(f"{name} {number}" for name, number in sorted(masters.items()))
    print(f"{count} hold buffers, {hold:.0f} um2 of {total:.0f} um2 cell area" + (f" ({used})" if used else ""))
    text = f"hold buffers {share:.2f}% of cell area (limit under {limit:g}% in the {level})"
    return ([text] if share >= limit else []), text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("partition-shape", "channel-widths", "hold-buffers"))
    parser.add_argument("layout", help=".odb, or .def read with the kit's LEFs and those given")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--level", choices=("partition", "top"), default="partition")
    args = parser.parse_args(sys.argv[1:])
    name = args.check if args.check != "hold-buffers" else f"hold-buffers {args.level}"
    try:
        block = load(args.layout, args.lef)
        print(f"{name}: {block.getName()} from {args.layout}")
        if args.check == "partition-shape":
            misses, text = check_shape(block)
        elif args.check == "channel-widths":
            misses, text = check_channels(block)
        else:
            misses, text = check_hold(block, args.level)
    except CannotRun as error:
        print(f"FAIL {name}: cannot run, {error}")
        sys.exit(1)
    if misses:
        detail = "; ".join(miss for miss in misses if miss not in text)
        print(f"FAIL {name}: {text}" + (f"; over the limit: {detail}" if detail else ""))
        sys.exit(1)
    print(f"PASS {name}: {text}")


main()
