#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BUMP_PITCH_X = 42.0
BUMP_PITCH_Y = 61.0
BUMP_WIDTH = 16.0
POINT_STEP = 6.0


class InputError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise InputError(message)


def read_def(path):
    path = pathlib.Path(path)
    need(path.is_file(), f"no file {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    need(units and die, f"no units or die area in {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    need(section, f"no special nets in {path}")
    straps = {}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        for x_a, y_a, x_b, y_b in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
            x_b = x_a if x_b == "*" else x_b
            if x_a == x_b:
                straps.setdefault(net, set()).add(int(x_a) / scale)
    return (x1 - x0, y1 - y0), straps


def feed_points(size, straps, power, ground):
    width, height = size
    columns = round(width / (BUMP_PITCH_X / 2))
    rows = [height / 2 - BUMP_PITCH_Y / 2, height / 2 + BUMP_PITCH_Y / 2]
    points = {power: [], ground: []}
    for column in range(columns):
        centre = width / 2 + BUMP_PITCH_X / 2 * (column - (columns - 1) / 2)
        net = power if column % 2 == 0 else ground
        under = sorted(x for x in straps.get(net, ()) if abs(x - centre) <= BUMP_WIDTH / 2)
        need(under, f"no {net} strap under the bump at x {centre:.2f}")
        for x in under:
            for row in rows:
                for step in (-POINT_STEP, 0.0, POINT_STEP):
                    points[net].append((x, round(row + step, 2)))
    return points


def toml_line(net, points):
    items = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in sorted(points))
    return f"sources.{net} = [{items}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="a layout with the power grid")
    parser.add_argument("--toml", required=True, help="sign-off configuration whose [power] sources are derived")
    parser.add_argument("--write", action="store_true", help="rewrite the sources instead of comparing them")
    args = parser.parse_args()

    size, straps = read_def(args.def_file)
    need("VDD" in straps and "VSS" in straps, f"no M9 straps of VDD and VSS in {args.def_file}")
    points = feed_points(size, straps, "VDD", "VSS")
    path = pathlib.Path(args.toml)
    need(path.is_file(), f"no file {path}")
    text = path.read_text()
    lines = {net: toml_line(net, points[net]) for net in ("VDD", "VSS")}
    updated = text
    for net, line in lines.items():
        pattern = re.compile(rf"^sources\.{net} = \[.*\]$", re.M)
        need(len(pattern.findall(text)) == 1, f"{path} has no single sources.{net} line")
        updated = pattern.sub(lambda match: line, updated)
    print(f"feed points: die {size[0]:.2f} x {size[1]:.2f} um, {len(points['VDD'])} on VDD and"
          f" {len(points['VSS'])} on VSS")
    if updated == text:
        print("feed points: PASS, the configuration holds the derived points")
        return 0
    if args.write:
        path.write_text(updated)
        print(f"feed points: rewritten in {path}")
        return 0
    print(f"feed points: FAIL, {path} differs from the points derived from {args.def_file}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"feed points: FAIL, {error}")
        sys.exit(1)
