import json
import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit("usage: report_excerpt.py TITLE SIGNOFF_LOG REPORT_JSON [NAME]")
title, log_path, report_path = sys.argv[1:4]

# verdict lines of the command's output. A log of several runs, such as make signoff's, is cut to the
# run of configuration NAME, from its header line to its verdict.
lines = [line.rstrip("\n") for line in open(log_path)]
if len(sys.argv) == 5:
    name = sys.argv[4]
    starts = [index for index, line in enumerate(lines) if re.match(rf"signoff \S+: {re.escape(name)} \(", line)]
    if len(starts) != 1:
        sys.exit(f"{len(starts)} runs of {name} in {log_path}")
    ends = [index for index in range(starts[0], len(lines)) if re.match(rf"SIGNOFF \w+ {re.escape(name)}:", lines[index])]
    if not ends:
        sys.exit(f"no verdict of {name} in {log_path}")
    lines = lines[starts[0]:ends[0] + 1]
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

# the phrase is written once, also for a title that already carries it
phrase = "(excerpt of the command's output, written by scripts/report_excerpt.py)"
print(title if phrase in title else f"{title} {phrase}")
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
