#!/usr/bin/env python3
"""Two cell accounts side by side: cells and power by sign-off group, by kind
and by unit, from the power_signoff.txt that runs/cells-1/run.sh writes.

usage: compare_account.py NAME_A power_signoff_A.txt NAME_B power_signoff_B.txt
"""
import re
import sys

SECTIONS = {
    "By sign-off group": "group",
    "By kind": "kind",
    "Registers and logic by unit": "unit",
}
# group and kind rows: label, cells, internal, switching, leakage, total
ROW = re.compile(r"^(?P<label>\S.*?)\s+(?P<cells>\d+)\s+(?P<a>[\d.]+)\s+(?P<b>[\d.]+)\s+(?P<c>[\d.]+)\s+(?P<total>[\d.]+)$")
HEADER = re.compile(r"^\s*(unit\s+)?cells\s")
OTHER = re.compile(r"^(instances |macro_mw added|dead cells, )")


def read(path):
    tables = {name: {} for name in SECTIONS.values()}
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            title = next((key for key in SECTIONS if line.startswith(key)), None)
            if title:
                section = SECTIONS[title]
                continue
            if HEADER.match(line) or OTHER.match(line):
                continue
            match = ROW.match(line)
            if not match or section is None:
                sys.exit(f"{path}:{number}: unparsed line: {line}")
            tables[section][match["label"]] = (int(match["cells"]), float(match["total"]))
    for name, rows in tables.items():
        if not rows:
            sys.exit(f"{path}: section '{name}' missing or empty")
    return tables


def number(value, fmt):
    return "-" if value is None else fmt.format(value)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    name_a, name_b = sys.argv[1], sys.argv[3]
    a, b = read(sys.argv[2]), read(sys.argv[4])
    for section, width in (("group", 40), ("kind", 40), ("unit", 20)):
        labels = list(b[section])
        labels += [label for label in a[section] if label not in labels]
        if "sum" in labels:
            labels.remove("sum")
            labels.append("sum")
        print(f"{section:{width}} {name_a + ' n':>9} {name_b + ' n':>9} {name_a + ' mW':>9} {name_b + ' mW':>9}")
        for label in labels:
            cells_a, power_a = a[section].get(label, (None, None))
            cells_b, power_b = b[section].get(label, (None, None))
            print(f"{label:{width}} {number(cells_a, '{:d}'):>9} {number(cells_b, '{:d}'):>9}"
                  f" {number(power_a, '{:.3f}'):>9} {number(power_b, '{:.3f}'):>9}")
        print()


if __name__ == "__main__":
    main()
