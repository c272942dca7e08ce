#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def metric(logs, name, key):
    path = logs / name
    if not path.exists():
        raise LookupError(f"{path} is missing")
    metrics = json.loads(path.read_text())
    if key not in metrics:
        raise LookupError(f"{path} has no {key}")
    return metrics[key]


def unrouted_lines(logs, names):
    found = []
    for name in names:
        path = logs / name
        if not path.exists():
            raise LookupError(f"{path} is missing")
        for line in path.read_text(errors="replace").splitlines():
            if re.search(r"unrouted", line, re.IGNORECASE):
                found.append(f"{name}: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=pathlib.Path, help="the flow's log folder, such as build/lme/flow/logs/asap7/lme/base")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()
    logs = args.logs
    pending = read_pending(args.pending)

    # after a bare route the final report can be left over from an earlier run,
    # and it is read only when it is newer than the route
    route_json = logs / "5_2_route.json"
    final_json = logs / "6_report.json"
    if final_json.exists() and route_json.exists() and final_json.stat().st_mtime >= route_json.stat().st_mtime:
        timing = ("6_report.json", "finish")
    else:
        timing = ("5_1_grt.json", "globalroute")

    checks = [
        ("flow_drc", "router DRC violations",
         lambda: metric(logs, "5_2_route.json", "detailedroute__route__drc_errors"), lambda value: value == 0),
        ("flow_antenna", "nets with antenna violations",
         lambda: metric(logs, "5_2_route.json", "detailedroute__antenna__violating__nets"), lambda value: value == 0),
        ("flow_unrouted", "log lines on unrouted nets",
         lambda: unrouted_lines(logs, ["5_1_grt.log", "5_2_route.log"]), lambda lines: not lines),
        ("flow_setup_slack", f"ps worst setup slack ({timing[0]})",
         lambda: metric(logs, timing[0], f"{timing[1]}__timing__setup__ws"), lambda value: value >= 0),
        ("flow_hold_slack", f"ps worst hold slack ({timing[0]})",
         lambda: metric(logs, timing[0], f"{timing[1]}__timing__hold__ws"), lambda value: value >= 0),
    ]

    failed = 0
    for key, what, read, good in checks:
        try:
            value = read()
        except (LookupError, ValueError) as error:
            print(f"{key}: FAIL, {error}")
            failed += 1
            continue
        shown = len(value) if isinstance(value, list) else value
        if good(value):
            verdict = "pass, listed in pending" if key in pending else "pass"
        elif key in pending:
            verdict = "pending"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{key}: {verdict}, {shown} {what}")
        if isinstance(value, list):
            for line in value[:10]:
                print(f"    {line}")

    print("flow gate: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
