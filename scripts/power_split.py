"""Standard-cell power of a sign-off run, split by clock network, sequential and combinational cells, with the
spare cells named apart. The spare flops see only their clock, since D is tied and QN feeds a scan link."""

import argparse
import csv
import json
import math
import re
import sys

SPARE = re.compile(r"^spare_[a-z0-9]+_([a-z]+)[0-9]*$")
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def fail(message):
    print(f"power split: FAIL, {message}")
    sys.exit(1)


def read_figures(path):
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def read_spares(path):
    spares = {"flop": [0, 0.0], "gate": [0, 0.0], "tie": [0, 0.0]}
    try:
        with open(path) as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not begin with the expected header")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 6:
            fail(f"{path} line {number} has {len(row)} fields")
        try:
            total = float(row[5])
        except ValueError:
            fail(f"{path} line {number} holds no number")
        if not math.isfinite(total):
            fail(f"{path} line {number} holds a power that is not finite")
        match = SPARE.match(row[0])
        if match:
            kind = {"flop": "flop", "tiehi": "tie", "tielo": "tie"}.get(match.group(1), "gate")
            spares[kind][0] += 1
            spares[kind][1] += total * 1e3
    if spares["flop"][0] == 0:
        fail(f"{path} lists no spare flop")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--limit-mw", type=float, required=True)
    arguments = parser.parse_args()

    figures = read_figures(arguments.report)
    spares = read_spares(arguments.instances)
    clock = figures["clock_power_mw"]
    sequential = figures["sequential_power_mw"]
    combinational = figures["combinational_power_mw"]
    cells = clock + sequential + combinational
    if abs(cells + figures["macro_power_mw"] - figures["power_mw"]) > 0.01:
        fail("clock, sequential, combinational and macro power do not add up to the total")

    print(f"power split: total {figures['power_mw']:.3f} mW, macros {figures['macro_power_mw']:.3f} mW")
    print(f"power split: clock network {clock:.3f} mW")
    print(f"power split: sequential {sequential:.3f} mW, of which spare flops {spares['flop'][1]:.3f} mW "
          f"({spares['flop'][0]} flops, clock pin only)")
    print(f"power split: combinational {combinational:.3f} mW, of which spare gates and tie cells "
          f"{spares['gate'][1] + spares['tie'][1]:.4f} mW ({spares['gate'][0] + spares['tie'][0]} cells)")
    verdict = "PASS" if cells < arguments.limit_mw else "FAIL"
    print(f"power split: standard cells {cells:.3f} mW, below {arguments.limit_mw:.2f} mW: {verdict}")
    if verdict != "PASS":
        sys.exit(1)


main()
