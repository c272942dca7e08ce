#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

SEGMENT = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)((?:\[[0-9]+(?::[0-9]+)?\])*)")
INDEX = re.compile(r"\[([0-9]+)(?::([0-9]+))?\]")


def expand(name):
    choices = []
    for segment in name.split("."):
        match = SEGMENT.fullmatch(segment)
        if not match:
            raise ValueError(f"cannot read '{segment}'")
        identifier, indices = match.groups()
        forms = [identifier]
        for first, last in INDEX.findall(indices):
            low = int(first)
            high = int(last) if last else low
            if high < low:
                low, high = high, low
            forms = [f"{form}[{index}]" for form in forms for index in range(low, high + 1)]
        choices.append(forms)
    return [".".join(parts) for parts in itertools.product(*choices)]


def read_lists(paths):
    names = []
    seen = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"reset loads: {error}")
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            try:
                expanded = expand(text)
            except ValueError as error:
                sys.exit(f"reset loads: {path}:{number}: {error}")
            for name in expanded:
                if name in seen:
                    sys.exit(f"reset loads: {path}:{number}: {name} is already listed at {seen[name]}")
                seen[name] = f"{path}:{number}"
                names.append(name)
    if not names:
        sys.exit("reset loads: no register listed in " + " ".join(paths))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the testbench task that loads the listed registers.")
    parser.add_argument("--output", required=True, help="include file to write")
    parser.add_argument("lists", nargs="+", help="register lists")
    arguments = parser.parse_args()

    names = read_lists(arguments.lists)
    lines = [f"localparam int UNRESET_REGISTERS = {len(names)};", "", "task automatic load_registers();"]
    for name in names:
        path = f"dut.{name}"
        lines += [
            "  load_value = fill_value();",
            f"  force {path} = load_value;",
            f"  release {path};",
            f"  load_readback = {path};",
            f'  check_load("{name}", $bits({path}));',
        ]
    lines += ["endtask", ""]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"reset loads: {len(names)} registers from {' '.join(arguments.lists)}")


if __name__ == "__main__":
    main()
