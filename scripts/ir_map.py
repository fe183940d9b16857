#!/usr/bin/env python3
"""Static IR drop map of both rails as a PNG, from the sign-off run's node voltages."""
import argparse
import csv
import struct
import sys
import zlib

SCALE = 3           # pixels per um
GAP = 12            # pixels between panels
LIMIT = 3.0         # percent, the specification's limit per rail


def read_drops(path, rail, supply):
    drops = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames is None or not {"X location", "Y location", "Voltage"} <= set(rows.fieldnames):
            raise SystemExit(f"{path}: not a node voltage table")
        for row in rows:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = (supply - volts) if rail == "VDD" else volts
            key = (int(x * SCALE), int(y * SCALE))
            drops[key] = max(drops.get(key, 0.0), 100.0 * drop / supply)
    if not drops:
        raise SystemExit(f"{path}: no nodes")
    return drops


# Green at no drop, yellow at half the limit, red at the limit, magenta above
def color(percent):
    if percent > LIMIT:
        return (200, 0, 200)
    t = percent / LIMIT
    if t < 0.5:
        return (int(510 * t), 170 + int(170 * t), 60)
    return (255, int(255 * (1.0 - t) * 2), 40)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[y] for v in pixel) for y in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the ir folder of a signoff run (VDD.voltage.csv, VSS.voltage.csv)")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()

    panels = [(rail, read_drops(f"{args.ir_dir}/{rail}.voltage.csv", rail, args.supply)) for rail in ("VDD", "VSS")]
    width = max(x for _, drops in panels for x, _ in drops) + 1
    panel_height = max(y for _, drops in panels for _, y in drops) + 1
    bar = 16
    height = 2 * panel_height + 2 * GAP + bar
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    # VDD above VSS, north up
    for index, (rail, drops) in enumerate(panels):
        top = index * (panel_height + GAP)
        # Points at half the limit or more are drawn large, so that single macro pins show
        for (x, y), percent in sorted(drops.items(), key=lambda item: item[1]):
            row = top + panel_height - 1 - y
            size = range(-3, 4) if percent >= 0.5 * LIMIT else range(0, 2)
            for dy in size:
                for dx in size:
                    if top <= row + dy < top + panel_height and 0 <= x + dx < width:
                        pixels[row + dy][x + dx] = color(percent)
        worst = max(drops.values())
        print(f"{rail}: worst {worst:.2f}% of {args.supply} V at {len(drops)} map points")

    # Colour bar from 0 to 3.3%, with a black tick at each 0.5% and at the limit
    bar_top = 2 * panel_height + 2 * GAP
    for x in range(width):
        percent = 1.1 * LIMIT * x / (width - 1)
        for y in range(bar_top, bar_top + bar):
            pixels[y][x] = color(percent)
    for tick in [0.5 * step for step in range(7)]:
        x = min(width - 1, int(tick / (1.1 * LIMIT) * (width - 1)))
        for y in range(bar_top, bar_top + bar):
            pixels[y][x] = (0, 0, 0)

    write_png(args.png, pixels, width, height)


if __name__ == "__main__":
    sys.exit(main())
