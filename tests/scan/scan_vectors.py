#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_model import X, Design, Evaluator, ParseError, parse_verilog, read_liberty  # noqa: E402

HEADER = ["chain", "position", "kind", "name", "detail"]
OP_IDLE, OP_SHIFT, OP_CAPTURE, OP_TRACE_ON, OP_TRACE_OFF, OP_END = range(1, 7)


def clean(name):
    return name.replace("\\", "")


def read_chains(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: chain description missing")
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ParseError(f"{path}:1: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ParseError(f"{path}:{number}: cannot parse {line!r}")
        chain, position, kind, name, detail = int(fields[0]), int(fields[1]), fields[2], clean(fields[3]), fields[4]
        if kind == "flop" and detail not in ("rise", "fall"):
            raise ParseError(f"{path}:{number}: flop edge {detail!r}")
        if kind == "partition" and not detail.isdigit():
            raise ParseError(f"{path}:{number}: partition chain {detail!r}")
        if kind not in ("flop", "partition"):
            raise ParseError(f"{path}:{number}: kind {kind!r}")
        rows = chains.setdefault(chain, {})
        if position in rows:
            raise ParseError(f"{path}:{number}: chain {chain} position {position} given twice")
        rows[position] = (kind, name, detail)
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise ParseError(f"{path}: chains are not numbered 0 to N-1")
    result = []
    for chain in sorted(chains):
        rows = chains[chain]
        if sorted(rows) != list(range(len(rows))):
            raise ParseError(f"{path}: chain {chain} positions are not 0 to N-1")
        result.append([rows[position] for position in sorted(rows)])
    return result


def compose_chains(top_rows, partition_rows):
    # each chain as (flop, group, edge) from scan_in to scan_out
    chains = []
    used = set()
    for index, rows in enumerate(top_rows):
        cells = []
        for kind, name, detail in rows:
            if kind == "flop":
                cells.append((name, "top" if partition_rows is not None else "part", detail))
                continue
            if partition_rows is None:
                raise ParseError(f"chain {index}: partition row {name} without a partition description")
            segment = int(detail)
            if segment >= len(partition_rows) or (name, segment) in used:
                raise ParseError(f"chain {index}: partition {name} chain {segment} missing or used twice")
            used.add((name, segment))
            group = "p" + re.sub(r"\D", "", name)
            for sub_kind, sub_name, sub_detail in partition_rows[segment]:
                if sub_kind != "flop":
                    raise ParseError(f"partition chain {segment}: nested row {sub_name}")
                cells.append((f"{name}/{sub_name}", group, sub_detail))
        if not cells:
            raise ParseError(f"chain {index} holds no flop")
        chains.append(cells)
    return chains


class Level:
    def __init__(self, args):
        start = time.time()
        self.library = read_liberty(args.liberty)
        modules = {}
        for path in args.netlist:
            if not os.path.isfile(path):
                raise ParseError(f"{path}: netlist missing")
            parse_verilog(path, modules)
        if args.top not in modules:
            raise ParseError(f"module {args.top} not found in {' '.join(args.netlist)}")
        self.module = modules[args.top]
        self.design = Design(modules, args.top, self.library)
        self.evaluator = Evaluator(self.design)
        unknown_cells = sorted({cell for cell, _ in self.design.blackboxes})
        print(f"scan: {len(self.design.leaves)} cells, {len(self.evaluator.flops)} scan flops, "
              f"black boxes {', '.join(unknown_cells) or 'none'}, read in {time.time() - start:.1f} s")
        partition_rows = read_chains(args.partition_chains) if args.partition_chains else None
        self.chains = compose_chains(read_chains(args.chains), partition_rows)

        # every scan flop of the netlist sits in exactly one chain
        named = {}
        for index, cells in enumerate(self.chains):
            for position, (name, _, _) in enumerate(cells):
                if name in named:
                    raise ParseError(f"{name} in chain {named[name][0]} and chain {index}")
                named[name] = (index, position)
                if name not in self.evaluator.flops:
                    raise ParseError(f"chain {index} position {position}: no scan flop {name} in the netlist")
        missing = sorted(set(self.evaluator.flops) - set(named))
        if missing:
            raise ParseError(f"{len(missing)} scan flops in no chain, first {missing[0]}")
        self.falling = {name for cells in self.chains for name, _, edge in cells if edge == "fall"}

        # port values in capture
        self.fixed = {}
        for port, direction in self.module.directions.items():
            if direction != "input":
                continue
            value = 0
            if port in (args.clock, "clk_ring", "tck"):
                value = X
            elif port == "test_mode" or re.fullmatch(args.reset_pattern, port):
                value = 1
            for bit in self.module.bits(port):
                self.fixed[self.design.find(bit)] = value

    def capture(self, state):
        flops = self.evaluator.flops
        wanted = [net for pins in flops.values() for pin, net in pins.items() if pin in ("D", "SCD", "SCE", "RESET_B")]

        def next_values(current, names):
            fixed = dict(self.fixed)
            for name, pins in flops.items():
                fixed[pins["Q"]] = current[name]
            values = self.evaluator.evaluate(fixed, wanted)
            result = {}
            for name in names:
                pins = flops[name]
                select = values[pins["SCE"]]
                data = values[pins["D"]] if select == 0 else values[pins["SCD"]] if select == 1 else (
                    values[pins["D"]] if values[pins["D"]] == values[pins["SCD"]] else X)
                reset = values[pins["RESET_B"]]
                if reset == 0:
                    data = 0
                elif reset == X and data != 0:
                    data = X
                result[name] = data
            return result

        rising = [name for name in flops if name not in self.falling]
        updated = dict(state)
        updated.update(next_values(state, rising))
        if self.falling:
            updated.update(next_values(updated, sorted(self.falling)))
        return updated


class Program:
    def __init__(self, chains):
        self.chains = chains
        self.state = [[(X, "", "")] * len(cells) for cells in chains]
        self.lines = []
        self.origins = []
        self.checked = 0
        self.sections = {}

    def op(self, code, first=0, second=0, third=0):
        self.lines.append(f"{code:x} {first:x} {second:x} {third:x}")

    def shift(self, bits, section, label):
        word = expected = mask = 0
        for chain, cells in enumerate(self.chains):
            value, source, origin = self.state[chain][-1]
            if value != X:
                mask |= 1 << chain
                expected |= value << chain
                self.checked += 1
                self.sections[source] = self.sections.get(source, 0) + 1
                self.origins.append(f"{len(self.lines)}\t{chain}\t{source}\t{origin}")
            word |= bits[chain] << chain
            self.state[chain] = [(bits[chain], section, label)] + self.state[chain][:-1]
        self.op(OP_SHIFT, word, expected, mask)

    def shift_rounds(self, count, pattern, section):
        for number in range(count):
            self.shift([pattern(number, chain) for chain in range(len(self.chains))], section,
                       f"round {number}")

    def capture(self, level, cycles, label):
        current = {}
        for chain, cells in enumerate(self.chains):
            for position, (name, _, _) in enumerate(cells):
                current[name] = self.state[chain][position][0]
        for _ in range(cycles):
            current = level.capture(current)
        for chain, cells in enumerate(self.chains):
            self.state[chain] = [(current[name], label, name) for name, _, _ in cells]
        known = sum(value != X for value in current.values())
        print(f"scan: {label}: {known} of {len(current)} flops predicted")
        self.op(OP_CAPTURE, cycles)


def build(args):
    level = Level(args)
    chains = level.chains
    longest = max(len(cells) for cells in chains)
    lengths = sorted({len(cells) for cells in chains})
    print(f"scan: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops")
    for index, cells in enumerate(chains):
        groups = []
        for _, group, _ in cells:
            if not groups or groups[-1][0] != group:
                groups.append([group, 0])
            groups[-1][1] += 1
        falling = sum(edge == "fall" for _, _, edge in cells)
        print(f"scan: chain {index}: {len(cells)} flops, "
              f"{' -> '.join(f'{group} {count}' for group, count in groups)}, {falling} falling")

    generator = random.Random(args.seed)
    program = Program(chains)
    margin = 8

    # the phase counter is parked on p0 while scan_en is low
    program.op(OP_IDLE, 4)

    program.shift_rounds(longest + margin, lambda number, chain: number % 2, "flush 0101")
    program.shift_rounds(longest + margin, lambda number, chain: (number // 2) % 2, "flush 0011")

    # load, unload with no capture
    program.shift_rounds(longest, lambda number, chain: generator.getrandbits(1), "load A")
    program.shift_rounds(longest, lambda number, chain: generator.getrandbits(1), "load B")

    # load, capture, unload
    program.capture(level, 1, "capture 1")
    program.shift_rounds(longest, lambda number, chain: generator.getrandbits(1), "load C")

    # two capture cycles, then a short burst and a capture between two bursts
    program.capture(level, 2, "capture 2")
    program.shift_rounds(37, lambda number, chain: generator.getrandbits(1), "load D")
    program.capture(level, 1, "capture 3")
    program.shift_rounds(longest, lambda number, chain: generator.getrandbits(1), "load E")

    # switching activity of steady shift with alternating data
    program.shift_rounds(longest, lambda number, chain: number % 2, "flush 0101 fill")
    program.op(OP_TRACE_ON)
    program.shift_rounds(args.activity_rounds, lambda number, chain: number % 2, "flush 0101 activity")
    program.op(OP_TRACE_OFF)
    program.op(OP_END)

    with open(args.program, "w") as handle:
        handle.write("\n".join(program.lines) + "\n")
    with open(args.origins, "w") as handle:
        handle.write("\n".join(program.origins) + "\n")
    with open(args.expect, "w") as handle:
        handle.write(f"checked\t{program.checked}\n")
        for section, count in program.sections.items():
            handle.write(f"section\t{section}\t{count}\n")
    rounds = sum(line.startswith(f"{OP_SHIFT:x} ") for line in program.lines)
    print(f"scan: {rounds} shift rounds, {program.checked} scan_out bits to compare")
    for section, count in program.sections.items():
        print(f"scan:   {count} from {section}")
    write_harness(args, level)


def write_harness(args, level):
    module = level.module
    chains = len(level.chains)
    lines = ["module scan_harness (",
             "  input  logic        clk_core,",
             "  input  logic        test_mode,",
             "  input  logic        scan_en,",
             "  input  logic        reset_n,",
             "  input  logic [63:0] scan_in,",
             "  output logic [63:0] scan_out",
             ");", "",
             f"  localparam int CHAINS = {chains};", ""]
    if args.clock != "clk_core":
        # one shift group: the generator's gate for p0, modelled here
        lines += ["  logic [2:0] phase;",
                  "  logic       enable;",
                  f"  logic       {args.clock};", "",
                  "  always_ff @(posedge clk_core)",
                  "    phase <= test_mode && scan_en ? (phase == 3'd4 ? 3'd0 : phase + 3'd1) : 3'd0;", "",
                  "  always_latch",
                  "    if (!clk_core)",
                  "      enable = test_mode && scan_en ? phase == 3'd0 : 1'b1;", "",
                  f"  assign {args.clock} = clk_core & enable;", ""]
    lines += [f"  assign scan_out[63:{chains}] = '0;", "",
              f"  {args.top} u_dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if direction == "output":
            value = f"scan_out[{chains - 1}:0]" if port == "scan_out" else ""
        elif port == args.clock:
            value = args.clock
        elif port == "scan_in":
            value = f"scan_in[{chains - 1}:0]"
        elif port in ("test_mode", "scan_en"):
            value = port
        elif re.fullmatch(args.reset_pattern, port):
            value = "reset_n"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    lines += [",\n".join(connections), "  );", ""]

    # deposit into the phase counter, for the check that a counter started elsewhere is caught
    phase_flops = {}
    for cell, path, pins in level.design.leaves:
        match = re.fullmatch(r"u_shift_clock[./]u_phase(\d)[./]u_flop", path)
        if match:
            phase_flops[int(match.group(1))] = path
    lines.append("  task automatic deposit_phase(input int start);")
    if sorted(phase_flops) == list(range(5)):
        for index in range(5):
            lines.append(f"    u_dut.\\{phase_flops[index]} .IQ = start == {index};")
    else:
        lines.append('    $fatal(1, "no phase counter in this netlist");')
    lines += ["  endtask", "", "endmodule"]
    text = "\n".join(lines) + "\n"
    if os.path.isfile(args.harness):
        with open(args.harness) as handle:
            if handle.read() == text:
                return
    with open(args.harness, "w") as handle:
        handle.write(text)


def verdict(args):
    expected = {}
    with open(args.expect) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "checked":
                expected["checked"] = int(fields[1])
    origins = {}
    with open(args.origins) as handle:
        for line in handle:
            op, chain, section, origin = line.rstrip("\n").split("\t")
            origins[(int(op), int(chain))] = (section, origin)
    if not os.path.isfile(args.log):
        print(f"scan: FAIL, no simulation log {args.log}")
        return 1
    checked = None
    passed = False
    mismatches = []
    per_section = {}
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"MISMATCH op (\d+) chain (\d+) expected (\d) got (\S+)", line)
            if match:
                op, chain = int(match.group(1)), int(match.group(2))
                section, origin = origins.get((op, chain), ("?", "?"))
                per_section[section] = per_section.get(section, 0) + 1
                mismatches.append(f"op {op} chain {chain}: expected {match.group(3)} got {match.group(4)}, "
                                  f"{section} {origin}")
            match = re.match(r"SCAN CHECKED (\d+) MISMATCHES (\d+)", line)
            if match:
                checked = int(match.group(1))
                total = int(match.group(2))
            if line.startswith("SCAN PASS"):
                passed = True
    for line in mismatches[:args.show]:
        print(f"scan: mismatch {line}")
    for section, count in per_section.items():
        print(f"scan: {count} of the printed mismatches from {section}")
    if checked is None:
        print("scan: FAIL, the simulation did not finish")
        return 1
    if checked != expected["checked"]:
        print(f"scan: FAIL, {checked} bits compared of {expected['checked']}")
        return 1
    if not passed or total:
        print(f"scan: FAIL, {total} of {checked} scan_out bits differ")
        return 3
    print(f"scan: PASS, {checked} scan_out bits compared")
    return 0


def nest_saif(text, path):
    # OpenSTA reads no divider inside a SAIF name, so each flat name a/b/c becomes nested instances.
    lines = text.splitlines()
    first = next((index for index, line in enumerate(lines) if line.strip().startswith("(INSTANCE")), None)
    if first is None:
        raise ParseError(f"{path}: no instance")
    root = {"nets": [], "children": {}}
    stack = [root]
    in_net = False
    for line in lines[first:]:
        item = line.strip()
        if item.startswith("(INSTANCE "):
            node = {"nets": [], "children": {}}
            stack[-1]["children"][item.split(None, 1)[1]] = node
            stack.append(node)
        elif item == "(NET":
            in_net = True
        elif item == ")":
            if in_net:
                in_net = False
            elif len(stack) > 1:
                stack.pop()
        elif in_net and item.startswith("("):
            stack[-1]["nets"].append(item)
        elif item:
            raise ParseError(f"{path}: unexpected line {item!r}")

    def split(name):
        return [part for part in re.split(r"(?<!\\)/", name) if part]

    def regroup(node):
        grouped = {"nets": [], "children": {}}
        for net in node["nets"]:
            name, rest = net[1:].split(" ", 1)
            parts = split(name)
            target = grouped
            for part in parts[:-1]:
                target = target["children"].setdefault(part, {"nets": [], "children": {}})
            target["nets"].append(f"({parts[-1]} {rest}")
        for name, child in node["children"].items():
            parts = split(name)
            target = grouped
            for part in parts[:-1]:
                target = target["children"].setdefault(part, {"nets": [], "children": {}})
            inner = regroup(child)
            merged = target["children"].setdefault(parts[-1], {"nets": [], "children": {}})
            merged["nets"].extend(inner["nets"])
            merged["children"].update(inner["children"])
        return grouped

    out = lines[:first]

    def emit(name, node, depth):
        pad = " " * depth
        out.append(f"{pad}(INSTANCE {name}")
        if node["nets"]:
            out.append(f"{pad} (NET")
            out.extend(f"{pad}  {net}" for net in node["nets"])
            out.append(f"{pad} )")
        for child_name, child in node["children"].items():
            emit(child_name, child, depth + 1)
        out.append(f"{pad})")

    for name, child in regroup(root)["children"].items():
        emit(name, child, 1)
    out.append(")")
    return "\n".join(out) + "\n"


def activity(args):
    window = {}
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"SCAN ACTIVITY (FROM|TO) (\d+)", line)
            if match:
                window[match.group(1)] = int(match.group(2))
    if set(window) != {"FROM", "TO"}:
        print(f"scan: FAIL, no activity window in {args.log}")
        return 1
    start, end = window["FROM"], window["TO"]
    with open(args.saif) as handle:
        text = handle.read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if duration is None or int(duration.group(1)) != end:
        print(f"scan: FAIL, {args.saif} does not end at {end} ps")
        return 1

    # time before the window was counted as T0
    def shift(match):
        value = int(match.group(1)) - start
        if value < 0:
            raise ParseError(f"{args.saif}: T0 shorter than the time before the window")
        return f"(T0 {value})"

    text = text.replace(duration.group(0), f"(DURATION {end - start})", 1)
    text = re.sub(r"\(T0 (\d+)\)", shift, text)
    with open(args.output, "w") as handle:
        handle.write(nest_saif(text, args.saif))
    print(f"scan: activity of {(end - start) / 1e6:.2f} us of shift written to {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("build")
    make.add_argument("--liberty", required=True)
    make.add_argument("--netlist", action="append", required=True)
    make.add_argument("--top", required=True)
    make.add_argument("--clock", required=True)
    make.add_argument("--chains", required=True)
    make.add_argument("--partition-chains")
    make.add_argument("--reset-pattern", default=r"rst\w*_n|trst_n")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--activity-rounds", type=int, default=200)
    make.add_argument("--program", required=True)
    make.add_argument("--origins", required=True)
    make.add_argument("--expect", required=True)
    make.add_argument("--harness", required=True)
    judge = sub.add_parser("verdict")
    judge.add_argument("--log", required=True)
    judge.add_argument("--origins", required=True)
    judge.add_argument("--expect", required=True)
    judge.add_argument("--show", type=int, default=20)
    window = sub.add_parser("activity")
    window.add_argument("--log", required=True)
    window.add_argument("--saif", required=True)
    window.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        if args.command == "build":
            build(args)
            return 0
        if args.command == "activity":
            return activity(args)
        return verdict(args)
    except (ParseError, OSError) as error:
        print(f"scan: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
