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
    for key in ("partition", "macro", "address", "bit", "value"):
        if key not in case:
            fail(f"{case_file}: no '{key}'")
    return case


# defines for the bench that hold one bit of one macro model
def command_fault(arguments):
    case = read_case(arguments.case)
    macro = case["macro"]
    cell = MACRO_1P if macro == 4 else MACRO_2P
    token = None if macro == 4 else f"g_acc[{macro}]"
    if arguments.partition_netlist == "rtl":
        path = ["u_jones_sram", "u_macro"] if macro == 4 else [f"g_acc[{macro}]", "u_sram", "u_macro"]
        parts = [f"u_part{case['partition']}"] + path
        scope = ".".join(parts)
    else:
        found = find_macro(instances(arguments.partition_netlist), "cal_partition", cell, token, [])
        if not found:
            fail(f"no {cell} for macro {macro} in {arguments.partition_netlist}")
        scope = ".".join([f"u_part{case['partition']}"] + [identifier(name) for name in found])
    defines = {
        "FAULT_MEMORY": f"dut.{scope}.{ARRAY[cell]}",
        "FAULT_PARTITION": case["partition"],
        "FAULT_MACRO": macro,
        "FAULT_ADDRESS": case["address"],
        "FAULT_BIT": case["bit"],
        "FAULT_VALUE": f"1'b{case['value']}",
    }
    Path(arguments.out).write_text("".join(f"`define {key} {value}\n" for key, value in defines.items()))
    print(f"prepare: stuck-at-{case['value']} at bit {case['bit']} of word {case['address']} in {defines['FAULT_MEMORY']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--wrappers", required=True)
    cells.add_argument("netlist", nargs="+", help="source, copy and a module to drop (or -), for each netlist")
    fault = commands.add_parser("fault")
    fault.add_argument("--case", required=True)
    fault.add_argument("--partition-netlist", required=True)
    fault.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cells":
        if len(arguments.netlist) % 3:
            fail("netlists come in threes: source, copy, module to drop")
        command_cells(arguments)
    else:
        command_fault(arguments)


if __name__ == "__main__":
    main()
