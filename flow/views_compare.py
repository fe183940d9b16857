#!/usr/bin/env python3
"""Port timing of the chip constraints against the block's, at one mode and corner."""

import argparse
import math
import sys


class TableError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise TableError(f"{where}: {text!r} is not finite")
    return value


def read_table(path):
    paths = {}
    registers = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}") from None
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "path" and len(fields) == 6:
            delay, side, start, end, slack = fields[1:]
            if delay not in ("max", "min") or side not in ("from", "to") or not start or not end:
                raise TableError(f"{where}: unparsed path line")
            key = (delay, side, start, end)
            if key in paths:
                raise TableError(f"{where}: path {key} given twice")
            paths[key] = number(slack, where)
        elif fields[0] == "register" and len(fields) == 5:
            pin, clocks, rise, fall = fields[1:]
            if not pin or pin in registers:
                raise TableError(f"{where}: register clock pin {pin!r} empty or given twice")
            arrivals = [None if text == "-" else number(text, where) for text in (rise, fall)]
            registers[pin] = (clocks, arrivals)
        else:
            raise TableError(f"{where}: unparsed line")
    if not paths:
        raise TableError(f"{path}: no port paths")
    if not registers:
        raise TableError(f"{path}: no registers")
    return paths, registers


def worst(paths, delay, side):
    slacks = [slack for key, slack in paths.items() if key[:2] == (delay, side)]
    return min(slacks) if slacks else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="table written with the block's constraints")
    parser.add_argument("chip", help="table written with the chip constraints")
    parser.add_argument("--name", default="", help="mode and corner, for the summary lines")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest slack difference in ps")
    arguments = parser.parse_args()

    try:
        tables = {"block": read_table(arguments.block), "chip": read_table(arguments.chip)}
    except TableError as error:
        print(f"Views: {arguments.name} FAIL {error}")
        return 1

    failures = []

    # Registers clocked
    # Every register of the netlist must see both edges of a clock.
    for side, (paths, registers) in tables.items():
        unclocked = sorted(pin for pin, (clocks, arrivals) in registers.items()
                           if clocks == "-" or None in arrivals)
        print(f"Views: {arguments.name} {side} {len(registers) - len(unclocked)} of {len(registers)} registers clocked")
        if unclocked:
            failures.append(f"{side}: {len(unclocked)} registers unclocked, first {', '.join(unclocked[:5])}")
    block_registers = set(tables["block"][1])
    chip_registers = set(tables["chip"][1])
    if block_registers != chip_registers:
        failures.append(f"register lists differ, {len(block_registers - chip_registers)} in block only, "
                        f"{len(chip_registers - block_registers)} in chip only")

    # Port paths
    block_paths = tables["block"][0]
    chip_paths = tables["chip"][0]
    mismatches = []
    largest = 0.0
    for key in sorted(set(block_paths) | set(chip_paths)):
        if key not in block_paths or key not in chip_paths:
            only = "block" if key in block_paths else "chip"
            mismatches.append(f"{' '.join(key)} timed by the {only} constraints only")
            continue
        difference = abs(block_paths[key] - chip_paths[key])
        largest = max(largest, difference)
        if difference > arguments.tolerance:
            mismatches.append(f"{' '.join(key)} block {block_paths[key]:.3f} chip {chip_paths[key]:.3f} ps")
    for delay, check in (("max", "setup"), ("min", "hold")):
        for side, ports in (("from", "inputs"), ("to", "outputs")):
            block_worst = worst(block_paths, delay, side)
            chip_worst = worst(chip_paths, delay, side)
            if block_worst is None or chip_worst is None:
                failures.append(f"no {check} path {side} the {ports}")
                continue
            print(f"Views: {arguments.name} {check} {side} {ports} block {block_worst:.3f} chip {chip_worst:.3f} ps")
    if mismatches:
        failures.append(f"{len(mismatches)} of {len(set(block_paths) | set(chip_paths))} port paths differ by more "
                        f"than {arguments.tolerance} ps:\n  " + "\n  ".join(mismatches[:20]))
    else:
        print(f"Views: {arguments.name} {len(block_paths)} port paths agree within {arguments.tolerance} ps, "
              f"largest difference {largest:.3f} ps")

    for failure in failures:
        print(f"Views: {arguments.name} FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
