#!/usr/bin/env python3
"""Clock arrival shift between two arrival lists of arrivals.tcl.

Usage: shift.py BEFORE AFTER
Prints, for clk and axi_clk, the mean midway arrival (early and late
averaged, as sign-off reads port skew) before and after, the port
registers' offsets from that mean before and after, earliest first, and the
shift of port registers against the shift of all registers.
"""
import statistics
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            clock, name, early, late, port = fields
            rows[name] = (clock, (float(early) + float(late)) / 2, port == "1")
    if not rows:
        sys.exit(f"{path}: no register")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = load(sys.argv[1]), load(sys.argv[2])
    if before.keys() != after.keys():
        sys.exit("the two lists hold different registers")
    for clock in ("clk", "axi_clk"):
        names = [n for n in before if before[n][0] == clock]
        if not names:
            sys.exit(f"no register of {clock}")
        mean_b = statistics.mean(before[n][1] for n in names)
        mean_a = statistics.mean(after[n][1] for n in names)
        ports = [n for n in names if before[n][2]]
        offsets = sorted((after[n][1] - mean_a, before[n][1] - mean_b, n) for n in ports)
        print(f"{clock}: registers {len(names)} ports {len(ports)} "
              f"mean {mean_b:.1f} -> {mean_a:.1f} ps")
        for row in offsets[:5] + offsets[-3:]:
            print("  offset %+.1f (before %+.1f) %s" % row)
        moved = [after[n][1] - before[n][1] for n in ports]
        print(f"  port register shift mean {statistics.mean(moved):+.1f} "
              f"min {min(moved):+.1f} max {max(moved):+.1f}; "
              f"all registers {mean_a - mean_b:+.1f} ps")


main()
