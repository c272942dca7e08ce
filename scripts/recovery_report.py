#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import json
import math
import pathlib
import re
import sys
import tomllib


class InputError(Exception):
    pass


def fail(message):
    print(f"recovery: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def need(condition, message):
    if not condition:
        raise InputError(message)


def read_text(path):
    path = pathlib.Path(path)
    need(path.is_file(), f"no file {path}")
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return path.read_text()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise InputError(f"cannot read {path}: {error}")


def unescape(name):
    return name.replace("\\", "")


# tables

def number(value, digits=1):
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:,.{digits}f}"


def signed(value, digits):
    text = f"{value:+,.{digits}f}"
    return "+" + text[1:] if float(text.replace(",", "")) == 0 else text


def table(headers, rows):
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, body):
    print(title)
    print("-" * len(title))
    print()
    print(body)
    print()


# library views

def read_lef(paths):
    macros = {}
    current = None
    pin = None
    for path in paths:
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = current
                pin = None
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                current["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                current["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    need(macros, "the LEF files hold no cell")
    return macros


def read_leakage(paths):
    # mean leakage of a cell, the value of its leakage group without a state condition
    leakage = {}
    for path in paths:
        cell = None
        group = None
        for line in read_text(path).splitlines():
            line = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                leakage[cell] = {"default": 0.0, "states": []}
                continue
            if cell is None:
                continue
            if line.startswith("leakage_power"):
                group = {"value": None, "when": None}
            elif group is not None:
                if line.startswith("value"):
                    group["value"] = float(line.split(":")[1].strip(" ;\""))
                elif line.startswith("when"):
                    group["when"] = line.split(":", 1)[1].strip(" ;")
                elif line.startswith("}"):
                    need(group["value"] is not None, f"leakage group without a value in {cell} of {path}")
                    if group["when"] is None:
                        leakage[cell]["default"] += group["value"]
                    else:
                        leakage[cell]["states"].append(group["value"])
                    group = None
    need(leakage, "the Liberty files hold no cell")
    return leakage


# sign-off figures and power session

def read_report(path):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"cannot parse {path}: {error}")
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "cell_area_um2", "placed_cells",
            "macro_area_um2"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    need(not missing, f"{path} lacks {', '.join(missing)}")
    return figures


def read_instances(path):
    text = read_text(path)
    rows = list(csv.reader(text.splitlines(), delimiter="\t"))
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    need(rows and rows[0] == header, f"{path} does not begin with the header {' '.join(header)}")
    instances = {}
    for line_number, row in enumerate(rows[1:], 2):
        need(len(row) == 6, f"{path} line {line_number} has {len(row)} fields, not 6")
        try:
            values = [float(field) for field in row[2:]]
        except ValueError:
            raise InputError(f"{path} line {line_number} holds a power that is no number")
        need(all(math.isfinite(value) for value in values), f"{path} line {line_number} holds a power that is not finite")
        need(abs(sum(values[:3]) - values[3]) <= 1e-9 + 1e-6 * abs(values[3]),
             f"{path} line {line_number}: internal, switching and leakage do not add up to the total")
        need(row[0] not in instances, f"{path} lists {row[0]} twice")
        instances[row[0]] = {"cell": row[1], "power": values}
    need(instances, f"{path} lists no instance")
    return instances


def read_risk(path):
    text = read_text(path)
    hold = []
    repeaters = {}
    links = {}
    complete = False
    for line in text.splitlines():
        if not line.startswith("risk: FF "):
            continue
        found = re.match(r"risk: FF hold_buffers (\w+) (\S+) (\d+) buffers, (\d+) endpoints, capture ([-+][\d.]+) ps "
                         r"after launch, worst hold ([-+][\d.]+) ps$", line)
        if found:
            kind, unit, buffers, endpoints, capture, worst = found.groups()
            hold.append((kind, unit, int(buffers), int(endpoints), float(capture), float(worst)))
            continue
        found = re.match(r"risk: FF repeaters (\w+) (\w+) (\d+)$", line)
        if found:
            repeaters[(found.group(1), found.group(2))] = int(found.group(3))
            continue
        found = re.match(r"risk: FF scan_links (same_net|same_branch|other_branch) (\d+) links, (\d+) with hold buffers$",
                         line)
        if found:
            links[found.group(1)] = (int(found.group(2)), int(found.group(3)))
            continue
        if line.startswith("risk: FF complete"):
            complete = True
        elif line.startswith("risk: FF hold_buffers") or line.startswith("risk: FF scan_links"):
            raise InputError(f"{path}: cannot parse '{line}'")
    need(complete, f"{path} has no 'risk: FF complete' line")
    need(hold, f"{path} has no hold_buffers lines")
    need(("hold_repair", "buffer") in repeaters, f"{path} has no 'repeaters hold_repair buffer' line")
    need(set(links) == {"same_net", "same_branch", "other_branch"}, f"{path} lacks scan_links lines")
    return hold, repeaters, links


def read_chains(path):
    rows = list(csv.reader(read_text(path).splitlines(), delimiter="\t"))
    need(rows and rows[0] == ["chain", "position", "kind", "clock", "instance"],
         f"{path} does not begin with the header chain position kind clock instance")
    chains = collections.defaultdict(list)
    for line_number, row in enumerate(rows[1:], 2):
        need(len(row) == 5 and row[0].isdigit() and row[1].isdigit(), f"{path} line {line_number} cannot be parsed")
        chains[int(row[0])].append((int(row[1]), row[2], row[3], unescape(row[4])))
    need(chains, f"{path} lists no chain")
    for chain, entries in chains.items():
        entries.sort()
        need([entry[0] for entry in entries] == list(range(len(entries))),
             f"{path}: chain {chain} has gaps in its positions")
    return chains


# routed netlist

def read_netlist(path, macros):
    text = read_text(path)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    need(module, f"{path} holds no module")
    inputs, outputs = set(), set()
    cells = {}
    net_driver = {}
    net_loads = collections.defaultdict(list)
    pins_of = {}
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            need(found, f"{path}: cannot parse '{statement[:80]}'")
            direction, _, high, low, name = found.groups()
            if high is None:
                names = [name]
            else:
                step = 1 if int(low) <= int(high) else -1
                names = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            (inputs if direction == "input" else outputs).update(names)
            continue
        if words[0] == "wire":
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        need(found, f"{path}: cannot parse '{statement[:80]}'")
        cell, name, body = found.groups()
        need(cell in macros, f"{path}: cell {cell} of {name} is in no LEF file")
        name = unescape(name)
        cells[name] = cell
        pins = {}
        connections = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)", body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                width = sum(1 for member in macros[cell]["pins"] if member.startswith(pin + "["))
                need(width == len(bits), f"{path}: {name} connects {len(bits)} nets to {cell}'s {width}-bit {pin}")
                connections += [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                connections.append((pin, net))
        for pin, net in connections:
            if not net or re.match(r"^\d+'[bh]", net):
                continue
            net = unescape(net)
            pins[pin] = net
            need(pin in macros[cell]["pins"], f"{path}: {cell} has no pin {pin} ({name})")
            entry = macros[cell]["pins"][pin]
            if entry["use"] in ("POWER", "GROUND"):
                continue
            if entry["direction"] == "OUTPUT":
                net_driver[net] = (name, pin)
            else:
                net_loads[net].append((name, pin))
        pins_of[name] = pins
    need(cells, f"{path} holds no instance")
    for port in inputs:
        net_driver.setdefault(port, ("", port))
    for port in outputs:
        net_loads[port].append(("", port))
    return {"cells": cells, "pins": pins_of, "driver": net_driver, "loads": net_loads, "inputs": inputs,
            "outputs": outputs}


# grouping of instances

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def leaf_of(name):
    return name.split("/")[-1]


def unit_group(name, cell, macros):
    leaf = leaf_of(name)
    if macros[cell]["class"] in ("CORE SPACER", "CORE WELLTAP"):
        return "fill and tap"
    if re.match(r"^(clkbuf|clkload|clkinv)_", leaf):
        return "clock tree"
    if re.match(r"^(hold|rebuffer|input|output|remap|load_slew|split|wire|max_length|fanout|port_buffer_)\d+$", leaf):
        return "repair"
    if re.match(r"^scan_(en_tree|in_buffer|lockup)_", leaf):
        return "scan"
    found = re.match(r"^(u_\w+)[./]", name) or re.match(r"^(u_\w+)$", name)
    if found:
        return found.group(1)
    if re.match(r"^_\d+_$", name):
        return None
    return "other"


ORIGINS = ["registers", "macros", "synthesis logic", "clock gates", "clock tree", "hold buffers", "timing repair",
           "placement repair", "port buffers", "scan-enable tree", "scan ports and lockups", "fill", "decap", "tap",
           "other"]


def origin_of(name, cell, macros):
    leaf = leaf_of(name)
    if cell.startswith("FILLER"):
        return "fill"
    if cell.startswith("DECAP"):
        return "decap"
    if cell.startswith("TAP"):
        return "tap"
    if macros[cell]["class"].startswith("BLOCK"):
        return "macros"
    if re.match(r"^(clkbuf|clkload|clkinv)_", leaf):
        return "clock tree"
    if re.match(r"^hold\d+$", leaf):
        return "hold buffers"
    if re.match(r"^(rebuffer|remap|split|clone)\d+$", leaf):
        return "timing repair"
    if re.match(r"^(load_slew|max_cap|max_length|wire|fanout)\d+$", leaf):
        return "placement repair"
    if re.match(r"^((input|output)\d+|port_buffer_\d+)$", leaf):
        return "port buffers"
    if leaf.startswith("scan_en_tree_"):
        return "scan-enable tree"
    if re.match(r"^scan_(in_buffer|lockup)_", leaf):
        return "scan ports and lockups"
    if cell.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "registers"
    if re.match(r"^_\d+_$", name) or name.startswith("u_"):
        return "synthesis logic"
    return "other"


def trace_units(order, groups, netlist, macros):
    # a synthesis gate goes to the unit of the nearest register or macro that it feeds, searched backwards
    # level by level from every unit's cells, in the power session's order of instances, which is the DEF's
    unit_of = {}
    front = []
    for name in order:
        group = groups.get(name)
        if group and group.startswith("u_") and name in netlist["cells"]:
            unit_of[name] = group
            front.append(name)
    open_gates = sum(1 for name in order if groups.get(name, "") is None)
    while front and open_gates:
        following = []
        for name in front:
            unit = unit_of[name]
            cell = netlist["cells"][name]
            pins = netlist["pins"][name]
            for pin, entry in macros[cell]["pins"].items():
                if entry["use"] in ("POWER", "GROUND") or entry["direction"] == "OUTPUT" or pin not in pins:
                    continue
                net = pins[pin]
                source, _ = netlist["driver"].get(net, ("", ""))
                if not source or source in unit_of:
                    continue
                unit_of[source] = unit
                following.append(source)
                if groups.get(source, "") is None:
                    groups[source] = unit
                    open_gates -= 1
        front = following
    unnamed = 0
    for name in order:
        if groups.get(name, "") is None:
            groups[name] = "other logic"
            unnamed += 1
    return unnamed


def flavour_of(cell, macros):
    if macros[cell]["class"].startswith("BLOCK"):
        return "macro"
    found = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[found.group(1)] if found else "other"


# clock branches and scan links

def input_pin(netlist, macros, name):
    cell = netlist["cells"][name]
    for pin, net in netlist["pins"][name].items():
        entry = macros[cell]["pins"][pin]
        if entry["direction"] == "INPUT" and entry["use"] not in ("POWER", "GROUND"):
            return net
    return None


def branch_of(netlist, macros, net):
    # first cell ahead of a clock pin that is no buffer or inverter: a clock gate, or the root port
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source, pin = netlist["driver"].get(net, ("", ""))
        if not source:
            return f"root {pin}" if pin else "undriven"
        if not REPEATER.match(netlist["cells"][source]):
            return source
        net = input_pin(netlist, macros, source)
    return "undriven"


def scan_source(netlist, macros, net):
    holds = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        source, pin = netlist["driver"].get(net, ("", ""))
        if not source:
            return None, holds
        if not REPEATER.match(netlist["cells"][source]):
            return source, holds
        if re.match(r"^hold\d+$", leaf_of(source)):
            holds += 1
        net = input_pin(netlist, macros, source)
    return None, holds


def clock_net(netlist, name):
    return netlist["pins"][name].get("CLK")


# hold buffers by the endpoints behind them

def endpoints_behind(netlist, macros, net, cache):
    if net in cache:
        return cache[net]
    cache[net] = set()
    found = set()
    for load, pin in netlist["loads"].get(net, []):
        if not load:
            found.add(("ports", pin, "output_port"))
            continue
        cell = netlist["cells"][load]
        if macros[cell]["class"].startswith("BLOCK"):
            found.add((load, pin, "macro_input"))
            continue
        if cell.startswith("ICG"):
            found.add((load, pin, "gate_enable"))
            continue
        if SEQUENTIAL.match(cell):
            found.add((load, pin, "scan_data" if pin == "SI" else "register_data"))
            continue
        for output, following in netlist["pins"][load].items():
            if macros[cell]["pins"][output]["direction"] == "OUTPUT":
                found |= endpoints_behind(netlist, macros, following, cache)
    cache[net] = found
    return found


def ports_ahead(netlist, macros, net, cache):
    # input ports in the fan-in of a net through logic, up to registers and macros
    if net in cache:
        return cache[net]
    cache[net] = set()
    source, pin = netlist["driver"].get(net, ("", ""))
    if not source:
        found = {pin} if pin else set()
    else:
        cell = netlist["cells"][source]
        found = set()
        if not (macros[cell]["class"].startswith("BLOCK") or SEQUENTIAL.match(cell) or cell.startswith("ICG")):
            for input_name, following in netlist["pins"][source].items():
                entry = macros[cell]["pins"][input_name]
                if entry["direction"] != "OUTPUT" and entry["use"] not in ("POWER", "GROUND"):
                    found |= ports_ahead(netlist, macros, following, cache)
    cache[net] = found
    return found


# clocks, resets and the scan enable start no path that a hold buffer serves
QUIET_PORTS = {"clk", "pclk", "rst_n", "presetn", "scan_en"}


def hold_service(netlist, macros, buffer, behind, ahead):
    cell = netlist["cells"][buffer]
    output = next(net for pin, net in netlist["pins"][buffer].items()
                  if macros[cell]["pins"][pin]["direction"] == "OUTPUT")
    ends = endpoints_behind(netlist, macros, output, behind)
    if not ends:
        return None
    ports = ports_ahead(netlist, macros, input_pin(netlist, macros, buffer), ahead) - QUIET_PORTS
    kinds = collections.Counter()
    for instance, pin, kind in ends:
        unit = "ports" if instance == "ports" else re.sub(r"[./].*", "", instance)
        if ports and kind in ("scan_data", "register_data"):
            kind = "scan_port" if any(port.startswith("scan_in") for port in ports) else "input_port"
        kinds[(kind, unit)] += 1
    # a buffer ahead of several endpoints goes to the kind and unit that most of them share
    return sorted(kinds.items(), key=lambda item: (-item[1], item[0]))[0][0], len(ends)


# report

def main():
    parser = argparse.ArgumentParser(description="area and power baseline of a signed-off build")
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--risk-log", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--limits", required=True)
    arguments = parser.parse_args()

    try:
        report(arguments)
    except InputError as error:
        fail(str(error))


def report(arguments):
    lef_dir = pathlib.Path(arguments.lef_dir)
    need(lef_dir.is_dir(), f"no folder {lef_dir}")
    macros = read_lef(sorted(path for path in lef_dir.glob("*.lef") if "tech" not in path.name))
    figures = read_report(arguments.report)
    instances = read_instances(arguments.instances)
    hold_lines, repeaters, link_lines = read_risk(arguments.risk_log)
    chains = read_chains(arguments.chains)
    netlist = read_netlist(arguments.netlist, macros)
    liberty_dir = pathlib.Path(arguments.liberty_dir)
    need(liberty_dir.is_dir(), f"no folder {liberty_dir}")
    liberty_files = sorted(path for path in liberty_dir.glob("asap7sc7p5t_*_TT_*.lib*")
                           if re.search(r"_(RVT|LVT)_TT_", path.name))
    need(len(liberty_files) >= 10, f"{liberty_dir} holds {len(liberty_files)} TT Liberty files of RVT and LVT, "
                                   "not the 10 expected at least")
    leakage = read_leakage(liberty_files)
    try:
        macro_mw = tomllib.loads(read_text(arguments.limits)).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"cannot parse {arguments.limits}: {error}")

    # instances of the session against the netlist
    order = list(instances)
    for name, entry in instances.items():
        need(entry["cell"] in macros, f"{arguments.instances}: cell {entry['cell']} of {name} is in no LEF file")
    physical = {name for name, entry in instances.items()
                if macros[entry["cell"]]["class"] in ("CORE SPACER", "CORE WELLTAP")}
    logical = set(instances) - physical
    missing = logical - set(netlist["cells"])
    extra = set(netlist["cells"]) - logical
    need(not missing, f"{len(missing)} instances of the power session are not in the netlist, e.g. "
                      f"{sorted(missing)[0] if missing else ''}")
    need(not extra, f"{len(extra)} instances of the netlist are not in the power session, e.g. "
                    f"{sorted(extra)[0] if extra else ''}")
    for name in logical:
        need(netlist["cells"][name] == instances[name]["cell"],
             f"{name} is {netlist['cells'][name]} in the netlist and {instances[name]['cell']} in the power session")

    def area(cell):
        width, height = macros[cell]["size"]
        return width * height

    groups = {name: unit_group(name, entry["cell"], macros) for name, entry in instances.items()}
    unnamed_gates = sum(1 for group in groups.values() if group is None)
    left_over = trace_units(order, groups, netlist, macros)
    origins = {name: origin_of(name, entry["cell"], macros) for name, entry in instances.items()}

    print(f"Area and power of {figures.get('name', 'lme')}")
    print()
    print(f"sign-off report {arguments.report}")
    print(f"power session {arguments.instances}")
    print(f"{len(instances):,} instances, {len(logical):,} in the netlist {arguments.netlist}")
    print()

    # power by component
    milli = 1e3
    totals = collections.defaultdict(lambda: [0.0] * 4)
    for name, entry in instances.items():
        cell = entry["cell"]
        origin = origins[name]
        if origin == "macros":
            component = "macro"
        elif origin in ("clock tree", "clock gates"):
            component = "clock"
        elif origin == "registers" or (origin == "scan ports and lockups" and SEQUENTIAL.match(cell)):
            component = "sequential"
        elif origin in ("fill", "decap", "tap"):
            component = "fill"
        else:
            component = "combinational"
        for index, value in enumerate(entry["power"]):
            totals[component][index] += value * milli
    session = [sum(totals[component][index] for component in totals) for index in range(4)]
    extra_macro = 0.0
    macro_counts = collections.Counter(entry["cell"] for name, entry in instances.items() if origins[name] == "macros")
    for cell, count in macro_counts.items():
        extra_macro += count * float(macro_mw.get(cell, 0.0))
    rows = []
    for label, key, computed in [
            ("clock (tree buffers and clock gates)", "clock_power_mw", totals["clock"][3]),
            ("sequential (registers and the lockup)", "sequential_power_mw", totals["sequential"][3]),
            ("combinational (all other standard cells)", "combinational_power_mw", totals["combinational"][3]),
            ("macros, Liberty and macro_mw", "macro_power_mw", totals["macro"][3] + extra_macro),
            ("total", "power_mw", totals["clock"][3] + totals["sequential"][3] + totals["combinational"][3]
             + totals["macro"][3] + extra_macro),
            ("internal", "internal_power_mw", session[0]),
            ("switching", "switching_power_mw", session[1]),
            ("leakage", "leakage_power_mw", session[2])]:
        rows.append([label, f"``{key}``", f"{figures[key]:.3f}", f"{computed:.3f}", signed(computed - figures[key], 4)])
    section("Power at TT by component", table(["Component", "Sign-off figure", "Sign-off mW", "From instances mW",
                                               "Difference mW"], rows))
    standard = totals["clock"][3] + totals["sequential"][3] + totals["combinational"][3] + totals["fill"][3]
    rows = [["macros, Liberty views", f"{totals['macro'][0]:.3f}", f"{totals['macro'][1]:.3f}",
             f"{totals['macro'][2]:.3f}", f"{totals['macro'][3]:.3f}"],
            ["macros, ``power.macro_mw``", "", "", "", f"{extra_macro:.3f}"],
            ["standard cells", *(f"{sum(totals[c][i] for c in totals if c != 'macro'):.3f}" for i in range(4))],
            ["session total", *(f"{value:.3f}" for value in session)]]
    section("Macros and standard cells", table(["Share", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], rows))
    print(f"power_mw less the macros' {figures['macro_power_mw']:.3f} mW: standard cells {figures['power_mw'] - figures['macro_power_mw']:.3f} mW "
          f"(from instances {standard:.3f} mW)")
    print(f"internal + switching + leakage: {figures['internal_power_mw'] + figures['switching_power_mw'] + figures['leakage_power_mw']:.3f} mW, "
          f"the session's sum over all instances, the macros' Liberty power included and power.macro_mw not")
    print(f"fill, decap and tap in the session: {totals['fill'][3]:.6f} mW")
    print()

    # power and area by unit and by origin
    def summary(keys, key_of):
        sums = {key: [0, 0.0, 0.0, 0.0, 0, 0.0, 0.0] for key in keys}
        for name, entry in instances.items():
            key = key_of(name)
            sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0, 0.0, 0.0])
            if macros[entry["cell"]]["class"].startswith("BLOCK"):
                sums[key][4] += 1
                sums[key][5] += area(entry["cell"])
                sums[key][6] += entry["power"][3] * milli
            else:
                sums[key][0] += 1
                sums[key][1] += area(entry["cell"])
                sums[key][2] += entry["power"][3] * milli
                sums[key][3] += entry["power"][2] * 1e6
        return sums

    headers = ["Cells", "Cell area um2", "Power mW", "Leakage uW", "Macros", "Macro area um2", "Macro power mW"]

    def rows_of(sums, order_of_keys):
        rows = []
        total = [0, 0.0, 0.0, 0.0, 0, 0.0, 0.0]
        for key in order_of_keys:
            values = sums[key]
            if not values[0] and not values[4]:
                continue
            rows.append([key, number(values[0]), f"{values[1]:,.1f}", f"{values[2]:.3f}", f"{values[3]:.3f}",
                         number(values[4]) if values[4] else "", f"{values[5]:,.1f}" if values[4] else "",
                         f"{values[6]:.3f}" if values[4] else ""])
            total = [a + b for a, b in zip(total, values)]
        rows.append(["total", number(total[0]), f"{total[1]:,.1f}", f"{total[2]:.3f}", f"{total[3]:.3f}",
                     number(total[4]), f"{total[5]:,.1f}", f"{total[6]:.3f}"])
        return rows

    by_unit = summary([], lambda name: groups[name])
    unit_order = sorted(key for key in by_unit if key.startswith("u_")) + \
        [key for key in ("clock tree", "repair", "scan", "other logic", "fill and tap", "other") if key in by_unit]
    section("Power and area by unit", table(["Unit"] + headers, rows_of(by_unit, unit_order)))
    print(f"{unnamed_gates - left_over:,} of {unnamed_gates:,} unnamed synthesis gates traced to a unit, "
          f"{left_over} left as other logic")
    print()
    by_origin = summary(ORIGINS, lambda name: origins[name])
    section("Power and area by origin", table(["Origin"] + headers, rows_of(by_origin, ORIGINS)))

    # hold buffers
    hold_buffers = [name for name in order if origins[name] == "hold buffers"]
    need(hold_buffers, "the layout holds no hold buffer")
    behind, ahead = {}, {}
    assigned = {}
    shared = 0
    for buffer in hold_buffers:
        service = hold_service(netlist, macros, buffer, behind, ahead)
        need(service, f"hold buffer {buffer} drives no endpoint")
        assigned[buffer] = service[0]
        shared += service[1] > 1
    structural = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for buffer, key in assigned.items():
        entry = instances[buffer]
        structural[key][0] += 1
        structural[key][1] += area(entry["cell"])
        structural[key][2] += entry["power"][3] * milli
        structural[key][3] += entry["power"][2] * 1e6
    rows = []
    risk_keys = set()
    for kind, unit, buffers, endpoints, capture, worst in sorted(hold_lines):
        risk_keys.add((kind, unit))
        mine = structural.get((kind, unit), [0, 0.0, 0.0, 0.0])
        rows.append([kind, unit, number(buffers), number(endpoints), f"{capture:+.1f}", f"{worst:+.1f}",
                     number(mine[0]), f"{mine[1]:.1f}", f"{mine[2]:.3f}", f"{mine[3]:.3f}"])
    for key in sorted(set(structural) - risk_keys):
        mine = structural[key]
        rows.append([key[0], key[1], "0", "0", "", "", number(mine[0]), f"{mine[1]:.1f}", f"{mine[2]:.3f}",
                     f"{mine[3]:.3f}"])
    risk_total = sum(line[2] for line in hold_lines)
    rows.append(["total", "", number(risk_total), number(sum(line[3] for line in hold_lines)), "", "",
                 number(len(assigned)), f"{sum(v[1] for v in structural.values()):.1f}",
                 f"{sum(v[2] for v in structural.values()):.3f}", f"{sum(v[3] for v in structural.values()):.3f}"])
    section("Hold buffers by cause and unit", table(
        ["Cause", "Unit", "Buffers (FF.log)", "Endpoints", "Capture ps", "Worst hold ps", "Buffers (netlist)",
         "Area um2", "Power mW", "Leakage uW"], rows))
    by_cause = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for kind, unit, buffers, *_ in hold_lines:
        by_cause[kind][0] += buffers
    for (kind, unit), values in structural.items():
        by_cause[kind][1] += values[0]
        by_cause[kind][2] += values[1]
        by_cause[kind][3] += values[2]
    rows = [[kind, number(v[0]), number(v[1]), f"{v[2]:.1f}", f"{v[3]:.3f}"] for kind, v in sorted(by_cause.items())]
    section("Hold buffers by cause", table(["Cause", "Buffers (FF.log)", "Buffers (netlist)", "Area um2", "Power mW"],
                                           rows))
    agree = sum(min(line[2], structural.get((line[0], line[1]), [0])[0]) for line in hold_lines)
    print(f"hold buffers: {len(hold_buffers):,} named hold<N> in the layout, FF.log counts "
          f"{repeaters[('hold_repair', 'buffer')]:,} hold-repair buffers and assigns {risk_total:,}")
    print(f"{shared:,} buffers lie ahead of more than one endpoint; the netlist's assignment agrees with FF.log "
          f"on {agree:,} of {risk_total:,} buffers by cause and unit")
    print()

    # scan links and chain crossings
    sequential = {name for name, cell in netlist["cells"].items() if SEQUENTIAL.match(cell)}
    branch_cache = {}

    def branch(name):
        net = clock_net(netlist, name)
        need(net, f"{name} has no CLK net in the netlist")
        if net not in branch_cache:
            branch_cache[net] = branch_of(netlist, macros, net)
        return branch_cache[net]

    links = collections.Counter()
    for name in sorted(sequential):
        si = netlist["pins"][name].get("SI")
        if si is None:
            continue
        source, holds = scan_source(netlist, macros, si)
        if source is None or source not in sequential:
            continue
        if clock_net(netlist, source) == clock_net(netlist, name):
            kind = "same_net"
        elif branch(source) == branch(name):
            kind = "same_branch"
        else:
            kind = "other_branch"
        links[(kind, bool(holds))] += 1
    labels = {"same_net": "same leaf net", "same_branch": "same gate or root, other leaf net",
              "other_branch": "different gates, or a gate and the root"}
    rows = []
    for kind in ("same_net", "same_branch", "other_branch"):
        total_links = links[(kind, True)] + links[(kind, False)]
        rows.append([labels[kind], number(link_lines[kind][0]), number(link_lines[kind][1]), number(total_links),
                     number(links[(kind, True)])])
    section("Scan links by the clocks of their two flops", table(
        ["Clocks of the two flops", "Links (FF.log)", "With hold buffers", "Links (netlist)", "With hold buffers"],
        rows))

    rows = []
    sums = [0, 0, 0, 0]
    for chain in sorted(chains):
        entries = chains[chain]
        flops = [entry for entry in entries if entry[1] == "flop"]
        for entry in flops:
            need(entry[3] in netlist["cells"], f"chain {chain} position {entry[0]}: {entry[3]} is not in the netlist")
        gates = [branch(entry[3]) for entry in entries if entry[1] == "flop"]
        crossings = sum(1 for first, second in zip(gates, gates[1:]) if first != second)
        distinct = len(set(gates))
        clocks = "/".join(sorted({entry[2] for entry in entries}))
        rows.append([str(chain), clocks, number(len(flops)), number(distinct), number(crossings),
                     number(distinct - 1)])
        sums = [sums[0] + len(flops), sums[1] + distinct, sums[2] + crossings, sums[3] + distinct - 1]
    rows.append(["total", "", number(sums[0]), number(sums[1]), number(sums[2]), number(sums[3])])
    section("Clock-gate crossings by chain", table(
        ["Chain", "Clocks", "Flops", "Gate groups", "Crossings", "Fewest if grouped"], rows))

    # Vt by unit
    def vt_key(name):
        origin = origins[name]
        if origin in ("fill", "decap", "tap"):
            return origin
        return groups[name]

    vt = collections.defaultdict(lambda: {"LVT": [0, 0.0, 0.0], "RVT": [0, 0.0, 0.0]})
    for name, entry in instances.items():
        flavour = flavour_of(entry["cell"], macros)
        if flavour not in ("LVT", "RVT"):
            continue
        values = vt[vt_key(name)][flavour]
        values[0] += 1
        values[1] += area(entry["cell"])
        values[2] += entry["power"][2] * 1e6
    keys = sorted(key for key in vt if key.startswith("u_")) + \
        [key for key in ("clock tree", "repair", "scan", "other logic", "other", "fill", "decap", "tap") if key in vt]
    rows = []
    total = [0, 0.0, 0.0, 0, 0.0, 0.0]
    for key in keys:
        lvt, rvt = vt[key]["LVT"], vt[key]["RVT"]
        rows.append([key, number(lvt[0]), f"{lvt[1]:,.1f}", f"{lvt[2]:.3f}", number(rvt[0]), f"{rvt[1]:,.1f}",
                     f"{rvt[2]:.3f}"])
        total = [a + b for a, b in zip(total, lvt + rvt)]
    rows.append(["total", number(total[0]), f"{total[1]:,.1f}", f"{total[2]:.3f}", number(total[3]),
                 f"{total[4]:,.1f}", f"{total[5]:.3f}"])
    section("LVT and RVT cells by unit", table(
        ["Unit", "LVT", "LVT um2", "LVT leakage uW", "RVT", "RVT um2", "RVT leakage uW"], rows))

    # what cell_area_um2 counts
    area_of = collections.defaultdict(float)
    for name, entry in instances.items():
        area_of[origins[name] if origins[name] in ("fill", "decap", "tap", "macros") else "logic"] += \
            area(entry["cell"])
    candidates = [("standard cells without fill, decap and tap", ["logic"]),
                  ("standard cells with tap", ["logic", "tap"]),
                  ("standard cells with decap and tap", ["logic", "decap", "tap"]),
                  ("standard cells with fill, decap and tap", ["logic", "fill", "decap", "tap"]),
                  ("all cells with the macros", ["logic", "fill", "decap", "tap", "macros"])]
    rows = []
    match = None
    for label, parts in candidates:
        value = sum(area_of[part] for part in parts)
        close = abs(value - figures["cell_area_um2"]) < 0.05
        if close and match is None:
            match = label
        rows.append([label, f"{value:,.3f}", signed(value - figures["cell_area_um2"], 3)])
    section("What cell_area_um2 counts", table(["Sum of LEF outlines", "um2", "Against cell_area_um2"], rows))
    need(match, f"cell_area_um2 {figures['cell_area_um2']:.3f} matches no sum of LEF outlines")
    placed = sum(1 for name in instances if origins[name] not in ("fill", "decap", "tap", "macros"))
    print(f"cell_area_um2 {figures['cell_area_um2']:,.3f} um2 is the sum of the {match}")
    print(f"placed_cells {figures['placed_cells']:,}, standard cells without fill, decap and tap {placed:,}")
    print()

    # leakage saved by RVT in place of every LVT cell
    rows = []
    no_view = collections.Counter()
    savings = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, entry in instances.items():
        cell = entry["cell"]
        if flavour_of(cell, macros) != "LVT":
            continue
        twin = cell[:-1] + "R"
        key = "fill and decap" if origins[name] in ("fill", "decap") else "tap" if origins[name] == "tap" else "logic"
        if cell not in leakage or twin not in leakage:
            no_view[key] += 1
            continue
        need(twin in macros, f"{cell} has no RVT twin {twin} in the LEF files")
        low, regular = leakage[cell]["default"], leakage[twin]["default"]
        session_leakage = entry["power"][2] * 1e6
        values = savings[key]
        values[0] += 1
        values[1] += session_leakage
        values[2] += session_leakage * (1 - regular / low) if low > 0 else 0.0
        values[3] += (low - regular) * 1e-6
    for key in ("logic", "fill and decap", "tap"):
        values = savings.get(key, [0, 0.0, 0.0, 0.0])
        if not values[0] and not no_view[key]:
            continue
        rows.append([key, number(values[0]), number(no_view[key]), f"{values[1]:.3f}", f"{values[2]:.3f}",
                     f"{values[3]:.3f}"])
    section("Leakage saved by RVT twins of every LVT cell", table(
        ["Cells", "LVT with views", "LVT without views", "Session leakage uW", "Saving, scaled uW",
         "Saving, Liberty means uW"], rows))
    print("scaled: each cell's session leakage times one less the ratio of the RVT twin's mean leakage to its own; "
          "Liberty means: the difference of the two cells' mean leakage")
    print()
    print("recovery: complete")


if __name__ == "__main__":
    main()
