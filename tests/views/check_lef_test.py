#!/usr/bin/env python3
"""scripts/check_lef.py on the real abstract and on damaged copies of it."""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_lef.py")


def move_layer(text, pin, old, new):
    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
    return text[:block.start()] + block.group(0).replace("LAYER %s ;" % old, "LAYER %s ;" % new) + text[block.end():]


def delete_pin(text, pin):
    return re.sub(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), "", text, flags=re.M | re.S)


# Damaged copies and what the check must say about each
CASES = [
    ("pin moved to M6 and pin deleted",
     lambda text: delete_pin(move_layer(text, "brick_in_valid", "M4", "M6"), "part_in_last"),
     ["pin brick_in_valid is on M6", "port part_in_last has no PIN"]),
    ("unknown statement",
     lambda text: text.replace("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  PROPERTY height 1 ;\n"),
     ["unparsed line"]),
    ("obstruction on M8",
     lambda text: text.replace("    LAYER M7 ;\n     RECT", "    LAYER M8 ;\n     RECT"),
     ["shape on the chip's layer M8", "OBS does not cover the die on M7"]),
]


def run(lef, netlist, def_file):
    result = subprocess.run([sys.executable, CHECK, lef, netlist, def_file], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_lef_test.py LEF NETLIST DEF")
    lef, netlist, def_file = sys.argv[1:]
    with open(lef) as handle:
        text = handle.read()
    failures = 0

    code, output = run(lef, netlist, def_file)
    print("real abstract: exit %d, %s" % (code, output.strip().splitlines()[-1]))
    if code != 0:
        failures += 1

    with tempfile.TemporaryDirectory() as folder:
        for name, damage, expected in CASES:
            damaged = damage(text)
            if damaged == text:
                print("%s: the damage did not apply" % name)
                failures += 1
                continue
            path = os.path.join(folder, "damaged.lef")
            with open(path, "w") as handle:
                handle.write(damaged)
            code, output = run(path, netlist, def_file)
            missing = [message for message in expected if message not in output]
            print("%s: exit %d%s" % (name, code, ", missing: " + "; ".join(missing) if missing else ""))
            for line in output.strip().splitlines():
                print("  " + line)
            if code == 0 or missing:
                failures += 1

    code, output = run(lef, os.path.join(ROOT, "missing.v"), def_file)
    print("missing netlist: exit %d, %s" % (code, output.strip()))
    if code == 0 or "cannot read netlist" not in output:
        failures += 1

    print("check_lef_test: %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
