#!/usr/bin/env python3
"""Current of each bump from the sign-off IR analysis, for the integration notes.

usage: bump_currents.py IR_FOLDER [--limits signoff/arno_sda.limits.toml] [--scale 1.25]

The sign-off limits list each bump's feed points (`[power] sources`, 25 points on M9 a bump). The IR analysis
writes NET.current.csv, one line per branch of the grid with the current in amperes. A feed node is an M9 node
that lies within a feed point's 1.6 um square; it is held at the rail's voltage, so every branch that joins a feed
node to a node that is not fed carries current the same way, and the magnitudes of those branches add up to the
bump's current. The script prints one row per bump (x, y, net, mA at workload power and at SCALE times it) and
each net's total. It fails when a file or column is missing, a line does not parse, or a bump has no branch.
"""
import argparse
import csv
import sys
import tomllib
from pathlib import Path

PITCH = 40.0  # bump lattice, um
HALF = 0.8    # half side of a feed point's square, um


def bumps_of(sources):
    """Feed points grouped by bump: {(x, y): [(x, y), ...]}."""
    bumps = {}
    for layer, x, y in sources:
        if layer != "M9":
            raise SystemExit(f"bump_currents: feed point on {layer}, expected M9")
        key = (round(x / PITCH) * PITCH, round(y / PITCH) * PITCH)
        bumps.setdefault(key, []).append((x, y))
    return bumps


def bump_of_node(layer, x, y, points):
    if layer != "M9":
        return None
    for (px, py), bump in points:
        if abs(x - px) <= HALF + 1e-6 and abs(y - py) <= HALF + 1e-6:
            return bump
    return None


def net_currents(path, bumps):
    points = [(point, bump) for bump, members in bumps.items() for point in members]
    # index the feed points by their lattice cell, so a node is compared with its own bump's points only
    by_cell = {}
    for point, bump in points:
        by_cell.setdefault(bump, []).append((point, bump))
    totals = {bump: 0.0 for bump in bumps}
    branches = {bump: 0 for bump in bumps}
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            raise SystemExit(f"bump_currents: {path}: unexpected header {header}")
        for line in reader:
            if len(line) != 7:
                raise SystemExit(f"bump_currents: {path}: line {reader.line_num} does not parse: {line}")
            try:
                nodes = [(line[0], float(line[1]), float(line[2])), (line[3], float(line[4]), float(line[5]))]
                current = float(line[6])
            except ValueError:
                raise SystemExit(f"bump_currents: {path}: line {reader.line_num} does not parse: {line}")
            rows += 1
            fed = []
            for layer, x, y in nodes:
                cell = (round(x / PITCH) * PITCH, round(y / PITCH) * PITCH)
                fed.append(bump_of_node(layer, x, y, by_cell.get(cell, [])))
            if (fed[0] is None) == (fed[1] is None):
                continue
            bump = fed[0] if fed[0] is not None else fed[1]
            totals[bump] += abs(current)
            branches[bump] += 1
    if rows == 0:
        raise SystemExit(f"bump_currents: {path}: no branches")
    for bump, count in branches.items():
        if count == 0:
            raise SystemExit(f"bump_currents: {path}: no branch leaves the bump at {bump}")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("ir", type=Path, help="the sign-off run's ir folder")
    parser.add_argument("--limits", type=Path, default=Path("signoff/arno_sda.limits.toml"))
    parser.add_argument("--scale", type=float, default=1.25)
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    sources = limits.get("power", {}).get("sources")
    if not sources:
        raise SystemExit(f"bump_currents: {args.limits} has no [power] sources")

    rows = []
    for net in sorted(sources):
        path = args.ir / f"{net}.current.csv"
        if not path.is_file():
            raise SystemExit(f"bump_currents: {path} is missing")
        bumps = bumps_of(sources[net])
        totals = net_currents(path, bumps)
        for (x, y), amps in totals.items():
            rows.append((y, x, net, amps))
        total = sum(totals.values())
        print(f"{net}: {len(bumps)} bumps, {1e3 * total:.1f} mA in all, {1e3 * args.scale * total:.1f} mA at "
              f"{args.scale:g} times")
    print(f"{'x (um)':>7} {'y (um)':>7} {'net':>4} {'mA':>7} {f'mA x{args.scale:g}':>9}")
    for y, x, net, amps in sorted(rows):
        print(f"{x:7.0f} {y:7.0f} {net:>4} {1e3 * amps:7.1f} {1e3 * args.scale * amps:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
