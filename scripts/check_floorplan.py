import os
import re
import sys
import tomllib

import odb


def fail(failures, text):
    failures.append(text)
    print(f"FAIL {text}")


def passed(text):
    print(f"ok   {text}")


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def edge_of(box, die, tolerance):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    if abs(y1 - dy1) <= tolerance:
        return "north"
    if abs(y0 - dy0) <= tolerance:
        return "south"
    if abs(x1 - dx1) <= tolerance:
        return "east"
    if abs(x0 - dx0) <= tolerance:
        return "west"
    return "inside"


def pin_side(inst, dbu):
    # side of the macro that carries its signal pins, in the placed orientation
    bbox = box_um(inst.getBBox(), dbu)
    centre_x = (bbox[0] + bbox[2]) / 2
    centre_y = (bbox[1] + bbox[3]) / 2
    sum_x = 0.0
    sum_y = 0.0
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        sum_x += x / dbu - centre_x
        sum_y += y / dbu - centre_y
        count += 1
    if count == 0:
        return "none"
    mean_x = sum_x / count
    mean_y = sum_y / count
    if abs(mean_y) >= abs(mean_x):
        return "north" if mean_y > 0 else "south"
    return "east" if mean_x > 0 else "west"


def check_outline(block, targets, failures):
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)
    width = die[2] - die[0]
    height = die[3] - die[1]
    outline = targets.get("outline")
    if outline is None:
        return die
    aspect = width / height
    wanted = outline["aspect"]
    tolerance = outline["aspect_tolerance"]
    text = f"aspect {aspect:.3f} (target {wanted} +- {tolerance}), die {width:.1f} x {height:.1f} um"
    if abs(aspect - wanted) > tolerance:
        fail(failures, text)
    else:
        passed(text)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100.0 * cell_area / core_area
    routed = any(net.getWire() is not None for net in block.getNets())
    stage = "final" if routed else "placed"
    target = outline["utilization_pct"] if routed else outline["placed_utilization_pct"]
    low = target - outline["utilization_tolerance_pct"]
    high = target + outline["utilization_tolerance_pct"]
    text = f"utilization {utilization:.1f}% of the {stage} layout (target {low:.1f} to {high:.1f}%)"
    if utilization < low or utilization > high:
        fail(failures, text)
    else:
        passed(text)
    return die


def check_macros(block, targets, failures):
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    rules = targets.get("macro", [])
    for rule in rules:
        chosen = [inst for inst in macros if re.fullmatch(rule["master"], inst.getMaster().getName())]
        if len(chosen) != rule["count"]:
            fail(failures, f"{rule['master']}: {len(chosen)} placed, {rule['count']} expected")
            continue
        passed(f"{rule['master']}: {len(chosen)} placed")
        for inst in chosen:
            name = inst.getName()
            orient = inst.getOrient()
            if orient not in rule["orientations"]:
                fail(failures, f"{name}: orientation {orient}, allowed {rule['orientations']}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                fail(failures, f"{name}: placement status {inst.getPlacementStatus()}, not fixed")
            side = pin_side(inst, dbu)
            wanted = rule["pins_face"]
            if wanted == "channel":
                lower = [m for m in chosen if m.getLocation()[1] < inst.getLocation()[1]]
                wanted = "south" if lower else "north"
            text = f"{name}: {orient}, pins face {side} (want {wanted})"
            if side != wanted:
                fail(failures, text)
            else:
                passed(text)

    halo = targets.get("halo_um")
    if halo is None:
        return
    keepouts = []
    for inst in macros:
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        keepouts.append((inst.getName(), x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    intruders = 0
    first = ""
    slack = 0.5
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        for name, kx0, ky0, kx1, ky1 in keepouts:
            if x1 > kx0 + slack and x0 < kx1 - slack and y1 > ky0 + slack and y0 < ky1 - slack:
                intruders += 1
                if not first:
                    first = f"{inst.getName()} in the keep-out of {name}"
                break
    text = f"macro keep-out {halo} um: {intruders} standard cells inside"
    if intruders:
        fail(failures, f"{text}, first {first}")
    else:
        passed(text)


def check_pins(block, targets, die, failures):
    dbu = block.getDbUnitsPerMicron()
    rules = targets.get("pins", [])
    if not rules:
        return
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((r for r in rules if re.fullmatch(r["pattern"], name)), None)
        if rule is None:
            fail(failures, f"pin {name}: no side rule")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(failures, f"pin {name}: not placed")
            continue
        side = edge_of(box_um(boxes[0], dbu), die, 1.0)
        key = (rule["pattern"], rule["side"])
        good, total = counts.get(key, (0, 0))
        if side == rule["side"]:
            good += 1
        elif total - good < 3:
            print(f"     pin {name} is on the {side} edge")
        counts[key] = (good, total + 1)
    for (pattern, side), (good, total) in counts.items():
        text = f"pins {pattern}: {good} of {total} on the {side} edge"
        if good != total:
            fail(failures, text)
        else:
            passed(text)


def check_scan(block, targets, failures):
    scan = targets.get("scan")
    if scan is None:
        return
    exempt = [re.compile(p) for p in scan.get("exempt", [])]
    plain = []
    scan_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock():
            continue
        if master.getName().startswith(("sg13g2_lgcp", "sg13g2_slgcp")):
            continue
        if re.fullmatch(scan["scan_cells"], master.getName()):
            scan_flops += 1
        elif not any(p.search(inst.getName()) for p in exempt):
            plain.append(inst.getName())
    text = f"scan flops {scan_flops}, plain flops outside the exempt list {len(plain)}"
    if plain:
        fail(failures, f"{text}, first {plain[0]}")
    else:
        passed(text)
    chains = scan.get("chains")
    if chains is None:
        return
    ports = [b for b in block.getBTerms() if re.fullmatch(scan["out_ports"], b.getName())]
    stitched = 0
    for bterm in ports:
        net = bterm.getNet()
        if net is not None and any(True for _ in net.getITerms()):
            stitched += 1
    text = f"scan chains stitched {stitched} of {chains}"
    if stitched != chains:
        fail(failures, text)
    else:
        passed(text)


def check_settings(targets, failures):
    settings = targets.get("settings")
    if settings is None:
        return
    path = settings["config"]
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    for key, wanted in settings["values"].items():
        seen = values.get(key)
        text = f"{os.path.basename(path)} {key} = {seen} (want {wanted})"
        if seen != str(wanted):
            fail(failures, text)
        else:
            passed(text)


def main():
    odb_path = os.environ.get("CHECK_ODB")
    targets_path = os.environ.get("CHECK_TARGETS")
    if not odb_path or not targets_path:
        print("FAIL CHECK_ODB and CHECK_TARGETS must name the database and the targets")
        sys.exit(1)
    with open(targets_path, "rb") as handle:
        targets = tomllib.load(handle)
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL {odb_path}: no block")
        sys.exit(1)
    block = chip.getBlock()
    failures = []
    print(f"floorplan check of {block.getName()} from {odb_path}")
    die = check_outline(block, targets, failures)
    check_macros(block, targets, failures)
    check_pins(block, targets, die, failures)
    check_scan(block, targets, failures)
    check_settings(targets, failures)
    if failures:
        print(f"floorplan check: {len(failures)} failed")
        sys.exit(1)
    print("floorplan check: all passed")


main()
