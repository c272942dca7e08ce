#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

MACRO = "fakeregfile_128x64"
MACRO_NAME = re.compile(r"^u_window_mem\.")
OPERAND_NAME = re.compile(r"^u_match_array\.g_column\[(\d+)\]\.u_column\.operand\[\d+\]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def fail(message):
    print(f"window-depth: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)


# pin directions, clock pins and state of every cell in the views
def read_liberty(paths):
    header = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{"
                        r"|\b(ff|latch|ff_bank|latch_bank|memory|statetable)\s*\("
                        r"|\bdirection\s*:\s*\"?(\w+)"
                        r"|\bclock\s*:\s*\"?true")
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for match in header.finditer(read_text(path)):
            kind, name, state, direction = match.group(1), match.group(2), match.group(3), match.group(4)
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "state": False})
                pin = None
            elif cell is None:
                continue
            elif kind in ("pin", "bus"):
                pin = re.sub(r"\[.*", "", name)
            elif state:
                cell["state"] = True
            elif direction:
                if pin is not None and pin not in cell["pins"]:
                    cell["pins"][pin] = direction
            elif pin is not None:
                cell["clocks"].add(pin)
    return cells


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    names = []
    for part in re.finditer(r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][\w$]*)\s*(\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+", expression):
        if part.group(1):
            names.append(part.group(1) + (part.group(2) or ""))
        elif part.group(3):
            names.append(part.group(3) + (part.group(4) or ""))
        else:
            names.append(None)
    return names


# instances as name -> (cell, {pin: [nets]})
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(([^()]*)\)", re.S)
    instances = {}
    for text_statement in text.split(";"):
        match = statement.match(text_statement)
        if not match or match.group(1) in KEYWORDS:
            if re.match(r"\s*assign\b", text_statement):
                fail("the netlist has assign statements, which this check does not follow")
            continue
        name = match.group(2).lstrip("\\")
        pins = {pin: net_names(nets) for pin, nets in connection.findall(match.group(3))}
        instances[name] = (match.group(1), pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-cells", type=int, default=6)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        instances = read_netlist(arguments.netlist)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    if not instances:
        fail(f"no instance read from {arguments.netlist}")
    missing = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if missing:
        fail(f"no view of {len(missing)} cells, such as {', '.join(missing[:3])}")

    # driver of every net and the nets at each instance's inputs
    driver = {}
    for name, (cell, pins) in instances.items():
        directions = cells[cell]["pins"]
        for pin, nets in pins.items():
            if pin not in directions:
                fail(f"{name} ({cell}) has no pin {pin} in its view")
            if directions[pin] == "output":
                for position, net in enumerate(nets):
                    if net is not None:
                        driver[net] = (name, f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin)

    macros = sorted(name for name, (cell, _) in instances.items() if cell == MACRO and MACRO_NAME.match(name))
    operands = sorted(name for name in instances if OPERAND_NAME.match(name))
    if not macros:
        fail(f"no {MACRO} instance under u_window_mem in {arguments.netlist}")
    if not operands:
        fail(f"no operand register under u_match_array in {arguments.netlist}")
    unclocked = [name for name in operands if not cells[instances[name][0]]["state"]]
    if unclocked:
        fail(f"{unclocked[0]} and {len(unclocked) - 1} more operand instances are no registers")

    read_nets = set()
    for macro in macros:
        cell, pins = instances[macro]
        for pin, nets in pins.items():
            if cells[cell]["pins"][pin] == "output":
                read_nets.update(net for net in nets if net is not None)

    # most cells from any window macro output to each net, None where no such path arrives
    arrival = {}
    previous = {}
    visiting = set()

    def cells_before(net):
        if net in arrival:
            return arrival[net]
        if net in visiting:
            fail(f"combinational loop through net {net}")
        visiting.add(net)
        found = 0 if net in read_nets else None
        name, pin = driver.get(net, (None, None))
        if name is not None and net not in read_nets:
            cell, pins = instances[name]
            view = cells[cell]
            if not view["state"]:
                for input_pin, nets in pins.items():
                    if view["pins"][input_pin] != "input":
                        continue
                    for input_net in nets:
                        if input_net is None:
                            continue
                        before = cells_before(input_net)
                        if before is not None and (found is None or before + 1 > found):
                            found = before + 1
                            previous[net] = input_net
        visiting.discard(net)
        arrival[net] = found
        return found

    # every data and scan-data input of every operand register
    sys.setrecursionlimit(100000)
    depths = {}
    reached_columns = set()
    worst = None
    inputs = 0
    for name in operands:
        cell, pins = instances[name]
        view = cells[cell]
        for pin, nets in sorted(pins.items()):
            if view["pins"][pin] != "input" or pin in view["clocks"]:
                continue
            for net in nets:
                if net is None:
                    continue
                inputs += 1
                found = cells_before(net)
                if found is None:
                    continue
                depths[found] = depths.get(found, 0) + 1
                reached_columns.add(OPERAND_NAME.match(name).group(1))
                if worst is None or found > worst[0]:
                    worst = (found, name, pin, net)
    reached = sum(depths.values())
    if worst is None:
        fail(f"no path from the {len(read_nets)} read-data nets of {len(macros)} window macros "
             f"to the {inputs} inputs of {len(operands)} operand registers")

    columns = {OPERAND_NAME.match(name).group(1) for name in operands}
    if reached_columns != columns:
        fail(f"no path from a window macro reaches the operand registers of column "
             f"{min(columns - reached_columns, key=int)}")

    cells_on_path, name, pin, net = worst
    steps = [f"{name}/{pin}"]
    while net in previous:
        step, step_pin = driver[net]
        steps.append(f"{step}/{step_pin} ({instances[step][0]})")
        net = previous[net]
    steps.append(f"{driver[net][0]}/{driver[net][1]} ({instances[driver[net][0]][0]})")
    steps.reverse()

    print(f"window-depth: {len(macros)} window macros, {len(operands)} operand registers in {len(columns)} columns")
    print(f"window-depth: {reached} of {inputs} operand register inputs are reached from the macros")
    for count in sorted(depths):
        print(f"window-depth: {depths[count]:6d} inputs at {count} cells")
    print(f"window-depth: longest path, {cells_on_path} cells")
    for step in steps:
        print(f"window-depth:   {step}")
    if cells_on_path > arguments.max_cells:
        fail(f"{cells_on_path} cells between a window macro and an operand register, more than {arguments.max_cells}")
    print(f"window-depth: PASS, at most {cells_on_path} cells (limit {arguments.max_cells}) in {arguments.netlist}")


if __name__ == "__main__":
    main()
