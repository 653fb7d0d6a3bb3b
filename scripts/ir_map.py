#!/usr/bin/env python3
"""Static IR drop maps, one PNG per rail, from the cell supply-pin voltages that sign-off's ir check writes."""
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

SUPPLY_V = 0.7
PIXEL_UM = 1.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def column(header, *names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    fail(f"no column {' or '.join(names)} in {header}")


def read_nodes(path):
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2:
        fail(f"{path} holds no nodes")
    header = rows[0]
    x_index = column(header, "x", "x location", "x_um", "x (um)")
    y_index = column(header, "y", "y location", "y_um", "y (um)")
    v_index = column(header, "voltage", "v", "voltage (v)")
    nodes = []
    for number, row in enumerate(rows[1:], 2):
        try:
            nodes.append((float(row[x_index]), float(row[y_index]), float(row[v_index])))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read {row}")
    return nodes


def colour(fraction):
    # blue (no drop) through green and yellow to red (worst drop)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for rgb in row for channel in rgb) for row in pixels)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def draw(net, nodes, output, scale_mv):
    ground = net.upper().startswith("VSS")
    cells = nodes
    width_um = max(node[0] for node in cells)
    height_um = max(node[1] for node in cells)
    width = int(width_um / PIXEL_UM) + 1
    height = int(height_um / PIXEL_UM) + 1
    worst = {}
    for x, y, volts in cells:
        drop = volts if ground else SUPPLY_V - volts
        key = (int(x / PIXEL_UM), int(y / PIXEL_UM))
        worst[key] = max(drop, worst.get(key, drop))
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (column_index, row_index), drop in worst.items():
        pixels[height - 1 - row_index][column_index] = colour(drop * 1000 / scale_mv)
    write_png(output, width, height, pixels)
    worst_mv = 1000 * max(worst.values())
    print(f"{net}: worst drop {worst_mv:.2f} mV ({100 * worst_mv / 1000 / SUPPLY_V:.2f}% of {SUPPLY_V} V) "
          f"over {len(cells)} cell supply pins, scale 0 to {scale_mv:.1f} mV, {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="sign-off's ir folder with NET.voltage.csv")
    parser.add_argument("images", help="folder for ir_NET.png")
    parser.add_argument("--limit-pct", type=float, default=2.4, help="drop that maps to red, in % of the supply")
    args = parser.parse_args()
    files = sorted(Path(args.ir_folder).glob("*.voltage.csv"))
    if not files:
        fail(f"no *.voltage.csv in {args.ir_folder}")
    Path(args.images).mkdir(parents=True, exist_ok=True)
    for path in files:
        net = path.name.split(".")[0]
        draw(net, read_nodes(path), Path(args.images) / f"ir_{net}.png", args.limit_pct / 100 * SUPPLY_V * 1000)


if __name__ == "__main__":
    main()
