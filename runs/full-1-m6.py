#!/usr/bin/env python3
"""M6 usage over the macro block: runs/full-1-m6.tcl's table as a picture, and routed M6 wires over each bank."""
import re
import struct
import sys
import zlib

SCALE = 6  # pixels per um
MARGIN = 4.0  # um around the macros


def read_table(path):
    gcells = []
    macros = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["kind", "name", "x0", "y0", "x1", "y1", "capacity", "usage"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in handle:
            kind, name, *numbers = line.rstrip("\n").split("\t")
            x0, y0, x1, y1, capacity, usage = (float(number) for number in numbers)
            if kind == "gcell":
                gcells.append((x0, y0, x1, y1, capacity, usage))
            elif kind == "macro":
                macros.append((name, x0, y0, x1, y1))
            else:
                sys.exit(f"{path}: unknown row kind {kind}")
    if not gcells or len(macros) != 8:
        sys.exit(f"{path}: {len(gcells)} gcells and {len(macros)} macros")
    return gcells, macros


def colour(ratio):
    # white at 0, yellow at 50%, red at 100%, dark red above
    if ratio > 1.0:
        return (128, 0, 0)
    if ratio <= 0.5:
        return (255, 255, int(255 * (1 - 2 * ratio)))
    return (255, int(255 * (2 - 2 * ratio)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def routed_crossings(def_path, macros):
    # Routed M6 segments of signal nets that cross each macro's middle from east to west
    segment = re.compile(r"(?:NEW|ROUTED)\s+M6\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)")
    crossings = {macro[0]: 0 for macro in macros}
    in_nets = False
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets and " M6 " in line:
                match = segment.search(line)
                if not match:
                    continue
                x0, y0 = int(match.group(1)), int(match.group(2))
                x1 = x0 if match.group(3) == "*" else int(match.group(3))
                y1 = y0 if match.group(4) == "*" else int(match.group(4))
                if y0 != y1:
                    continue
                for name, mx0, my0, mx1, my1 in macros:
                    middle = (mx0 + mx1) / 2 * units
                    if my0 * units <= y0 <= my1 * units and min(x0, x1) <= middle <= max(x0, x1):
                        crossings[name] += 1
    if units is None or not in_nets:
        sys.exit(f"{def_path}: no units or no NETS section")
    return crossings


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: runs/full-1-m6.py USAGE_TSV FINAL_DEF PNG")
    usage_tsv, def_path, png_path = sys.argv[1:4]
    gcells, macros = read_table(usage_tsv)

    # Window: the macro block and a margin
    left = min(macro[1] for macro in macros) - MARGIN
    bottom = min(macro[2] for macro in macros) - MARGIN
    right = max(macro[3] for macro in macros) + MARGIN
    top = max(macro[4] for macro in macros) + MARGIN
    width = int((right - left) * SCALE)
    height = int((top - bottom) * SCALE)
    pixels = bytearray(b"\xc0" * (width * height * 3))

    def paint(x0, y0, x1, y1, rgb):
        px0 = max(0, int((x0 - left) * SCALE))
        px1 = min(width, int((x1 - left) * SCALE))
        py0 = max(0, int((top - y1) * SCALE))
        py1 = min(height, int((top - y0) * SCALE))
        for py in range(py0, py1):
            for px in range(px0, px1):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(rgb)

    # Gcells, grey where M6 has no capacity
    for x0, y0, x1, y1, capacity, usage in gcells:
        if x1 <= left or x0 >= right or y1 <= bottom or y0 >= top:
            continue
        paint(x0, y0, x1, y1, colour(usage / capacity) if capacity else (96, 96, 96))

    # Macro outlines
    line = 1.0 / SCALE
    for _, x0, y0, x1, y1 in macros:
        paint(x0, y0, x1, y0 + line, (0, 0, 255))
        paint(x0, y1 - line, x1, y1, (0, 0, 255))
        paint(x0, y0, x0 + line, y1, (0, 0, 255))
        paint(x1 - line, y0, x1, y1, (0, 0, 255))
    write_png(png_path, width, height, pixels)

    # Figures: usage over the macros, and each bank's column cut at its centre
    inside = [cell for cell in gcells
              if any(cell[0] >= m[1] and cell[2] <= m[3] and cell[1] >= m[2] and cell[3] <= m[4] for m in macros)]
    capacity = sum(cell[4] for cell in inside)
    usage = sum(cell[5] for cell in inside)
    worst = max(cell[5] / cell[4] for cell in inside if cell[4])
    print(f"over the macros: {len(inside)} gcells, M6 usage {usage:.0f} of {capacity:.0f} ({100 * usage / capacity:.1f}%), "
          f"worst gcell {100 * worst:.0f}%")
    crossings = routed_crossings(def_path, macros)
    for name, x0, y0, x1, y1 in sorted(macros, key=lambda macro: (-macro[2], macro[1])):
        middle = (x0 + x1) / 2
        column = [cell for cell in gcells if cell[0] <= middle < cell[2] and cell[1] >= y0 and cell[3] <= y1]
        used = sum(cell[5] for cell in column)
        tracks = sum(cell[4] for cell in column)
        print(f"{name}: at its middle, global route {used:.0f} of {tracks:.0f} M6 tracks taken, {tracks - used:.0f} free; "
              f"{crossings[name]} routed M6 wires cross")


if __name__ == "__main__":
    main()
