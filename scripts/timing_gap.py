"""Setup slack of the flow against the sign-off's, endpoint by endpoint.

Usage: timing_gap.py FLOW_REPORT STA_TSV [LIMIT_PS]

FLOW_REPORT is report_checks -format end of one corner, STA_TSV the sign-off's
table of the same corner. Only endpoints under LIMIT_PS at sign-off count. The
gap is the flow's slack less the sign-off's, so a positive gap is optimism.
"""
import math
import re
import statistics
import sys

END_LINE = re.compile(r'^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$')
OTHER_LINE = re.compile(r'^(\s*|-+|No paths found\.|(max|min)_delay/(setup|hold) group .*'
                        r'|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack)$')
TARGET_PS = 20.0


def fail(message):
    print(f'gap: FAIL, {message}')
    sys.exit(1)


def flow_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            line = line.rstrip('\n')
            match = END_LINE.match(line)
            if match:
                endpoint, slack = match.group(1), float(match.group(2))
                slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
            elif not OTHER_LINE.match(line):
                fail(f'unexpected line in {path}: {line}')
    return slacks


def signoff_slacks(path):
    slacks, starts, ports, macro_pins = {}, {}, set(), set()
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack' and fields[1] == 'max':
                if len(fields) != 7:
                    fail(f'unexpected slack line in {path}: {line.strip()}')
                endpoint, slack = fields[5], float(fields[4]) * 1000
                if slack < slacks.get(endpoint, math.inf):
                    slacks[endpoint], starts[endpoint] = slack, fields[6]
            elif fields[0] == 'port':
                ports.add(fields[1])
            elif fields[0] == 'macro_pin':
                macro_pins.add(fields[1])
    return slacks, starts, ports, macro_pins


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.split('\n')[2])
    try:
        flow = flow_slacks(sys.argv[1])
        signoff, starts, ports, macro_pins = signoff_slacks(sys.argv[2])
    except OSError as error:
        fail(str(error))
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else math.inf
    if not flow or not signoff:
        fail('no endpoint in one of the reports')
    if set(flow) != set(signoff):
        fail(f'{len(set(flow) ^ set(signoff))} endpoints are timed on one side only')

    kinds = {'register': [], 'port': [], 'macro': []}
    for endpoint, slack in signoff.items():
        if slack >= limit:
            continue
        if endpoint in ports or starts[endpoint] in ports:
            kind = 'port'
        elif endpoint in macro_pins or starts[endpoint] in macro_pins:
            kind = 'macro'
        else:
            kind = 'register'
        kinds[kind].append((flow[endpoint] - slack, endpoint, flow[endpoint], slack))

    print(f'gap: {len(signoff)} endpoints, {sum(map(len, kinds.values()))} under {limit} ps at sign-off')
    print(f'gap: {"kind":9} {"count":>6} {"least":>8} {"median":>8} {"most":>8}  most optimistic endpoint (flow, sign-off ps)')
    worst = -math.inf
    for kind, gaps in kinds.items():
        if not gaps:
            continue
        gaps.sort()
        most = gaps[-1]
        worst = max(worst, most[0])
        print(f'gap: {kind:9} {len(gaps):6d} {gaps[0][0]:+8.2f} {statistics.median(g[0] for g in gaps):+8.2f} '
              f'{most[0]:+8.2f}  {most[1]} ({most[2]:.1f}, {most[3]:.1f})')
    guard = TARGET_PS + max(0.0, worst)
    print(f'gap: guard {math.ceil(guard)} ps, {TARGET_PS:.0f} ps and the most optimistic gap of {worst:+.2f} ps')


main()
