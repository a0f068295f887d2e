#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CLOCK_TO_Q_NS = 0.1

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

MACRO_2P = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MACRO_1P = "RM_IHPSG13_1P_256x64_c2_bm_bist"
ARRAY = {MACRO_2P: "i_SRAM_2P_behavioral_bm_bist.mem_arr", MACRO_1P: "i_SRAM_1P_behavioral_bm_bist.memory"}


def fail(message):
    print(f"prepare: {message}", file=sys.stderr)
    sys.exit(1)


def kit_flops(kit_file):
    text = Path(kit_file).read_text()
    flops = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        if not re.search(r"^\s*ihp_dff\w*\s", body, re.M):
            continue
        outputs = []
        for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            outputs += [port.strip() for port in line.split(",")]
        flops[name] = ([port.strip() for port in ports.split(",")], outputs)
    if not flops:
        fail(f"no flip-flop found in {kit_file}")
    return flops


def wrapper(name, ports, outputs):
    inputs = [port for port in ports if port not in outputs]
    lines = [f"module delayed_{name} ({', '.join(ports)});"]
    lines.append(f"  output {', '.join(outputs)};")
    lines.append(f"  input {', '.join(inputs)};")
    for port in outputs:
        lines.append(f"  wire cell_{port};")
    connections = ", ".join(f".{port}(cell_{port})" if port in outputs else f".{port}({port})" for port in ports)
    lines.append(f"  {name} u_cell ({connections});")
    for port in outputs:
        lines.append(f"  assign #{CLOCK_TO_Q_NS} {port} = cell_{port};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def strip_module(text, name):
    pattern = re.compile(r"^\s*(\(\*[^*]*\*\)\s*)*module\s+" + re.escape(name) + r"\b.*?^\s*endmodule\b[^\n]*\n", re.S | re.M)
    return pattern.subn("", text)


# Icarus updates a UDP flip-flop in the time step of its clock edge, so a flop behind a longer clock path
# would take the new Q of its predecessor. Every flop of a netlist copy gets a wrapper with a clock-to-Q delay.
def command_cells(arguments):
    flops = kit_flops(arguments.kit)
    used = set()
    for source, target, drop in zip(arguments.netlist[0::3], arguments.netlist[1::3], arguments.netlist[2::3]):
        path = Path(source)
        if not path.is_file():
            fail(f"netlist {source} is missing")
        text = path.read_text()
        if drop != "-":
            text, count = strip_module(text, drop)
            if count:
                print(f"prepare: {source}: dropped the stub of {drop}")
        count = 0

        def swap(match):
            nonlocal count
            cell = match.group(2)
            if cell not in flops:
                return match.group(0)
            count += 1
            used.add(cell)
            return f"{match.group(1)}delayed_{cell}{match.group(3)}"

        text = re.sub(r"^(\s*)(sg13g2_\w+)(\s)", swap, text, flags=re.M)
        Path(target).write_text(text)
        print(f"prepare: {source}: {count} flip-flops behind a {CLOCK_TO_Q_NS} ns clock-to-Q delay")
    lines = ["`timescale 1ns/1ps\n"]
    for cell in sorted(flops):
        lines.append(wrapper(cell, *flops[cell]))
    Path(arguments.wrappers).write_text("\n".join(lines))


def instances(netlist):
    tree = {}
    module = None
    for line in Path(netlist).read_text().splitlines():
        header = re.match(r"^\s*module\s+(\\\S+|\w+)", line)
        if header:
            module = header.group(1).lstrip("\\")
            tree[module] = []
            continue
        match = INSTANCE.match(line)
        if module and match and match.group(1) not in KEYWORDS:
            tree[module].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return tree


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def find_macro(tree, module, cell, token, path):
    for kind, name in tree.get(module, []):
        here = path + [name]
        if kind == cell and (token is None or token in ".".join(here)):
            return here
        found = find_macro(tree, kind, cell, token, here)
        if found:
            return found
    return None


def read_case(case_file):
    case = {}
    for number, line in enumerate(Path(case_file).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"{case_file}:{number}: expected 'key number', read '{line}'")
        case[fields[0]] = int(fields[1])
    keys = ("partition", "macro", "enable") if "enable" in case else ("partition", "macro", "address", "bit", "value")
    for key in keys:
        if key not in case:
            fail(f"{case_file}: no '{key}'")
    if case["partition"] > 3 or case["macro"] > 4 or case.get("value", 0) > 1 or case.get("enable", 0) != 0:
        fail(f"{case_file}: no macro {case['macro']} in partition {case['partition']}, or a value other than 0 or 1, "
             f"or an enable other than 0")
    if "enable" in case:
        return case
    words, width = (256, 64) if case["macro"] == 4 else (512, 32)
    if case["address"] >= words or case["bit"] >= width:
        fail(f"{case_file}: word {case['address']} bit {case['bit']} lies outside a {words}x{width} macro")
    return case


# hierarchical scope of macro m (0 to 3 accumulators, 4 the Jones store) in partition p
def macro_scope(partition_netlist, tree, partition, macro):
    cell = MACRO_1P if macro == 4 else MACRO_2P
    if partition_netlist == "rtl":
        path = ["u_jones_sram", "u_macro"] if macro == 4 else [f"g_acc[{macro}]", "u_sram", "u_macro"]
        return ".".join([f"u_part{partition}"] + path)
    token = None if macro == 4 else f"g_acc[{macro}]"
    found = find_macro(tree, "cal_partition", cell, token, [])
    if not found:
        fail(f"no {cell} for macro {macro} in {partition_netlist}")
    return ".".join([f"u_part{partition}"] + [identifier(name) for name in found])


def partition_tree(partition_netlist):
    return {} if partition_netlist == "rtl" else instances(partition_netlist)


# Stuck bits for the bench, one per partition at most, so that each partition's first failure is known.
# Without a case the file holds no fault, for the clean run. A case with "enable 0" holds the memory enables
# of a macro's BIST ports low, so that the macro is never tested, and sets no expected result.
def command_fault(arguments):
    tree = partition_tree(arguments.partition_netlist)
    if arguments.case:
        lines = [f"// generated by tests/netlist/prepare.py from {', '.join(arguments.case)}"]
    else:
        lines = ["// generated by tests/netlist/prepare.py, without a fault"]
    fail_bits = 0
    first = [(7, 0)] * 4
    forces = []
    idle = []
    for case_file in arguments.case or []:
        case = read_case(case_file)
        partition, macro = case["partition"], case["macro"]
        scope = f"dut.{macro_scope(arguments.partition_netlist, tree, partition, macro)}"
        if "enable" in case:
            idle += [f"initial force {scope}.{port}_BIST_MEN = 1'b0;" for port in (("A", "B") if macro < 4 else ("A",))]
            print(f"prepare: memory enables of the BIST ports held low in {scope}")
            continue
        if first[partition] != (7, 0):
            fail(f"{case_file}: partition {partition} already holds a fault")
        cell = MACRO_1P if macro == 4 else MACRO_2P
        memory = f"{scope}.{ARRAY[cell]}"
        forces.append(f"  {memory}[{case['address']}][{case['bit']}] = 1'b{case['value']};")
        fail_bits |= 1 << (5 * partition + macro)
        first[partition] = (macro, case["address"])
        print(f"prepare: stuck-at-{case['value']} at bit {case['bit']} of word {case['address']} in {memory}")
    first_word = 0
    for partition, (macro, address) in enumerate(first):
        first_word |= ((macro << 9) | address) << (12 * partition)
    lines.append(f"localparam logic [19:0] FAULT_MACROS = 20'h{fail_bits:05x};")
    lines.append(f"localparam logic [47:0] FAULT_FIRST = 48'h{first_word:012x};")
    if forces:
        lines.append("always @(negedge clk_core) begin")
        lines += forces
        lines.append("end")
    lines += idle
    Path(arguments.out).write_text("\n".join(lines) + "\n")


# Counters of the accesses that each macro takes through its BIST ports.
def command_macros(arguments):
    tree = partition_tree(arguments.partition_netlist)
    lines = [f"// generated by tests/netlist/prepare.py from {arguments.partition_netlist}",
             "localparam int MACRO_COUNT = 20;",
             "int macro_words [MACRO_COUNT];",
             "int macro_writes [MACRO_COUNT];",
             "int macro_reads [MACRO_COUNT];"]
    for partition in range(4):
        for macro in range(5):
            index = 5 * partition + macro
            scope = "dut." + macro_scope(arguments.partition_netlist, tree, partition, macro)
            lines.append(f"initial macro_words[{index}] = {256 if macro == 4 else 512};")
            for port in ("A", "B") if macro < 4 else ("A",):
                enabled = f"{scope}.{port}_BIST_EN === 1'b1 && {scope}.{port}_BIST_MEN === 1'b1"
                lines.append(f"always @(posedge {scope}.{port}_BIST_CLK) begin")
                lines.append(f"  if ({enabled} && {scope}.{port}_BIST_WEN === 1'b1) macro_writes[{index}]++;")
                lines.append(f"  if ({enabled} && {scope}.{port}_BIST_REN === 1'b1) macro_reads[{index}]++;")
                lines.append("end")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"prepare: BIST access counters on 20 macros of {arguments.partition_netlist}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--wrappers", required=True)
    cells.add_argument("netlist", nargs="+", help="source, copy and a module to drop (or -), for each netlist")
    fault = commands.add_parser("fault")
    fault.add_argument("--case", action="append")
    fault.add_argument("--partition-netlist", required=True)
    fault.add_argument("--out", required=True)
    macros = commands.add_parser("macros")
    macros.add_argument("--partition-netlist", required=True)
    macros.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cells":
        if len(arguments.netlist) % 3:
            fail("netlists come in threes: source, copy, module to drop")
        command_cells(arguments)
    elif arguments.command == "fault":
        command_fault(arguments)
    else:
        command_macros(arguments)


if __name__ == "__main__":
    main()
