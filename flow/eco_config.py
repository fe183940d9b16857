#!/usr/bin/env python3
"""Sign-off configuration of a metal-only ECO, written beside its database.

The block's configuration is copied with the design pointing at the patched
RTL, the build variable at the ECO folder, the synthesized netlist at the
ECO's own synthesis, and the base layers frozen against the base database.
"""

import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_config.py BLOCK_TOML DESIGN_JSON ECO_DIR")
    block_toml, design_json, eco = sys.argv[1:]
    text = open(block_toml).read()

    design = json.load(open(design_json))
    design['files'] = [f"{eco}/rtl/fgu_pkg.sv", f"{eco}/rtl/*.sv"]
    json.dump(design, open(f"{eco}/design.json", 'w'), indent=2)

    replacements = [
        (r'^design = "design.json"$', f'design = "{eco}/design.json"'),
        (r'^build = "build/flow"$', f'build = "{eco}"'),
    ]
    for pattern, value in replacements:
        text, count = re.subn(pattern, value, text, flags=re.M)
        if count != 1:
            sys.exit(f"eco_config: {pattern} found {count} times in {block_toml}")
    if '[frozen]' in text:
        sys.exit(f"eco_config: {block_toml} already has [frozen]")
    text += f'''
# Metal-only ECO: every cell, fill cell and placement of the base stays
[frozen]
start = "{eco}/base.odb"
keep = ["base_layers"]
reason = "a metal-only ECO on the spare cells leaves the base layers of the released design as they are"
'''
    open(f"{eco}/eco.toml", 'w').write(text)
    print(f"eco_config: {eco}/eco.toml and {eco}/design.json written")


if __name__ == '__main__':
    main()
