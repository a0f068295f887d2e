import argparse
import os
import sys
import time

import odb
import openroad

# opcodes of the wire encoding
PATH, X, Y, RECT = 0, 4, 5, 14


def fail(message):
    sys.exit(f"pin_antenna: {message}")


# area of a union of rectangles, by vertical slabs
def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def read_lef(tech, path):
    if not os.path.isfile(path):
        fail(f"no LEF file {path}")
    database = tech.getDB()
    before = {lib.getId() for lib in database.getLibs()}
    try:
        tech.readLef(path)
    except RuntimeError as error:
        fail(f"cannot read LEF {path} ({error})")
    masters = {}
    for lib in database.getLibs():
        if lib.getId() not in before:
            for master in lib.getMasters():
                masters[master.getName()] = master

    # the reader only warns about an unknown layer, and drops the shape
    for master in masters.values():
        for mterm in master.getMTerms():
            if not any(mpin.getGeometry() for mpin in mterm.getMPins()):
                fail(f"{path}: pin {mterm.getName()} of {master.getName()} has no shape on a layer of the technology")
    return masters


# An entry holds from its layer up to the next entry, as the kit's cells (Metal1) and SRAMs (Metal3 on a
# Metal2 pin) write them. An entry without a layer holds on every layer.
def antenna_entries(mterm):
    gate = []
    if mterm.hasDefaultAntennaModel():
        gate = mterm.getDefaultAntennaModel().getGateArea()
    diff = mterm.getDiffArea()
    return [sorted((layer.getRoutingLevel() if layer else 0, area) for area, layer in entries)
            for entries in (gate, diff)]


def value_at(entries, level):
    value = 0.0
    for entry_level, area in entries:
        if entry_level <= level:
            value = area
    return value


def conducts(layer):
    return layer.getType() in ("ROUTING", "CUT")


# metal of routing level L is step 2L, the cut above it 2L + 1
def step(layer):
    if layer.getType() == "ROUTING":
        return 2 * layer.getRoutingLevel()
    return 2 * layer.getLowerLayer().getRoutingLevel() + 1


def touch(first, second, same_layer):
    if same_layer:
        return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_shapes(boxes, dx=0, dy=0):
    return [(box.getTechLayer(), (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
            for box in boxes if conducts(box.getTechLayer())]


def wire_shapes(wire):
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes += box_shapes(via.getBoxes(), x, y)
            else:
                box = shape.getBox()
                shapes.append((shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

    # The path iterator skips the router's patches, and dbWireDecoder.getRect cannot be called from
    # Python, so each patch is read from the encoding, where the router writes it as a path of one point.
    tech = wire.getBlock().getDb().getTech()
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F != RECT:
            continue
        if index < 3 or [wire.getOpcode(index - back) & 0x1F for back in (3, 2, 1)] != [PATH, X, Y]:
            fail(f"net {wire.getNet().getName()}: a patch that does not follow a path's first point")
        layer = odb.dbTechLayer.getTechLayer(tech, wire.getData(index - 3))
        x, y = wire.getData(index - 2), wire.getData(index - 1)
        dx0, dy0, dx1, dy1 = (wire.getData(index + offset) for offset in range(4))
        shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
    return shapes


# Shapes are added layer by layer from Metal1. After each step, a pin joined to the port's own shapes
# takes that level, and the metal or cut area counts only the shapes joined to the port. The cells' pin
# shapes conduct, since the router lands on them, but their metal is the cells' own and is not counted.
def walk(net, bterm, wire):
    shapes = [(layer, rect, None) for layer, rect in wire_shapes(wire)]
    for other in net.getBTerms():
        for bpin in other.getBPins():
            shapes += [(layer, rect, other) for layer, rect in box_shapes(bpin.getBoxes())]
    for iterm in net.getITerms():
        pin_shapes = [(layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), iterm)
                      for layer, rect in iterm.getGeometries() if conducts(layer)]
        if not pin_shapes:
            fail(f"pin {iterm.getMTerm().getName()} of {iterm.getInst().getName()} has no shape")
        shapes += pin_shapes
    shapes.sort(key=lambda shape: step(shape[0]))
    steps = [step(layer) for layer, rect, owner in shapes]

    parent = list(range(len(shapes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    first = {}
    by_step = {}
    joined = {}
    metal = {}
    cut = {}
    for index, (layer, rect, owner) in enumerate(shapes):
        for other in by_step.get(steps[index] - 1, []) + by_step.get(steps[index], []):
            if touch(rect, shapes[other][1], steps[other] == steps[index]):
                parent[find(other)] = find(index)
        if owner is not None:
            parent[find(first.setdefault(owner, index))] = find(index)
        by_step.setdefault(steps[index], []).append(index)
        last_of_step = index + 1 == len(shapes) or steps[index + 1] != steps[index]
        if not last_of_step or bterm not in first:
            continue

        root = find(first[bterm])
        rects = [shapes[other][1] for other in by_step[steps[index]]
                 if find(other) == root and not isinstance(shapes[other][2], odb.dbITerm)]
        if rects:
            layer_areas = cut if layer.getType() == "CUT" else metal
            layer_areas[layer.getName()] = union_area(rects) / dbu / dbu
        if layer.getType() == "ROUTING":
            for iterm in net.getITerms():
                if find(first[iterm]) == root:
                    joined.setdefault(iterm, layer.getRoutingLevel())
    return joined, metal, cut, max(steps) // 2


parser = argparse.ArgumentParser(prog="pin_antenna")
parser.add_argument("--odb", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--block-lef", action="append", default=[],
                    help="LEF of a hardened block, whose pins' gate and diffusion replace its master's in the database")
args = parser.parse_args()
start = time.time()

# The LEFs are read into the session's database beside the routed one, since there a syntax error
# raises an exception instead of an abort. A hardened block's master then exists twice, in two libraries.
if not os.path.isfile(args.odb):
    fail(f"no database {args.odb}")
tech = openroad.Tech()
try:
    openroad.Design(tech).readDb(args.odb)
except RuntimeError as error:
    fail(f"cannot read database {args.odb} ({error})")
database = tech.getDB()
if database.getChip() is None or database.getChip().getBlock() is None:
    fail(f"{args.odb} holds no block")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

abstract_masters = read_lef(tech, args.lef)
if list(abstract_masters) != [block.getName()]:
    fail(f"{args.lef} holds {sorted(abstract_masters) or 'no macro'}, not the one macro {block.getName()}")
abstract = abstract_masters[block.getName()]
instance_masters = {inst.getMaster().getName() for inst in block.getInsts()}
block_masters = {}
for path in args.block_lef:
    for name, master in read_lef(tech, path).items():
        if name not in instance_masters:
            fail(f"{path}: macro {name} is no master of an instance of {block.getName()}")
        block_masters[name] = master

# pins both ways
lef_pins = {mterm.getName(): mterm for mterm in abstract.getMTerms()}
for name in sorted(lef_pins):
    if block.findBTerm(name) is None:
        fail(f"LEF pin {name} of {block.getName()} is not a port of {args.odb}")
    if lef_pins[name].hasDefaultAntennaModel() or lef_pins[name].getDiffArea():
        fail(f"LEF pin {name} of {block.getName()} already has antenna data")
for bterm in block.getBTerms():
    if bterm.getName() not in lef_pins:
        fail(f"port {bterm.getName()} of {args.odb} is missing from {args.lef}")
    lef_type = lef_pins[bterm.getName()].getSigType()
    if (bterm.getSigType() in ("POWER", "GROUND")) != (lef_type in ("POWER", "GROUND")):
        fail(f"pin {bterm.getName()} is {bterm.getSigType()} in the database and {lef_type} in {args.lef}")

figures = {}
unused = []
shared = []
macro_pins = {}
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        fail(f"pin {name} has no net")
    if not any(bpin.getBoxes() for bpin in bterm.getBPins()):
        fail(f"pin {name} has no shape in {args.odb}")
    if len(net.getBTerms()) > 1:
        shared.append(name)

    # gate and diffusion entries of the pins on the net
    entries = {}
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = mterm.getMaster()
        source = "database"
        if master.getName() in block_masters:
            mterm = block_masters[master.getName()].findMTerm(mterm.getName())
            if mterm is None:
                fail(f"the LEF of {master.getName()} has no pin {iterm.getMTerm().getName()}")
            source = "block LEF"
        if master.isBlock() or source == "block LEF":
            macro_pins[(master.getName(), source)] = macro_pins.get((master.getName(), source), 0) + 1
        entries[iterm] = antenna_entries(mterm)

    # A port whose net reaches nothing inside has no wire and gets no figures.
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) == 0 and len(net.getBTerms()) == 1:
            unused.append(name)
            continue
        fail(f"pin {name}: net {net.getName()} has no wire")
    if wire.isGlobalWire():
        fail(f"pin {name}: net {net.getName()} has only global routes")

    joined, metal_area, cut_area, net_level = walk(net, bterm, wire)
    pin_level = min(box.getTechLayer().getRoutingLevel() for bpin in bterm.getBPins() for box in bpin.getBoxes())
    entry_level = max((level for gate, diff in entries.values() for level, area in gate + diff), default=0)
    figures[name] = (pin_level, max(net_level, entry_level), joined, entries, metal_area, cut_area)

for name in unused:
    print(f"pin_antenna: warning: pin {name} reaches nothing inside {block.getName()}, so it has no wire and no figures")
for name in shared:
    print(f"pin_antenna: warning: pin {name} shares its net with another pin, and each carries the whole net")
for (master, source), count in sorted(macro_pins.items()):
    print(f"pin_antenna: {count} pins of {master} on the ports' nets, figures from the {source}")


def layer_order(name):
    return database.getTech().findLayer(name).getNumber()


def layer_name(level):
    return database.getTech().findRoutingLayer(level).getName()


# Gate and diffusion joined to the pin at each routing level, from the pin's layer to the technology's top
# layer, so that a reader that takes a missing layer as zero still sees them under the top layers' wires.
top_level = max(layer.getRoutingLevel() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING")
areas = {}
for name, (pin_level, net_level, joined, entries, metal_area, cut_area) in figures.items():
    areas[name] = {}
    for level in range(pin_level, top_level + 1):
        areas[name][level] = [sum(value_at(entries[iterm][kind], level) for iterm in joined if joined[iterm] <= level)
                              for kind in (0, 1)]


# The antenna lines go ahead of the pin's first PORT, as in the kit's cell LEF.
with open(args.lef) as lef_file:
    lines = lef_file.readlines()
output = []
pin = None
written = set()
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"] and len(words) == 2:
        pin = words[1]
        if pin not in lef_pins:
            fail(f"{args.lef}: PIN {pin} is not a pin that the LEF reader found")
    elif words == ["END", pin]:
        pin = None
    elif words[:1] == ["PORT"] and pin in figures and pin not in written:
        metal_area, cut_area = figures[pin][4:]
        for layer in sorted(metal_area, key=layer_order):
            output.append(f"    ANTENNAPARTIALMETALAREA {metal_area[layer]:.6f} LAYER {layer} ;\n")
        for layer in sorted(cut_area, key=layer_order):
            output.append(f"    ANTENNAPARTIALCUTAREA {cut_area[layer]:.6f} LAYER {layer} ;\n")
        for level, (gate, diff) in areas[pin].items():
            if diff > 0:
                output.append(f"    ANTENNADIFFAREA {diff:.6f} LAYER {layer_name(level)} ;\n")
        if any(gate > 0 for gate, diff in areas[pin].values()):
            output.append("    ANTENNAMODEL OXIDE1 ;\n")
        for level, (gate, diff) in areas[pin].items():
            if gate > 0:
                output.append(f"      ANTENNAGATEAREA {gate:.6f} LAYER {layer_name(level)} ;\n")
        written.add(pin)
    output.append(line)
missing = sorted(set(figures) - written)
if missing:
    fail(f"{args.lef}: no PORT found for pin {missing[0]}")
with open(args.out, "w") as out_file:
    out_file.writelines(output)

# summary
gated = [name for name in areas if any(gate > 0 for gate, diff in areas[name].values())]
inputs = [name for name in figures if block.findBTerm(name).getIoType() == "INPUT"]
diode = [name for name in inputs if any(diff > 0 for gate, diff in areas[name].values())]
exposed = [name for name in inputs if any(gate > 0 and diff == 0 for gate, diff in areas[name].values())]
print(f"pin_antenna: {len(figures)} of {len(figures) + len(unused)} signal pins of {block.getName()} with figures in "
      f"{args.out}, {len(gated)} with gate area, {len(diode)} inputs with diffusion")
print(f"pin_antenna: {len(exposed)} inputs reach a gate on a lower layer than their first diffusion")
if gated:
    largest = max(gated, key=lambda name: max(gate for gate, diff in areas[name].values()))
    print(f"pin_antenna: largest gate area {max(gate for gate, diff in areas[largest].values()):.4f} um2 on {largest}")
print(f"pin_antenna: {time.time() - start:.1f} s")
