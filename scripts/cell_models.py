#!/usr/bin/env python3
import gzip
import re
import sys

USAGE = "usage: cell_models.py NETLIST OUTPUT LIBERTY... [--have MODEL.v]..."

# flops and latches switch 10 ps after their clock, so that data never races a clock
# that passes more zero-delay buffers
SEQUENTIAL_DELAY = 10


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)


def used_cells(netlist):
    cells = {}
    # the connections may start on the next line, as in the synthesized netlist
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\S?)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                connected = match.group(3) != ")"
                cells[match.group(1)] = cells.get(match.group(1), False) or connected
    return cells


def cell_bodies(text, wanted):
    bodies = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in bodies:
            continue
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    bodies[name] = text[match.end():position]
                    break
    return bodies


# liberty groups as (name, arguments, attributes, subgroups)
# a simple attribute ends at a semicolon or, as in some of the kit's files, at the end of its line
TOKEN = re.compile(r'\\\n|(\n)|[ \t\r]+|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1):
            yield ("newline", None)
        elif match.group(2) is not None:
            yield ("string", match.group(2).replace("\\\n", " "))
        elif match.group(3):
            yield ("punct", match.group(3))
        elif match.group(4):
            yield ("word", match.group(4))


def significant(stream):
    for kind, value in stream:
        if kind != "newline":
            return kind, value
    return "end", None


def parse_group(stream):
    attributes = {}
    groups = []
    while True:
        kind, value = significant(stream)
        if kind == "end" or (kind == "punct" and value == "}"):
            return attributes, groups
        if kind == "punct" and value == ";":
            continue
        name = value
        kind, value = significant(stream)
        if value == ":":
            parts = []
            for kind, value in stream:
                if (kind == "punct" and value == ";") or (kind == "newline" and parts):
                    break
                if kind != "newline":
                    parts.append(value)
            attributes[name] = " ".join(parts)
        elif value == "(":
            arguments = []
            for kind, value in stream:
                if kind == "punct" and value == ")":
                    break
                if kind in ("word", "string"):
                    arguments.append(value)
            kind, value = significant(stream)
            if value == "{":
                inner_attributes, inner_groups = parse_group(stream)
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                attributes[name] = arguments
        else:
            raise ValueError(f"unexpected {value!r} after {name!r}")


# liberty boolean expressions: ! and ' negate, ^ is xor, * & or a space is and, + | is or
class Expression:
    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()]", text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()!r}")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        item = self.take()
        if item == "!":
            result = "~" + self.parse_unary()
        elif item == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif item in ("0", "1"):
            result = "1'b" + item
        elif re.match(r"[A-Za-z_]", item):
            result = item
        else:
            raise ValueError(f"unexpected {item!r}")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(text):
    return Expression(text).parse()


def model(name, attributes, groups):
    pins = [group for group in groups if group[0] == "pin"]
    directions = {pin[1][0]: pin[2].get("direction", "") for pin in pins}
    ports = [pin for pin, direction in directions.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {directions[pin]} {pin};")

    gating = attributes.get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate style {gating}")
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin[2].get(key) == "true":
                    role[key] = pin[1][0]
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable += " | " + role["clock_gate_test_pin"]
        lines += [
            "  reg enabled;",
            f"  always @* if (!{clock}) enabled <= {enable};",
            f"  assign {role['clock_gate_out_pin']} = {clock} & enabled;",
        ]
        return lines + ["endmodule", ""]

    for group_name, arguments, state, _ in groups:
        if group_name == "statetable":
            raise ValueError(f"{name}: statetable without a known clock gate style")
        if group_name not in ("ff", "latch"):
            continue
        true_state, false_state = arguments
        lines += [f"  reg {true_state};", f"  wire {false_state} = ~{true_state};"]

        # asynchronous clear and preset, and the state while both are active
        controls = []
        if "clear" in state:
            lines.append(f"  wire cleared = {verilog(state['clear'])};")
            controls.append(("cleared", "1'b0"))
        if "preset" in state:
            lines.append(f"  wire preset = {verilog(state['preset'])};")
            controls.append(("preset", "1'b1"))
        events = [f"posedge {signal}" for signal, _ in controls]
        if len(controls) == 2:
            both = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var1"), "1'bx")
            controls.insert(0, ("cleared && preset", both))

        if group_name == "ff":
            lines.append(f"  wire clocked = {verilog(state['clocked_on'])};")
            lines.append(f"  always @({' or '.join(['posedge clocked'] + events)})")
            body = f"{true_state} <= #{SEQUENTIAL_DELAY} {verilog(state['next_state'])};"
        else:
            lines.append("  always @*")
            body = f"if ({verilog(state['enable'])}) {true_state} <= #{SEQUENTIAL_DELAY} {verilog(state['data_in'])};"
        for condition, value in reversed(controls):
            body = f"if ({condition}) {true_state} <= #{SEQUENTIAL_DELAY} {value}; else {body}"
        lines.append(f"    {body}")

    for pin in pins:
        function = pin[2].get("function")
        if directions[pin[1][0]] == "output":
            if function is None:
                raise ValueError(f"{name}: output {pin[1][0]} has no function")
            if "three_state" in pin[2]:
                raise ValueError(f"{name}: three-state output {pin[1][0]}")
            lines.append(f"  assign {pin[1][0]} = {verilog(function)};")
    return lines + ["endmodule", ""]


def main():
    arguments = sys.argv[1:]
    have = set()
    while "--have" in arguments:
        index = arguments.index("--have")
        with open(arguments[index + 1]) as handle:
            have |= set(re.findall(r"^\s*module\s+([\w$]+)", handle.read(), re.M))
        del arguments[index:index + 2]
    if len(arguments) < 3:
        sys.exit(USAGE)
    netlist, output, libraries = arguments[0], arguments[1], arguments[2:]

    cells = used_cells(netlist)
    with open(netlist) as handle:
        have |= set(re.findall(r"^\s*module\s+([\w$]+)", handle.read(), re.M))
    cells = {cell: connected for cell, connected in cells.items() if cell not in have}
    bodies = {}
    for library in libraries:
        bodies.update(cell_bodies(read_text(library), set(cells) - set(bodies)))

    text = ["`timescale 1ps / 1ps", ""]
    for cell in sorted(cells):
        if cell in bodies:
            attributes, groups = parse_group(tokens(bodies[cell]))
            text += model(cell, attributes, groups)
        elif not cells[cell]:
            text += [f"module {cell} ();", "endmodule", ""]
        else:
            sys.exit(f"cell_models: {cell} is in no Liberty file given")
    with open(output, "w") as handle:
        handle.write("\n".join(text))
    print(f"cell_models: {len(cells)} cells, {len(bodies)} from Liberty, written to {output}")


if __name__ == "__main__":
    main()
