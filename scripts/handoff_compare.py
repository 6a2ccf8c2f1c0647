#!/usr/bin/env python3
"""Worst slacks with the hand-off constraints against the sign-off run's.

handoff_compare.py TIMING REPORT...   TIMING holds the handoff_timing lines of
every level, mode and corner; each REPORT is a level's sign-off report.json,
or LEVEL=REPORT for a report of another name, such as an ECO's.
"""

import json
import re
import sys

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
KINDS = ("setup", "output_setup", "recovery", "hold", "output_hold", "removal")
LIMIT_PS = 1.0


def fail(text):
    print(f"handoff_compare: FAIL {text}")
    sys.exit(1)


def read_handoff(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("handoff_timing:"):
                continue
            match = re.match(r"handoff_timing: (\S+) (\S+) (\S+) (\S+) (-?[\d.]+) ps$", line.strip())
            if not match:
                fail(f"line not understood: {line.strip()}")
            level, mode, corner, kind, slack = match.groups()
            found[(level, mode, corner, kind)] = float(slack)
    if not found:
        fail(f"no handoff_timing line in {path}")
    return found


def read_signoff(argument):
    level, _, path = argument.rpartition("=")
    with open(path) as handle:
        report = json.load(handle)
    level = level or report["name"]
    found = {}
    for item in report["checks"]["slack"]["items"]:
        name = item["name"].split("/")
        if len(name) != 3 or name[0] not in KINDS:
            continue
        kind, mode, corner = name
        match = re.match(r"(-?[\d.e+-]+) ns", item["text"])
        if not match:
            fail(f"{path}: slack item {item['name']} not understood: {item['text']}")
        found[(level, mode, CORNERS[corner], kind)] = float(match.group(1)) * 1000.0
    if not found:
        fail(f"{path}: no slack items")
    return found


def main():
    if len(sys.argv) < 3:
        fail("usage: handoff_compare.py TIMING REPORT...")
    handoff = read_handoff(sys.argv[1])
    signoff = {}
    for path in sys.argv[2:]:
        signoff.update(read_signoff(path))

    worst = 0.0
    rows = 0
    print(f"{'level':9} {'mode':6} {'corner':8} {'check':13} {'sign-off':>9} {'hand-off':>9} {'diff':>6}")
    for key in sorted(signoff):
        if key not in handoff:
            fail(f"no hand-off figure for {' '.join(key)}")
        difference = handoff[key] - signoff[key]
        worst = max(worst, abs(difference))
        rows += 1
        level, mode, corner, kind = key
        print(f"{level:9} {mode:6} {corner:8} {kind:13} {signoff[key]:9.1f} {handoff[key]:9.1f} {difference:6.1f}")
    extra = sorted(set(handoff) - set(signoff))
    for key in extra:
        print(f"hand-off only: {' '.join(key)} {handoff[key]:.1f} ps")

    verdict = "PASS" if worst <= LIMIT_PS else "FAIL"
    print(f"handoff_compare: {verdict} {rows} figures, largest difference {worst:.2f} ps (limit {LIMIT_PS} ps)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
