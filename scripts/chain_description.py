#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from netlist_model import X, ParseError, parse_verilog, read_liberty  # noqa: E402
from scan_vectors import read_chains  # noqa: E402

GROUPS = ["p0", "p1", "p2", "p3", "top"]
SUMMARY_HEADER = ["chain", "scan_in", "scan_out", "length", "groups", "crossings", "scan_out_inverted", "file"]
CHAIN_HEADER = ["position", "group", "edge", "inverted", "block", "instance", "cell"]
CROSSING_HEADER = ["chain", "position", "from_group", "to_group", "from_block", "from_instance", "to_block",
                   "to_instance"]


def lookup(table, inputs):
    unknown = [bit for bit, value in enumerate(inputs) if value == X]
    base = sum(1 << bit for bit, value in enumerate(inputs) if value == 1)
    results = set()
    for word in range(1 << len(unknown)):
        index = base
        for position, bit in enumerate(unknown):
            if (word >> position) & 1:
                index |= 1 << bit
        results.add(table[index])
        if len(results) > 1:
            return X
    return results.pop()


class Library:
    def __init__(self, path):
        self.cells = read_liberty(path)
        self.tables = {}
        self.repeaters = {}
        for name, cell in self.cells.items():
            if cell.sequential:
                continue
            self.tables[name] = cell.truth_tables()
            if len(cell.outputs) == 1 and len(cell.inputs) == 1:
                pins, table = self.tables[name].get(cell.outputs[0], ([], []))
                if pins == cell.inputs and table in ([0, 1], [1, 0]):
                    self.repeaters[name] = (cell.inputs[0], cell.outputs[0], table[0])

    def is_scan_flop(self, cell):
        kind = self.cells.get(cell)
        return kind is not None and kind.sequential and {"SCD", "SCE", "CLK"} <= set(kind.inputs)

    def is_clock_gate(self, cell):
        kind = self.cells.get(cell)
        return kind is not None and kind.sequential and "GATE" in kind.inputs and "GCLK" in kind.outputs


class Level:
    # one module of a netlist, with its leaf cells and the instances of hardened blocks

    def __init__(self, module, modules, library, gate_pattern, fixed_ports):
        self.name = module.name
        self.module = module
        self.library = library
        self.gate_pattern = gate_pattern
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.cells = {}
        self.blocks = {}
        self.blackboxes = {}
        self.driver = {}
        self.loads = {}
        self.inputs = {}
        self.outputs = {}

        for port, direction in module.directions.items():
            for bit in module.bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.inputs[net] = bit
                elif direction == "output":
                    self.outputs.setdefault(net, []).append(bit)

        for cell, name, pins in module.instances:
            if cell in library.cells:
                kind = library.cells[cell]
                nets = {pin: self.find(bits[0]) for pin, bits in pins.items() if bits}
                self.cells[name] = (cell, nets)
                for pin, net in nets.items():
                    if pin in kind.outputs:
                        self.add_driver(net, name, pin)
                    elif pin in kind.inputs:
                        self.loads.setdefault(net, []).append((name, pin))
            elif cell in modules:
                child = modules[cell]
                nets = {}
                for pin, bits in pins.items():
                    targets = child.bits(pin)
                    if pin not in child.directions or len(targets) != len(bits):
                        raise ParseError(f"{self.name}: {name} does not match the ports of {cell} at {pin}")
                    for target, bit in zip(targets, bits):
                        net = self.find(bit)
                        nets[target] = net
                        if child.directions[pin] == "output":
                            self.add_driver(net, name, target)
                        else:
                            self.loads.setdefault(net, []).append((name, target))
                self.blocks[name] = (cell, nets)
            else:
                self.blackboxes[name] = cell

        self.shift = self.context(fixed_ports, scan_enable=1)
        self.capture = self.context(fixed_ports, scan_enable=0)
        self.clock_memo = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("1'b") or (not first.startswith("1'b") and len(second) < len(first)):
            first, second = second, first
        self.parent[second] = first

    def add_driver(self, net, instance, pin):
        if net.startswith("1'b"):
            return
        if net in self.driver:
            raise ParseError(f"{self.name}: net {net} has two drivers, {self.driver[net][0]} and {instance}")
        self.driver[net] = (instance, pin)

    def context(self, fixed_ports, scan_enable):
        values = {"1'b0": 0, "1'b1": 1, "1'bx": X}
        for net, bit in self.inputs.items():
            port = re.sub(r"\[\d+\]$", "", bit)
            if port == "scan_en":
                values[net] = scan_enable
            elif port in fixed_ports:
                values[net] = fixed_ports[port]
        return values

    def value(self, values, net):
        net = self.find(net)
        stack = [net]
        active = {net}
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                active.discard(current)
                continue
            driver = self.driver.get(current)
            cell = self.cells.get(driver[0]) if driver else None
            if cell is None or cell[0] not in self.library.tables:
                values[current] = X
                continue
            pins, table = self.library.tables[cell[0]][driver[1]]
            sources = [cell[1].get(pin, "1'bx") for pin in pins]
            missing = [source for source in sources if source not in values]
            if missing:
                for source in missing:
                    if source in active:
                        # a combinational loop is unknown
                        values[source] = X
                    else:
                        stack.append(source)
                        active.add(source)
                continue
            values[current] = lookup(table, [values[source] for source in sources])
        return values[net]

    # clock source of a net in shift: a shift clock gate or a port, and whether it is inverted on the way
    def clock_root(self, net):
        net = self.find(net)
        start = net
        parity = 0
        passed = []
        while True:
            if net in self.clock_memo:
                root, tail = self.clock_memo[net]
                parity ^= tail
                break
            passed.append((net, parity))
            if net in self.inputs:
                root = ("port", self.inputs[net])
                break
            driver = self.driver.get(net)
            if driver is None:
                raise ParseError(f"{self.name}: clock net {start} has no driver")
            instance, pin = driver
            if instance not in self.cells:
                raise ParseError(f"{self.name}: clock net {start} comes from the output {pin} of {instance}")
            cell, pins = self.cells[instance]
            match = self.gate_pattern.fullmatch(instance)
            if self.library.is_clock_gate(cell):
                if match:
                    root = ("group", match.group(1))
                    break
                if self.value(self.shift, pins.get("SCE", "1'bx")) != 1:
                    raise ParseError(f"{self.name}: clock gate {instance} is not forced on in shift")
                net = pins["CLK"]
                continue
            if cell not in self.library.tables:
                raise ParseError(f"{self.name}: clock net {start} comes from {cell} {instance}")
            inputs, table = self.library.tables[cell][pin]
            values = [self.value(self.shift, pins.get(name, "1'bx")) for name in inputs]
            live = []
            for index, name in enumerate(inputs):
                low = lookup(table, values[:index] + [0] + values[index + 1:])
                high = lookup(table, values[:index] + [1] + values[index + 1:])
                if X not in (low, high) and low != high:
                    live.append((name, low))
            if len(live) != 1:
                raise ParseError(f"{self.name}: the clock through {cell} {instance} is not set by test_mode")
            name, low = live[0]
            parity ^= low
            net = pins[name]
        for node, offset in passed:
            self.clock_memo[node] = (root, parity ^ offset)
        return root, parity

    def scan_flops(self):
        return sorted(name for name, (cell, _) in self.cells.items() if self.library.is_scan_flop(cell))

    def other_sequentials(self):
        return sorted(name for name, (cell, _) in self.cells.items()
                      if self.library.cells[cell].sequential and not self.library.is_scan_flop(cell)
                      and not self.library.is_clock_gate(cell))

    def flop_outputs(self, instance):
        cell, pins = self.cells[instance]
        outputs = []
        for pin in self.library.cells[cell].outputs:
            if pin in pins:
                outputs.append((pins[pin], 1 if pin.endswith("N") else 0))
        return outputs

    # loads of the scan path from a net, through buffers and inverters
    def scan_sinks(self, net, parity=0):
        sinks = []
        stack = [(self.find(net), parity, 0)]
        seen = set()
        while stack:
            net, parity, depth = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.outputs.get(net, []):
                if bit.startswith("scan_out["):
                    sinks.append(("port", bit, parity, depth))
            for instance, pin in self.loads.get(net, []):
                if instance in self.blocks:
                    if pin.startswith("scan_in["):
                        sinks.append(("block", (instance, pin), parity, depth))
                    continue
                cell, pins = self.cells[instance]
                if self.library.is_scan_flop(cell):
                    if pin == "SCD":
                        sinks.append(("flop", instance, parity, depth))
                    continue
                repeater = self.library.repeaters.get(cell)
                if repeater and pin == repeater[0] and repeater[1] in pins:
                    stack.append((pins[repeater[1]], parity ^ repeater[2], depth + 1))
                # the link gates into the partitions pass the chain while scan_en is high
                elif cell.startswith("sg13g2_and2_") and pin in ("A", "B") and "X" in pins:
                    other = pins.get("B" if pin == "A" else "A", "1'bx")
                    if self.value(self.shift, other) == 1:
                        stack.append((pins["X"], parity, depth + 1))
        return sinks

    # shift enable, capture select and resets of every scan flop, with the tester's pins held
    def check_flop_pins(self):
        problems = []
        for instance in self.scan_flops():
            pins = self.cells[instance][1]
            if self.value(self.shift, pins.get("SCE", "1'bx")) != 1:
                problems.append(f"{instance} does not shift with scan_en high")
            if self.value(self.capture, pins.get("SCE", "1'bx")) != 0:
                problems.append(f"{instance} does not capture with scan_en low")
            for pin in ("RESET_B", "SET_B"):
                if pin in pins and self.value(self.shift, pins[pin]) != 1:
                    problems.append(f"{instance} {pin} is not held inactive in shift")
        return problems


def port_net(level, bit):
    net = level.find(bit)
    if net not in level.inputs and net not in level.outputs:
        raise ParseError(f"{level.name}: no port {bit}")
    return net


class Tracer:
    def __init__(self, top, partition):
        self.top = top
        self.partition = partition
        self.segments = {}
        self.block_groups = {}
        self.links = 0
        self.buffered = 0

    def follow(self, level, net, where):
        sinks = level.scan_sinks(net)
        if not sinks:
            raise ParseError(f"{level.name}: the scan path from {where} reaches no scan input")
        if len(sinks) > 1:
            names = ", ".join(str(sink[1]) for sink in sinks[:4])
            raise ParseError(f"{level.name}: the scan path from {where} forks into {names}")
        kind, target, parity, depth = sinks[0]
        self.links += 1
        self.buffered += depth > 0
        return kind, target, parity

    def next_net(self, level, flop):
        outputs = level.flop_outputs(flop)
        if len(outputs) != 1:
            raise ParseError(f"{level.name}: {flop} has {len(outputs)} connected outputs")
        return outputs[0]

    # a partition segment from one scan_in bit to its scan_out bit
    def segment(self, entry):
        if entry in self.segments:
            return self.segments[entry]
        level = self.partition
        net = port_net(level, entry)
        where = entry
        parity = 0
        flops = []
        seen = set()
        while True:
            kind, target, step = self.follow(level, net, where)
            parity ^= step
            if kind == "block":
                raise ParseError(f"{level.name}: the scan path from {where} enters block {target[0]}")
            if kind == "port":
                break
            if target in seen:
                raise ParseError(f"{level.name}: the scan path from {entry} loops at {target}")
            seen.add(target)
            flops.append((target, parity))
            net, step = self.next_net(level, target)
            parity ^= step
            where = target
        self.segments[entry] = (flops, target, parity)
        return self.segments[entry]

    def block_group(self, instance, port):
        key = (instance, port)
        if key not in self.block_groups:
            root, parity = self.top.clock_root(self.top.blocks[instance][1][port])
            if root[0] != "group":
                raise ParseError(f"{self.top.name}: {instance} {port} is clocked from port {root[1]}, "
                                 f"not a shift clock")
            self.block_groups[key] = (root[1], parity)
        return self.block_groups[key]

    def flop_group(self, level, instance, block=None):
        root, parity = level.clock_root(level.cells[instance][1].get("CLK", "1'bx"))
        if block is not None:
            if root[0] != "port":
                raise ParseError(f"{level.name}: {instance} is clocked from {root[1]}, not from a port")
            group, outer = self.block_group(block, root[1])
            return group, parity ^ outer
        if root[0] != "group":
            raise ParseError(f"{level.name}: {instance} is clocked from port {root[1]}, not a shift clock")
        return root[1], parity

    def chain(self, index):
        top = self.top
        entry = f"scan_in[{index}]"
        net = port_net(top, entry)
        where = entry
        parity = 0
        cells = []
        seen = set()
        segments = []
        while True:
            kind, target, step = self.follow(top, net, where)
            parity ^= step
            if kind == "port":
                return {"scan_in": entry, "scan_out": target, "cells": cells, "inverted": parity,
                        "segments": segments}
            if kind == "flop":
                if target in seen:
                    raise ParseError(f"chain {index}: loops at {target}")
                seen.add(target)
                group, edge = self.flop_group(top, target)
                cells.append((group, edge, parity, top.name, target, top.cells[target][0]))
                net, step = self.next_net(top, target)
                parity ^= step
                where = target
                continue
            instance, pin = target
            if top.blocks[instance][0] != self.partition.name:
                raise ParseError(f"chain {index}: enters {instance}, which is not a {self.partition.name}")
            flops, exit_bit, through = self.segment(pin)
            segments.append((instance, pin))
            for flop, offset in flops:
                group, edge = self.flop_group(self.partition, flop, instance)
                cells.append((group, edge, parity ^ offset, instance, flop, self.partition.cells[flop][0]))
            parity ^= through
            net = top.blocks[instance][1][exit_bit]
            where = f"{instance}/{exit_bit}"


def crossings(cells):
    found = []
    for position in range(1, len(cells)):
        sender, receiver = cells[position - 1], cells[position]
        if sender[0] != receiver[0]:
            found.append((position, sender, receiver))
    return found


# A link is lost when the receiver shifts after the sender in the same round: a later group, or a falling
# edge behind a rising one within one group.
def link_problems(index, cells):
    problems = []
    for position in range(1, len(cells)):
        sender, receiver = cells[position - 1], cells[position]
        if sender[0] not in GROUPS or receiver[0] not in GROUPS:
            problems.append(f"chain {index} position {position}: unknown group {sender[0]} or {receiver[0]}")
        elif GROUPS.index(receiver[0]) > GROUPS.index(sender[0]):
            problems.append(f"chain {index} position {position}: {sender[0]} feeds {receiver[0]}, which pulses "
                            f"later ({sender[4]} to {receiver[4]})")
        elif sender[0] == receiver[0] and sender[1] == 0 and receiver[1] == 1:
            problems.append(f"chain {index} position {position}: rising {sender[4]} feeds falling {receiver[4]} "
                            f"in group {sender[0]}")
    return problems


def compare_placed(path, traced, label):
    placed = read_chains(path)
    if len(placed) != len(traced):
        return [f"{path}: {len(placed)} chains, the {label} netlist has {len(traced)}"]
    problems = []
    for index, (rows, names) in enumerate(zip(placed, traced)):
        if rows != names:
            first = next((position for position, (row, name) in enumerate(zip(rows, names)) if row != name),
                         min(len(rows), len(names)))
            row = " ".join(rows[first][1:]) if first < len(rows) else "end"
            name = " ".join(names[first][1:]) if first < len(names) else "end"
            problems.append(f"{path}: chain {index} differs at position {first}: placed {row}, final {name}")
    return problems


def write_table(path, header, rows, sources):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/chain_description.py from {' and '.join(sources)}\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")


def describe(args):
    start = time.time()
    library = Library(args.liberty)
    modules = {}
    for path in (args.top_netlist, args.partition_netlist):
        if not os.path.isfile(path):
            raise ParseError(f"{path}: netlist missing")
        parse_verilog(path, modules)
    for name in (args.top, args.partition):
        if name not in modules:
            raise ParseError(f"module {name} not found")
    gate_pattern = re.compile(args.gate_pattern)
    fixed = {"test_mode": 1}
    fixed.update({port: 1 for module in (args.top, args.partition) for port in modules[module].directions
                  if re.fullmatch(args.reset_pattern, port)})
    top = Level(modules[args.top], modules, library, gate_pattern, fixed)
    partition = Level(modules[args.partition], modules, library, gate_pattern, fixed)
    print(f"chains: {len(top.cells)} cells and {len(top.blocks)} {args.partition} in {args.top}, "
          f"{len(partition.cells)} cells in {args.partition}, read in {time.time() - start:.1f} s")
    for level in (top, partition):
        unknown = sorted(set(level.blackboxes.values()))
        if unknown:
            print(f"chains: {level.name} cells without a liberty model: {', '.join(unknown)}")

    # tester pins as the partitions see them
    problems = []
    for instance, (_, nets) in sorted(top.blocks.items()):
        for port, shift, capture in (("test_mode", 1, 1), ("scan_en", 1, 0)):
            if port not in nets:
                problems.append(f"{instance} has no {port} pin")
                continue
            if top.value(top.shift, nets[port]) != shift or top.value(top.capture, nets[port]) != capture:
                problems.append(f"{instance} {port} does not follow the {port} port")
        for port in nets:
            if re.fullmatch(args.reset_pattern, port) and top.value(top.shift, nets[port]) != 1:
                problems.append(f"{instance} {port} is not held inactive in shift")
    for level in (top, partition):
        problems += level.check_flop_pins()
    if problems:
        for problem in problems[:20]:
            print(f"chains: {problem}")
        raise ParseError(f"{len(problems)} scan flop or partition pins are not set for shift")

    # chains from each scan_in bit
    tracer = Tracer(top, partition)
    count = len(modules[args.top].bits("scan_in"))
    chains = []
    for index in range(count):
        try:
            chains.append(tracer.chain(index))
        except ParseError as error:
            raise ParseError(f"chain {index}: {error}")

    # every scan flop in exactly one chain, every partition segment once per instance
    problems = []
    scan_outs = [chain["scan_out"] for chain in chains]
    if len(set(scan_outs)) != len(scan_outs):
        problems.append("two chains leave by one scan_out bit")
    top_chained = [cell[4] for chain in chains for cell in chain["cells"] if cell[3] == top.name]
    missing = sorted(set(top.scan_flops()) - set(top_chained))
    if missing:
        problems.append(f"{len(missing)} scan flops of {top.name} in no chain, first {missing[0]}")
    partition_flops = set(partition.scan_flops())
    for instance in sorted(top.blocks):
        used = [pin for chain in chains for block, pin in chain["segments"] if block == instance]
        if len(set(used)) != len(used):
            problems.append(f"{instance}: a segment is used twice")
        chained = {flop for pin in used for flop, _ in tracer.segments[pin][0]}
        if chained != partition_flops:
            problems.append(f"{instance}: {len(partition_flops - chained)} scan flops in no chain")
    for index, chain in enumerate(chains):
        problems += link_problems(index, chain["cells"])
    if problems:
        for problem in problems[:20]:
            print(f"chains: {problem}")
        raise ParseError(f"rules broken in the traced chains: {len(problems)}")

    # cross-check with the chains written at placement
    if args.top_placed or args.partition_placed:
        if not (args.top_placed and args.partition_placed):
            raise ParseError("the placed chains of both levels are needed for the cross-check")
        traced_top = []
        for chain in chains:
            rows = [("flop", cell[4], "fall" if cell[1] else "rise") for cell in chain["cells"] if cell[3] == top.name]
            rows += [("partition", block, re.sub(r"\D", "", pin)) for block, pin in chain["segments"]]
            traced_top.append(rows)
        entries = sorted(tracer.segments, key=lambda pin: int(re.sub(r"\D", "", pin)))
        traced_partition = []
        for pin in entries:
            rows = []
            for flop, _ in tracer.segments[pin][0]:
                _, parity = partition.clock_root(partition.cells[flop][1]["CLK"])
                rows.append(("flop", flop, "fall" if parity else "rise"))
            traced_partition.append(rows)
        problems = compare_placed(args.top_placed, traced_top, "top")
        problems += compare_placed(args.partition_placed, traced_partition, "partition")
        if problems:
            for problem in problems[:20]:
                print(f"chains: {problem}")
            raise ParseError("the final netlists do not hold the chains stitched at placement")
        print("chains: the final netlists hold the chains stitched at placement, in the same order")

    # descriptions
    os.makedirs(args.out, exist_ok=True)
    sources = [args.top_netlist, args.partition_netlist]
    summary = []
    crossing_rows = []
    for index, chain in enumerate(chains):
        cells = chain["cells"]
        groups = []
        for cell in cells:
            if not groups or groups[-1][0] != cell[0]:
                groups.append([cell[0], 0])
            groups[-1][1] += 1
        found = crossings(cells)
        name = f"chain_{index:02d}.tsv"
        summary.append((index, chain["scan_in"], chain["scan_out"], len(cells),
                        " ".join(f"{group}:{size}" for group, size in groups), len(found), chain["inverted"], name))
        for position, sender, receiver in found:
            crossing_rows.append((index, position, sender[0], receiver[0], sender[3], sender[4], receiver[3],
                                  receiver[4]))
        rows = [(position, group, "fall" if edge else "rise", inverted, block, instance, cell)
                for position, (group, edge, inverted, block, instance, cell) in enumerate(cells)]
        write_table(os.path.join(args.out, name), CHAIN_HEADER, rows, sources)
    write_table(os.path.join(args.out, "crossings.tsv"), CROSSING_HEADER, crossing_rows, sources)
    write_table(os.path.join(args.out, "chains.tsv"), SUMMARY_HEADER, summary, sources)

    lengths = [row[3] for row in summary]
    others = top.other_sequentials() + [f"{args.partition}/{name}" for name in partition.other_sequentials()]
    print(f"chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
          f"({100.0 * (max(lengths) - min(lengths)) / max(lengths):.2f}% apart), {sum(lengths)} in all, "
          f"{len(crossing_rows)} crossings")
    for row in summary:
        print(f"chains: chain {row[0]}: {row[1]} to {row[2]}, {row[3]} flops, {row[4]}")
    print(f"chains: {tracer.buffered} of {tracer.links} traced links pass through buffers or inverters")
    print(f"chains: sequential cells in no chain: {', '.join(others) or 'none'}")
    print(f"chains: written to {args.out} in {time.time() - start:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top", default="grysbok_cal")
    parser.add_argument("--partition", default="cal_partition")
    parser.add_argument("--gate-pattern", default=r"u_shift_clock/u_gate_(p[0-3]|top)/u_gate")
    parser.add_argument("--reset-pattern", default=r"rst\w*_n|trst_n")
    parser.add_argument("--top-placed")
    parser.add_argument("--partition-placed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # a failed run leaves no description behind
    for name in ["chains.tsv", "crossings.tsv"] + glob.glob(os.path.join(args.out, "chain_*.tsv")):
        path = os.path.join(args.out, os.path.basename(name))
        if os.path.isfile(path):
            os.remove(path)

    try:
        describe(args)
    except (ParseError, OSError, KeyError) as error:
        print(f"chains: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
