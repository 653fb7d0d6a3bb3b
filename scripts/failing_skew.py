#!/usr/bin/env python3
"""Reads a full_clock_expanded setup report (scripts/register_tree_shift.tcl) and prints each failing path
with its launch and capture clock arrivals, the clock gate above its launching register, and the count of
paths under each gate. Fails on a report with no path or a path it cannot read."""
import collections
import re
import sys

text = open(sys.argv[1]).read()
blocks = text.split("Startpoint: ")[1:]
if not blocks:
    sys.exit("failing_skew: no path in " + sys.argv[1])
period = float(sys.argv[2]) if len(sys.argv) > 2 else 943.0
rows = []
for block in blocks:
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block)
    slack = re.search(r"(-?[\d.]+)\s+slack", block)
    if not end or not slack or "data arrival time" not in block:
        sys.exit("failing_skew: cannot read the path from " + start)
    end = end.group(1)
    slack = float(slack.group(1))
    clock_lines = [line for line in block.splitlines() if re.search(r"/CLK \(", line)]
    if len(clock_lines) < 2:
        sys.exit("failing_skew: no launch and capture clock pin on the path to " + end)
    times = [float(re.findall(r"([\d.]+)\s+[\^v] ", line)[0]) for line in clock_lines[:2]]
    gate = "-"
    for line in reversed(block.split(clock_lines[0])[0].splitlines()):
        if "/GCLK " in line:
            gate = line.split()[-2].rsplit("/", 1)[0]
            break
    capture_path = block.split("data arrival time")[1]
    rows.append((slack, times[0], times[1] - period, start, end, gate, "grt_balbuf/" in capture_path))
for slack, launch, capture, start, end, gate, _ in rows[:40]:
    print("%7.1f %7.1f %7.1f  %s -> %s  (%s)" % (slack, launch, capture, start, end, gate))
skews = [launch - capture for _, launch, capture, *_ in rows]
print("%d failing endpoints, launch after capture by %.1f ps on average" % (len(rows), sum(skews) / len(skews)))
print("launched under a clock gate: %d" % sum(1 for row in rows if row[5] != "-"))
print("captured on the register tree (through grt_balbuf): %d" % sum(1 for row in rows if row[6]))
for gate, count in collections.Counter(row[5] for row in rows).most_common(8):
    print("  %4d  %s" % (count, gate))
