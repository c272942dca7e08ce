#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

HEADER = ["VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"]
SECTIONS = {
    "BLOCKAGES", "COMPONENTMASKSHIFT", "COMPONENTS", "FILLS", "GROUPS", "NETS", "NONDEFAULTRULES", "PINPROPERTIES",
    "PINS", "PROPERTYDEFINITIONS", "REGIONS", "SCANCHAINS", "SLOTS", "SPECIALNETS", "STYLES", "VIAS",
}
GENERATOR = pathlib.Path(__file__).resolve().relative_to(pathlib.Path(__file__).resolve().parents[1])


class InputError(Exception):
    pass


def statements(lines):
    text = []
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        text.append(line)
        if line.rstrip().endswith(";") or re.match(r"\s*END\b", line):
            yield text
            text = []
    if text:
        raise InputError(f"the file ends inside a statement: {text[0].strip()}")


def read_pins(pins_statements, count_line):
    count = re.fullmatch(r"PINS\s+(\d+)\s*;", count_line.strip())
    if not count:
        raise InputError(f"unreadable line: {count_line.strip()}")
    pins = []
    for statement in pins_statements:
        words = " ".join(statement).split()
        if words[0] != "-":
            raise InputError(f"unexpected line in PINS: {statement[0].strip()}")
        name = words[1]
        if "DIRECTION" not in words:
            raise InputError(f"pin {name} has no DIRECTION")
        if not {"PLACED", "FIXED", "COVER"} & set(words):
            raise InputError(f"pin {name} is not placed")
        pins.append(name)
    if len(pins) != int(count.group(1)):
        raise InputError(f"PINS gives {count.group(1)} pins, the section holds {len(pins)}")
    return pins


def read_outline(path, macros):
    header = {}
    die = None
    rows = []
    cells = []
    pins = None
    pins_text = []
    with open(path) as source:
        reader = statements(source)
        for statement in reader:
            words = " ".join(statement).split()
            keyword = words[0]
            if keyword in HEADER and keyword not in header:
                header[keyword] = statement
            elif keyword == "DIEAREA":
                die = statement
            elif keyword == "ROW":
                rows.append(statement)
            elif keyword == "PINS":
                if pins is not None:
                    raise InputError("the DEF holds two PINS sections")
                body = []
                for inner in reader:
                    if inner[0].split()[:2] == ["END", "PINS"]:
                        break
                    body.append(inner)
                else:
                    raise InputError("PINS has no END PINS")
                pins = read_pins(body, statement[0])
                pins_text = statement + [line for inner in body for line in inner] + ["END PINS\n"]
            elif keyword == "COMPONENTS":
                for inner in reader:
                    if inner[0].split()[:2] == ["END", "COMPONENTS"]:
                        break
                    words = " ".join(inner).split()
                    if len(words) < 3 or words[0] != "-":
                        raise InputError(f"unexpected line in COMPONENTS: {inner[0].strip()}")
                    if words[2] in macros:
                        cells.append(inner)
                else:
                    raise InputError("COMPONENTS has no END COMPONENTS")
            # other sections are skipped whole, because a property definition also starts with DESIGN
            elif keyword in SECTIONS:
                for inner in reader:
                    if inner[0].split()[:2] == ["END", keyword]:
                        break
                else:
                    raise InputError(f"{keyword} has no END {keyword}")

    missing = [keyword for keyword in HEADER if keyword not in header]
    if missing:
        raise InputError(f"no {', '.join(missing)} statement")
    if die is None:
        raise InputError("no DIEAREA")
    if not rows:
        raise InputError("no ROW statements")
    if pins is None:
        raise InputError("no PINS section")
    if not cells:
        raise InputError(f"no component of {', '.join(sorted(macros))}")
    return header, die, rows, cells, pins, pins_text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="final DEF of the layout")
    parser.add_argument("--layout", required=True, help="the layout as the written file names it")
    parser.add_argument("--macro", action="append", required=True, help="master of the macros to keep")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    try:
        if not source.is_file():
            raise InputError("no such file")
        header, die, rows, cells, pins, pins_text = read_outline(source, set(args.macro))
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"outline def: FAIL, {source}: {error}")
        return 1

    digest = hashlib.sha256(source.read_bytes()).hexdigest()
    lines = [
        f"# Generated by {GENERATOR} from the final DEF of {args.layout}.\n",
        "# It holds only the header, die area, rows, macros and pins of that layout. The freeze compares the die,\n",
        "# rows and pins, and it refuses a start without cells, so the macros are kept as well.\n",
        f"# sha256 of the source {digest}\n",
    ]
    for keyword in HEADER:
        lines += header[keyword]
    lines += die
    for row in rows:
        lines += row
    lines.append(f"COMPONENTS {len(cells)} ;\n")
    for cell in cells:
        lines += cell
    lines.append("END COMPONENTS\n")
    lines += pins_text
    lines.append("END DESIGN\n")

    out = pathlib.Path(args.out)
    partial = out.with_name(out.name + ".tmp")
    partial.write_text("".join(lines))
    partial.replace(out)
    print(f"outline def: {out} from {source}, {len(rows)} rows, {len(cells)} macros, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
