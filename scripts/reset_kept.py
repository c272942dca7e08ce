#!/usr/bin/env python3
import argparse
import re
import sys

from reset_loads import read_lists

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"(.*)\$_(S?DFFS?R?C?E?)_([PN01]+)_")
REGISTER = re.compile(r"(.*?)((?:\[[0-9]+\])*)")
CLOCKS = ("clk", "pclk")


def fail(message):
    sys.exit(f"reset kept: {message}")


def read_module(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    start = re.search(rf"^module {re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        fail(f"module {top} in {path} has no end")
    return text[start.end():end]


# a flop has a reset where its cell name carries a reset value: $_SDFF_PP0_, $_SDFFE_PP1P_, $_DFF_PN0_
def has_reset(kind, polarity):
    if kind.startswith(("SDFF", "DFFSR")):
        return True
    if kind == "DFF":
        return len(polarity) == 3
    if kind == "DFFE":
        return len(polarity) == 4
    fail(f"unknown flop kind $_{kind}_{polarity}_")


def read_flops(body):
    gates = {}
    flops = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("wire", "input", "output", "inout", "assign", "reg"):
            continue
        name = name.lstrip("\\")
        connections = dict(PIN.findall(pins))
        flop = FLOP.fullmatch(name)
        if flop:
            if "CLK" not in connections:
                fail(f"flop {name} has no CLK pin")
            path, kind, polarity = flop.groups()
            flops.append((path, has_reset(kind, polarity), connections["CLK"]))
        elif "GCLK" in connections:
            gates[connections["GCLK"]] = connections.get("CLK")
    return flops, gates


def clock_of(net, gates, name):
    seen = set()
    while net not in CLOCKS:
        if net in seen or net not in gates:
            fail(f"the clock of {name} is traced to {net}, which is neither a gate nor one of {', '.join(CLOCKS)}")
        seen.add(net)
        net = gates[net]
    return net


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"([0-9]+)", name)]


def listed(path, names):
    return any(path == name or path.startswith(name + "[") for name in names)


def main():
    parser = argparse.ArgumentParser(description="Write the checks of the registers that keep their reset.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", default="lme")
    parser.add_argument("--output", required=True, help="include file to write")
    parser.add_argument("lists", nargs="+", help="lists of the registers without reset")
    arguments = parser.parse_args()

    flops, gates = read_flops(read_module(arguments.netlist, arguments.top))
    if not flops:
        fail(f"no flop found in module {arguments.top} of {arguments.netlist}")
    unreset = read_lists(arguments.lists)

    # registers by their RTL name, with the bit and element selects of the flops
    registers = {}
    for path, reset, clock in flops:
        head, indices = REGISTER.fullmatch(path).groups()
        register = registers.setdefault(head, {"reset": False, "unlisted": False, "clocks": set(), "indices": set()})
        register["reset"] |= reset
        register["unlisted"] |= not listed(path, unreset)
        register["clocks"].add(clock_of(clock, gates, path))
        register["indices"].add(indices.count("["))

    # a register is kept where synthesis shows a reset, or where no list names it
    kept = {clock: [] for clock in CLOCKS}
    for head, register in sorted(registers.items(), key=lambda item: natural(item[0])):
        if not (register["reset"] or register["unlisted"]):
            continue
        if len(register["clocks"]) != 1:
            fail(f"{head} has flops on {' and '.join(sorted(register['clocks']))}")
        if len(register["indices"]) != 1:
            fail(f"{head} has flops named with different numbers of selects")
        kept[register["clocks"].pop()].append((head, register["indices"].pop()))
    if not kept["clk"]:
        fail("no register that keeps its reset on clk")

    lines = []
    for clock in CLOCKS:
        lines.append(f"localparam int KEPT_{clock.upper()}_REGISTERS = {len(kept[clock])};")
    for clock in CLOCKS:
        lines += ["", f"function automatic void check_kept_{clock}();"]
        for head, selects in kept[clock]:
            path = f"dut.{head}"
            if selects == 0:
                lines.append(f'  kept_scalar("{head}", {path}, $bits({path}));')
                continue
            # the loop runs over the RTL range, so that elements which synthesis removed are checked too
            lines += [
                f'  kept_start("{head}", $unpacked_dimensions({path}));',
                f"  for (int index = $low({path}); index <= $high({path}); index++) begin",
                f"    kept_part(index, {path}[index], $bits({path}[index]));",
                "  end",
                "  kept_end();",
            ]
        lines.append("endfunction")
    lines.append("")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    counts = ", ".join(f"{len(kept[clock])} on {clock}" for clock in CLOCKS)
    print(f"reset kept: {counts} from {arguments.netlist}")


if __name__ == "__main__":
    main()
