#!/usr/bin/env python3
"""Static IR drop maps, one PNG per rail, from the cell supply-pin voltages that sign-off's ir check writes."""
import argparse
import csv
import struct
import sys
import tomllib
import zlib
from pathlib import Path

SUPPLY_V = 0.7
PIXEL_UM = 1.0
ZOOM = 4
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "arno_sda.limits.toml"
# 3 x 5 digits for the scale
DIGITS = {"0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
          "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
          "8": "111101111101111", "9": "111101111001111", "m": "000111111101101", "V": "101101101101010"}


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
    pixels = [[rgb for rgb in row for _ in range(ZOOM)] for row in pixels for _ in range(ZOOM)]
    width *= ZOOM
    height *= ZOOM

    # feed points of the bumps: black for this net, grey for the other
    with open(LIMITS, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    if not sources:
        fail(f"no [power] sources in {LIMITS}")
    for name, points in sources.items():
        ink = (0, 0, 0) if name == net else (150, 150, 150)
        for _, x, y in points:
            column = int(x / PIXEL_UM * ZOOM)
            row = height - 1 - int(y / PIXEL_UM * ZOOM)
            for dy in range(-2, 3):
                for dx in range(-2, 3):
                    if 0 <= row + dy < height and 0 <= column + dx < width:
                        pixels[row + dy][column + dx] = ink

    # scale under the map: the colour ramp from 0 to scale_mv, a tick and a label every 2 mV
    bar = [[(255, 255, 255)] * width for _ in range(60)]
    ramp = width - 80
    for column in range(ramp):
        for row in range(8, 28):
            bar[row][40 + column] = colour(column / (ramp - 1))
    for millivolts in range(0, int(scale_mv) + 1, 2):
        column = 40 + int(millivolts / scale_mv * (ramp - 1))
        for row in range(28, 34):
            bar[row][column] = (0, 0, 0)
        label = f"{millivolts}" + ("mV" if millivolts + 2 > scale_mv else "")
        left = column - len(label) * 8 // 2
        for index, character in enumerate(label):
            for bit, value in enumerate(DIGITS[character]):
                if value == "1":
                    for dy in range(2):
                        for dx in range(2):
                            row, col = 38 + (bit // 3) * 2 + dy, left + index * 8 + (bit % 3) * 2 + dx
                            if 0 <= col < width:
                                bar[row][col] = (0, 0, 0)
    pixels += bar
    height += len(bar)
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
