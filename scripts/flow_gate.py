#!/usr/bin/env python3
import argparse
import json
import math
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


# the routed timing's sessions: setup is judged at the slow corner and hold at the fast one, in both modes
MODES = ("func", "shift")
CORNER_OF = {"setup": "SS", "hold": "FF"}


def route_time(logs):
    """The file time of the route: its metrics, or the fill step's after it, whichever is newer."""
    times = [path.stat().st_mtime for path in (logs / "5_2_route.json", logs / "5_3_fillcell.json") if path.exists()]
    if not times:
        raise LookupError(f"{logs / '5_2_route.json'} is missing, so the route is unknown")
    return max(times)


def routed_slack(folder, logs, check):
    """The worst slack of the check over both modes, from make routed-timing's results, with the mode's figures.

    A result that is missing, older than the route, of an older database, or unparsable is an error, never a pass.
    """
    routed = route_time(logs)
    corner = CORNER_OF[check]
    found = []
    for mode in MODES:
        path = folder / f"{mode}_{corner.lower()}.json"
        if not path.exists():
            raise LookupError(f"{path} is missing (make routed-timing)")
        if path.stat().st_mtime < routed:
            raise LookupError(f"{path} is older than the route")
        try:
            result = json.loads(path.read_text())
        except ValueError as error:
            raise ValueError(f"{path} is not JSON: {error}") from None
        if not isinstance(result, dict):
            raise ValueError(f"{path} holds no result")
        if result.get("mode") != mode or result.get("corner") != corner:
            raise ValueError(f"{path} is of mode {result.get('mode')} at {result.get('corner')}, not {mode} at {corner}")
        stamp = result.get("database_mtime")
        if not isinstance(stamp, (int, float)) or isinstance(stamp, bool) or stamp < math.floor(routed):
            raise LookupError(f"{path} times a database older than the route: {result.get('database')}")
        value = result.get(f"{check}_slack_ps")
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise ValueError(f"{path} has no number for {check}_slack_ps")
        found.append((value, mode, result.get(f"{check}_path", "?"), result.get("database", "?")))
    worst = min(found)
    return worst[0], [f"{mode} {corner}: {value:+.3f} ps, {where}" for value, mode, where, _ in found] + [
        f"database {worst[3]}"]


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
    parser.add_argument("--routed-timing", type=pathlib.Path, default=pathlib.Path("build/lme/routed_timing"),
                        help="make routed-timing's folder, with func_ss.json, shift_ss.json, func_ff.json and shift_ff.json")
    args = parser.parse_args()
    logs = args.logs
    pending = read_pending(args.pending)

    # slack is read only from the timing of the detail-routed database with its extracted parasitics, never from
    # the flow's global-route estimate
    routed = args.routed_timing
    slacks = {}

    def slack(check):
        if check not in slacks:
            slacks[check] = routed_slack(routed, logs, check)
        return slacks[check][0]

    checks = [
        ("flow_drc", "router DRC violations",
         lambda: metric(logs, "5_2_route.json", "detailedroute__route__drc_errors"), lambda value: value == 0),
        ("flow_antenna", "nets with antenna violations",
         lambda: metric(logs, "5_2_route.json", "detailedroute__antenna__violating__nets"), lambda value: value == 0),
        ("flow_unrouted", "log lines on unrouted nets",
         lambda: unrouted_lines(logs, ["5_1_grt.log", "5_2_route.log"]), lambda lines: not lines),
        ("flow_setup_slack", "ps worst setup slack at SS, func and shift, routed and extracted",
         lambda: slack("setup"), lambda value: value >= 0),
        ("flow_hold_slack", "ps worst hold slack at FF, func and shift, routed and extracted",
         lambda: slack("hold"), lambda value: value >= 0),
    ]

    failed = 0
    for key, what, read, good in checks:
        try:
            value = read()
        except (LookupError, ValueError, OSError) as error:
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
        for check in ("setup", "hold"):
            if key == f"flow_{check}_slack":
                for line in slacks[check][1]:
                    print(f"    {line}")

    print("flow gate: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
