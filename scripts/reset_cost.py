#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import pathlib
import re
import sys


class InputError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise InputError(message)


def read_text(path):
    path = pathlib.Path(path)
    need(path.is_file(), f"no file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


# liberty: area and output function of every cell

def read_liberty(folder, corner):
    cells = {}
    files = sorted(pathlib.Path(folder).glob(f"asap7sc7p5t_*_{corner}_nldm_*"))
    need(files, f"no {corner} liberty in {folder}")
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    for path in files:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            match = cell_re.match(line)
            if match:
                name = match.group(1)
                cells[name] = {"area": None, "functions": {}, "inputs": []}
                pin = None
                continue
            if name is None:
                continue
            match = re.match(r"^\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cells[name]["area"] is None:
                cells[name]["area"] = float(match.group(1))
            match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
            match = re.match(r"^\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin and match.group(1) == "input":
                cells[name]["inputs"].append(pin)
            match = re.match(r"^\s*function\s*:\s*\"(.*)\"", line)
            if match and pin:
                cells[name]["functions"][pin] = match.group(1)
    need(cells, f"no cells read from {folder}")
    return cells


def compile_function(text):
    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    need(re.fullmatch(r"[\w\s()]*", expression.replace("^", "")), f"cannot read function {text}")
    expression = re.sub(r"(\w+)\s*\^\s*(\w+)", r"(\1 != \2)", expression)
    return compile(expression, text, "eval")


def reduced(cell, output, fixed_pin, fixed_value):
    """What the output becomes with one input held: a literal ('A', '!A'), a constant, or None."""
    code = compile_function(cell["functions"][output])
    free = [pin for pin in cell["inputs"] if pin != fixed_pin]
    rows = []
    for values in itertools.product([False, True], repeat=len(free)):
        scope = dict(zip(free, values))
        scope[fixed_pin] = bool(fixed_value)
        rows.append((scope, bool(eval(code, {}, scope))))
    results = {value for _, value in rows}
    if len(results) == 1:
        return "constant"
    for pin in free:
        if all(value == scope[pin] for scope, value in rows):
            return pin
        if all(value != scope[pin] for scope, value in rows):
            return "!" + pin
    return None


def sequential(cell):
    names = set(re.findall(r"[A-Za-z_]\w*", " ".join(cell["functions"].values())))
    return not cell["functions"] or bool(names - set(cell["inputs"]))


# netlist of the top module

def read_netlist(path):
    text = read_text(path)
    start = text.find("module lme(")
    need(start >= 0, f"no module lme in {path}")
    top = text[start:]
    end = top.find("\nendmodule")
    need(end > 0, f"module lme has no end in {path}")
    top = top[:end]
    cells = []
    inst_re = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\(\s*\n(.*?)\n\s*\);", re.S | re.M)
    pin_re = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in inst_re.finditer(top):
        kind, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in pin_re.findall(body)}
        cells.append({"kind": kind, "name": name.lstrip("\\"), "pins": pins})
    need(len(cells) > 1000, f"only {len(cells)} instances read from {path}")
    return cells


FLOP_RE = re.compile(r"^(?P<base>.*?)(?P<bits>(\[\d+\])*)\$_(?P<kind>[A-Z]+)_(?P<polarity>[A-Z0-9]*)_$")


def register_kind(kind, polarity):
    if kind.startswith("SDFF"):
        return "sync"
    if kind.startswith("DFF") and re.search(r"[01]", polarity):
        return "async"
    if kind.startswith("DFF"):
        return "none"
    return None


def group_of(base):
    return re.sub(r"\[\d+\]", "[*]", base)


def unit_of(base):
    return base.split(".")[0] if "." in base else "lme"


def read_list(path):
    entries = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"([\w.\[\]:*]+)(?:\s+bits\s+([\d:,]+))?", line)
        need(match, f"{path}:{number}: cannot read '{line}'")
        pattern, bits = match.groups()
        ranges = []
        regex = ""
        for token in re.split(r"(\[[^\]]*\])", pattern):
            index = re.fullmatch(r"\[(\d+):(\d+)\]", token)
            if index:
                ranges.append((int(index.group(1)), int(index.group(2))))
                regex += r"\[(\d+)\]"
            elif token == "[*]":
                ranges.append(None)
                regex += r"\[(\d+)\]"
            elif token.startswith("["):
                need(re.fullmatch(r"\[\d+\]", token), f"{path}:{number}: cannot read '{token}'")
                regex += re.escape(token)
            else:
                regex += re.escape(token)
        selected = None
        if bits:
            selected = set()
            for part in bits.split(","):
                low, _, high = part.partition(":")
                need(low.isdigit() and (not high or high.isdigit()), f"{path}:{number}: cannot read bits '{bits}'")
                selected |= set(range(int(low), int(high or low) + 1))
        entries.append({"text": line, "regex": re.compile("^" + regex + r"((?:\[\d+\])*)$"),
                        "ranges": ranges, "bits": selected, "used": 0})
    need(entries, f"no registers listed in {path}")
    return entries


def listed(entries, name):
    for entry in entries:
        match = entry["regex"].match(name)
        if not match:
            continue
        groups = match.groups()
        if not all(limits is None or limits[0] <= int(value) <= limits[1]
                   for limits, value in zip(entry["ranges"], groups[:-1])):
            continue
        trailing = re.findall(r"\[(\d+)\]", groups[-1])
        if entry["bits"] is not None and (not trailing or int(trailing[-1]) not in entry["bits"]):
            continue
        entry["used"] += 1
        return True
    return False


def verdict(entry):
    if entry["dropped"] == entry["bits"]:
        return "drop"
    if entry["dropped"] == 0:
        return "keep"
    return f"drop {entry['dropped']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--drop", required=True, help="registers that lose the core reset")
    parser.add_argument("--instances", help="sign-off power table of the routed layout")
    parser.add_argument("--copies", help="file for the pure copies: register, removed cell, its kept input pin")
    parser.add_argument("--reset-instance", default="u_core_reset_sync")
    parser.add_argument("--reset-pin", default="sync_reset")
    args = parser.parse_args()

    library = read_liberty(args.liberty_dir, "SS")
    cells = read_netlist(args.netlist)
    entries = read_list(args.drop)

    drivers = {}
    loads = collections.defaultdict(list)
    for cell in cells:
        master = library.get(cell["kind"])
        for pin, net in cell["pins"].items():
            if master and pin in master["functions"]:
                drivers[net] = (cell, pin)
            elif master is None and pin in ("QN", "Q", "GCLK"):
                drivers[net] = (cell, pin)
            else:
                loads[net].append((cell, pin))

    # reset net and its tree of inverters and buffers, with each net's inactive value
    source = [cell for cell in cells if cell["name"] == args.reset_instance]
    need(len(source) == 1, f"no instance {args.reset_instance}")
    reset_net = source[0]["pins"].get(args.reset_pin)
    need(reset_net, f"{args.reset_instance} has no pin {args.reset_pin}")
    inactive = {reset_net: False}
    tree = []
    pending = [reset_net]
    while pending:
        net = pending.pop()
        for cell, pin in loads[net]:
            master = library.get(cell["kind"])
            if master is None or len(master["inputs"]) != 1:
                continue
            output, function = next(iter(master["functions"].items()))
            out_net = cell["pins"].get(output)
            inverting = function.strip().startswith("!")
            inactive[out_net] = inactive[net] != inverting
            tree.append(cell)
            pending.append(out_net)

    # registers
    registers = {}
    for cell in cells:
        match = FLOP_RE.match(cell["name"])
        if not match:
            continue
        kind = register_kind(match.group("kind"), match.group("polarity"))
        need(kind, f"cannot read the register kind of {cell['name']}")
        base = match.group("base")
        full = base + match.group("bits")
        registers[cell["name"]] = {"cell": cell, "base": base, "group": group_of(base), "kind": kind,
                                   "drop": listed(entries, full)}
    need(registers, "no registers recognised")
    unused = [entry["text"] for entry in entries if entry["used"] == 0]
    need(not unused, f"listed registers not in the netlist: {', '.join(unused)}")
    flop_by_d = collections.defaultdict(list)
    for info in registers.values():
        d_net = info["cell"]["pins"].get("D")
        need(d_net, f"register {info['cell']['name']} has no D pin")
        flop_by_d[d_net].append(info)
    gates = collections.defaultdict(list)
    for cell in cells:
        if cell["kind"].startswith("ICG"):
            gates[cell["pins"]["ENA"]].append(cell)

    # every cell that reads the reset tree: removable where it reduces to a literal
    tree_names = {cell["name"] for cell in tree}
    reset_cells = []
    for net, value in inactive.items():
        for cell, pin in loads[net]:
            if cell["name"] in tree_names:
                continue
            master = library.get(cell["kind"])
            if master is None or cell["name"] in registers or sequential(master):
                continue
            need(master["functions"], f"cell {cell['kind']} has no function")
            output = next(iter(master["functions"]))
            result = reduced(master, output, pin, value)
            reset_cells.append({"cell": cell, "result": result, "output": cell["pins"][output]})

    # what each reset cell serves: registers through D, or a clock gate's enable
    def served(net, depth=0, seen=None):
        seen = seen if seen is not None else set()
        if net in seen or depth > 12:
            return [], []
        seen.add(net)
        flops = list(flop_by_d.get(net, []))
        gate_list = list(gates.get(net, []))
        for cell, pin in loads[net]:
            master = library.get(cell["kind"])
            if master is None or cell["name"] in registers or not master["functions"]:
                continue
            output = next(iter(master["functions"]))
            more_flops, more_gates = served(cell["pins"][output], depth + 1, seen)
            flops += more_flops
            gate_list += more_gates
        return flops, gate_list

    groups = collections.OrderedDict()
    for info in sorted(registers.values(), key=lambda item: item["group"]):
        entry = groups.setdefault(info["group"], {"unit": unit_of(info["base"]), "bits": 0, "kind": set(),
                                                  "dropped": 0, "cells": 0, "area": 0.0, "merged": 0,
                                                  "gate_cells": 0, "gate_area": 0.0, "names": []})
        entry["bits"] += 1
        entry["kind"].add(info["kind"])
        entry["dropped"] += 1 if info["drop"] else 0

    power = {}
    if args.instances:
        for number, line in enumerate(read_text(args.instances).splitlines()):
            fields = line.split("\t")
            if number == 0:
                need(fields[:2] == ["instance", "cell"] and fields[-1] == "total_w", "unexpected power table header")
                continue
            need(len(fields) == 6, f"power table line {number + 1} unread")
            power[fields[0]] = float(fields[5])

    inverter_area = library["INVx1_ASAP7_75t_R"]["area"]
    expected = {"cells": 0, "area": 0.0, "power": 0.0, "unmatched": 0}
    unattributed = 0
    gate_cells = collections.defaultdict(list)
    removed = []
    for item in reset_cells:
        flops, gate_list = served(item["output"])
        result = item["result"]
        removable = result is not None and result != "constant"
        area = library[item["cell"]["kind"]]["area"] if removable else 0.0
        if removable and result.startswith("!"):
            area -= inverter_area
        for gate in gate_list:
            if not flops:
                gate_cells[gate["name"]].append((item, removable, area))
        if not flops and not gate_list:
            unattributed += 1
            continue
        if not flops:
            continue
        groups_hit = sorted({info["group"] for info in flops})
        share = 1.0 / len(groups_hit)
        for group in groups_hit:
            entry = groups[group]
            if removable:
                entry["cells"] += share
                entry["area"] += area * share
            else:
                entry["merged"] += share
        if removable and all(info["drop"] for info in flops):
            item["unit"] = unit_of(flops[0]["base"])
            removed.append((item, area))

    # gates: the registers behind each, and whether every one of them is dropped
    clock_groups = collections.defaultdict(set)
    clock_flops = collections.defaultdict(list)
    for info in registers.values():
        clock_groups[info["cell"]["pins"].get("CLK")].add(info["group"])
        clock_flops[info["cell"]["pins"].get("CLK")].append(info)
    gate_dropped = {}
    for gate in itertools.chain.from_iterable(gates.values()):
        behind = clock_groups.get(gate["pins"].get("GCLK"), set())
        flops = clock_flops.get(gate["pins"].get("GCLK"), [])
        gate_dropped[gate["name"]] = (bool(flops) and all(info["drop"] for info in flops),
                                      sorted(behind))
    gate_table = collections.OrderedDict()
    enable_items = {}
    for name, items in gate_cells.items():
        for item, removable, area in items:
            enable_items.setdefault(item["cell"]["name"], (item, removable, area, set()))[3].add(name)
    for item, removable, area, served_gates in enable_items.values():
        goes = all(gate_dropped[name][0] for name in served_gates)
        label = " ".join(sorted({", ".join(gate_dropped[name][1]) for name in served_gates}))
        row = gate_table.setdefault(label, {"gates": set(), "cells": 0, "area": 0.0, "goes": goes})
        row["gates"] |= served_gates
        row["goes"] = row["goes"] and goes
        if removable:
            row["cells"] += 1
            row["area"] += area
            if goes:
                item["unit"] = unit_of(next(iter(served_gates)))
                removed.append((item, area))

    by_unit = collections.OrderedDict()
    for info in sorted(registers.values(), key=lambda info: info["base"]):
        row = by_unit.setdefault(unit_of(info["base"]), {"registers": 0, "reset": 0, "dropped": 0, "cells": 0,
                                                          "area": 0.0, "power": 0.0})
        row["registers"] += 1
        row["reset"] += 1 if info["kind"] == "sync" else 0
        row["dropped"] += 1 if info["drop"] else 0
    for item, area in removed:
        row = by_unit[item["unit"]]
        row["cells"] += 1
        row["area"] += area
        row["power"] += power.get(item["cell"]["name"], 0.0)
    for item, area in removed:
        expected["cells"] += 1
        expected["area"] += area
        name = item["cell"]["name"]
        if power:
            if name in power:
                expected["power"] += power[name]
            else:
                expected["unmatched"] += 1

    # pure copies: a dropped register whose D is then another register's output or a port
    outputs = {}
    for info in registers.values():
        for pin in ("Q", "QN"):
            if pin in info["cell"]["pins"]:
                outputs[info["cell"]["pins"][pin]] = info
    removed_by_output = {item["output"]: item for item, _ in removed}
    copies = collections.Counter()
    copy_rows = []
    for info in registers.values():
        if not info["drop"]:
            continue
        item = removed_by_output.get(info["cell"]["pins"]["D"])
        if item is None:
            continue
        pin = item["result"].lstrip("!")
        source = item["cell"]["pins"].get(pin)
        origin = drivers.get(source)
        if source in outputs or origin is None or origin[0]["kind"] not in library:
            copies[info["group"]] += 1
            copy_rows.append((info["cell"]["name"], item["cell"]["name"], pin))

    if args.copies:
        with open(args.copies, "w") as stream:
            for row in copy_rows:
                stream.write(" ".join(row) + "\n")

    # report
    print(f"netlist {args.netlist}: {len(cells)} instances, {len(registers)} registers")
    print(f"reset net {reset_net}: {len(tree)} tree cells, {len(reset_cells)} cells read the reset,"
          f" {sum(1 for item in reset_cells if item['result'] not in (None, 'constant'))} of them removable,"
          f" {unattributed} serve no register or gate")
    print()
    headers = ["unit", "register", "bits", "reset", "verdict", "reset cells", "area um2", "merged"]
    rows = []
    for group, entry in groups.items():
        rows.append([entry["unit"], group, entry["bits"], "/".join(sorted(entry["kind"])),
                     verdict(entry), f"{entry['cells']:.0f}",
                     f"{entry['area']:.2f}", f"{entry['merged']:.0f}"])
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    print("  ".join("=" * width for width in widths))
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)))
    print("  ".join("=" * width for width in widths))
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print("  ".join("=" * width for width in widths))
    print()
    print("clock gate enables that read the reset, by the registers behind the gates")
    for label, row in gate_table.items():
        print(f"  {label}: {len(row['gates'])} gates, {row['cells']} removable cells, {row['area']:.3f} um2,"
              f" reset term {'goes' if row['goes'] else 'stays'}")
    print()
    total_reset = sum(entry["area"] for entry in groups.values())
    print("dropped registers that become pure copies (a hold path loses the reset cell)")
    for group, count in sorted(copies.items()):
        print(f"  {group}: {count}")
    print(f"  total: {sum(copies.values())}")
    print()
    tree_loads = sum(1 for net in inactive for cell, _ in loads[net] if cell["name"] not in tree_names)
    removed_names = {item["cell"]["name"] for item, _ in removed}
    kept_loads = sum(1 for net in inactive for cell, _ in loads[net]
                     if cell["name"] not in tree_names and cell["name"] not in removed_names)
    print(f"reset tree: {len(tree)} inverters and buffers for {tree_loads} loads, of which {kept_loads} remain")
    print("expected saving by unit")
    print(f"  {'unit':18s} {'registers':>9s} {'sync reset':>10s} {'dropped':>7s} {'cells':>6s} {'um2':>8s} {'mW':>7s}")
    for unit, row in by_unit.items():
        print(f"  {unit:18s} {row['registers']:9d} {row['reset']:10d} {row['dropped']:7d} {row['cells']:6d}"
              f" {row['area']:8.2f} {row['power'] * 1e3:7.3f}")
    print()
    print(f"reset cells in front of D: {sum(entry['cells'] for entry in groups.values()):.0f} cells,"
          f" {total_reset:.2f} um2")
    print(f"expected saving: {expected['cells']} cells, {expected['area']:.2f} um2", end="")
    if power:
        print(f", {expected['power'] * 1e3:.3f} mW at the power table's corner"
              f" ({expected['unmatched']} cells not in the table)")
    else:
        print()


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"reset-cost: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
