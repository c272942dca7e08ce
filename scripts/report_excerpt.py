import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: report_excerpt.py TITLE SIGNOFF_LOG REPORT_JSON")
title, log_path, report_path = sys.argv[1:]

# verdict lines of the command's output
lines = [line.rstrip("\n") for line in open(log_path)]
summary = [line for line in lines if re.match(r"(PASS|FAIL|N/A) +\w+ ", line) or line.startswith(("figures: ", "SIGNOFF "))]
if not any(line.startswith("SIGNOFF ") for line in summary):
    sys.exit(f"no verdict in {log_path}")

report = json.load(open(report_path))
selected = {
    "goals": None,
    "frozen": None,
    "lock": None,
    "record": None,
    "slack": r"(setup|hold)/(func|shift)/(SS|FF)$",
    "ir": None,
    "mutants": None,
    "coverage": r"lines|branches",
    "clocks": r"port_skew/func/SS/clk|slew/func/TT",
    "routing": None,
    "drc": None,
    "lvs": None,
    "power": r"total",
}

print(f"{title} (excerpt of the command's output, written by scripts/report_excerpt.py)")
print()
print("\n".join(summary))
print(f"release: {report['release']}")
print()
print("Selected items")
for check, pattern in selected.items():
    if check not in report["checks"]:
        sys.exit(f"no check {check} in {report_path}")
    for item in report["checks"][check]["items"]:
        if pattern is None or re.search(pattern, item["name"]):
            text = re.sub(r"/var/cache/\S+|/work/\S+", "(build folder)", item["text"])
            print(f"{check:<9} {item['name']:<28} {item['status']:<5} {text}")
