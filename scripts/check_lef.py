#!/usr/bin/env python3
"""LEF abstract of parula_fgu against the pin plan, the netlist ports and the die."""
import argparse
import re
import sys

TOP = "parula_fgu"

# Pin plan of the floorplan: edge and layer by port name
PIN_PLAN = (
    (re.compile(r"brick_in_"), "west", "M4"),
    (re.compile(r"(part_in_|field_out_)"), "east", "M4"),
    (re.compile(r"(s_axi_|clk$|axi_clk$|rst_n$|axi_rst_n$|scan_)"), "north", "M5"),
)
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = {"clk", "axi_clk"}
SUPPLY_LAYER = "M7"
BLOCKED_LAYERS = ["M%d" % level for level in range(1, 8)]
CHIP_LAYERS = {"M8", "M9"}
TOLERANCE = 0.0005


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = None
        self.rects = []


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise SystemExit("check_lef: cannot read %s %s: %s" % (what, path, error.strerror))


def parse_lef(lines):
    """Pins, obstructions and size of the macro; every line must be understood."""
    macro = {"size": None, "pins": [], "obstructions": [], "class": None}
    unparsed = []
    context = ["top"]
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = context[-1]
        if where == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                context.append("units")
                continue
            if keyword == "MACRO" and len(words) == 2:
                macro["name"] = words[1]
                context.append("macro")
                continue
            if words == ["END", "LIBRARY"]:
                continue
        elif where == "units":
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                continue
            if words == ["END", "UNITS"]:
                context.pop()
                continue
        elif where == "macro":
            if keyword in ("FOREIGN", "ORIGIN", "SYMMETRY"):
                continue
            if keyword == "CLASS" and len(words) >= 3:
                macro["class"] = words[1]
                continue
            if keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = Pin(words[1], number)
                macro["pins"].append(pin)
                context.append("pin")
                continue
            if keyword == "OBS" and len(words) == 1:
                layer = None
                context.append("obs")
                continue
            if keyword == "END" and words[1:] == [macro.get("name")]:
                context.pop()
                continue
        elif where == "pin":
            if keyword == "DIRECTION" and len(words) == 3:
                pin.direction = words[1]
                continue
            if keyword == "USE" and len(words) == 3:
                pin.use = words[1]
                continue
            if keyword == "SHAPE":
                continue
            if keyword == "PORT" and len(words) == 1:
                layer = None
                context.append("port")
                continue
            if keyword == "END" and words[1:] == [pin.name]:
                context.pop()
                continue
        elif where in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 3:
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 6 and layer is not None:
                rect = tuple(float(value) for value in words[1:5])
                if where == "port":
                    pin.rects.append((layer, rect, number))
                else:
                    macro["obstructions"].append((layer, rect, number))
                continue
            if words == ["END"]:
                context.pop()
                continue
        unparsed.append("line %d: %s" % (number, raw.strip()))
    if context != ["top"]:
        unparsed.append("file ends inside %s" % context[-1])
    return macro, unparsed


def netlist_ports(lines, top):
    """Bit-level ports and their directions from the module's declarations."""
    text = "\n".join(lines)
    header = re.search(r"^module\s+%s\s*\(([^;]*)\);" % re.escape(top), text, re.M)
    if not header:
        raise SystemExit("check_lef: module %s not found in the netlist" % top)
    listed = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        kind, high, low, names = match.groups()
        for name in (item.strip() for item in names.split(",")):
            declared.add(name)
            if high is None:
                ports[name] = kind.upper()
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = kind.upper()
    undeclared = [name for name in listed if name not in declared]
    if undeclared:
        raise SystemExit("check_lef: netlist ports without a declaration: %s" % " ".join(undeclared))
    return ports


def die_size(path):
    """Width and height in um from the DEF header's units and die area."""
    units = None
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit("check_lef: cannot read DEF %s: %s" % (path, error.strerror))
    with handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if units is None or len(numbers) != 4:
                    raise SystemExit("check_lef: DEF die area not understood: %s" % line.strip())
                return ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["ROW"]):
                break
    raise SystemExit("check_lef: no DIEAREA in the DEF header")


def planned(name):
    for pattern, edge, layer in PIN_PLAN:
        if pattern.match(name):
            return edge, layer
    return None


def on_edge(rect, edge, width, height):
    x0, y0, x1, y1 = rect
    return {
        "west": abs(x0) < TOLERANCE,
        "east": abs(x1 - width) < TOLERANCE,
        "north": abs(y1 - height) < TOLERANCE,
        "south": abs(y0) < TOLERANCE,
    }[edge]


def check(macro, ports, die):
    failures = []
    width, height = die
    if macro.get("name") != TOP:
        failures.append("macro is %s, not %s" % (macro.get("name"), TOP))
    if macro["class"] != "BLOCK":
        failures.append("macro class is %s, not BLOCK" % macro["class"])
    if macro["size"] is None:
        failures.append("no SIZE")
    elif abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        failures.append("SIZE %g BY %g differs from the die %g x %g um" % (macro["size"] + die))

    pins = {}
    for pin in macro["pins"]:
        pins.setdefault(pin.name, []).append(pin)
    for name, found in sorted(pins.items()):
        if len(found) > 1:
            failures.append("pin %s appears %d times (lines %s)" % (name, len(found), ", ".join(str(pin.line) for pin in found)))
    for name in sorted(set(ports) - set(pins)):
        failures.append("port %s has no PIN" % name)
    for name in sorted(set(pins) - set(ports) - set(SUPPLIES)):
        failures.append("PIN %s is no port of the netlist" % name)

    for name, found in sorted(pins.items()):
        pin = found[0]
        if not pin.rects:
            failures.append("pin %s has no shape" % name)
        for layer, rect, line in pin.rects:
            inside = rect[0] >= -TOLERANCE and rect[1] >= -TOLERANCE and rect[2] <= width + TOLERANCE and rect[3] <= height + TOLERANCE
            if not inside:
                failures.append("pin %s leaves the die at line %d" % (name, line))
        if name in SUPPLIES:
            if pin.use != SUPPLIES[name]:
                failures.append("supply pin %s has USE %s, not %s" % (name, pin.use, SUPPLIES[name]))
            for layer, rect, line in pin.rects:
                if layer != SUPPLY_LAYER:
                    failures.append("supply pin %s has a shape on %s at line %d, not %s" % (name, layer, line, SUPPLY_LAYER))
            continue
        if name not in ports:
            continue
        if pin.direction != ports[name]:
            failures.append("pin %s has DIRECTION %s, the netlist %s" % (name, pin.direction, ports[name]))
        use = "CLOCK" if name in CLOCKS else "SIGNAL"
        if pin.use != use:
            failures.append("pin %s has USE %s, not %s" % (name, pin.use, use))
        plan = planned(name)
        if plan is None:
            failures.append("port %s has no edge in the pin plan" % name)
            continue
        edge, want = plan
        for layer, rect, line in pin.rects:
            if layer != want:
                failures.append("pin %s is on %s at line %d, planned %s" % (name, layer, line, want))
            if not on_edge(rect, edge, width, height):
                failures.append("pin %s is off the %s edge at line %d" % (name, edge, line))
    for name in SUPPLIES:
        if name not in pins:
            failures.append("supply pin %s missing" % name)

    if not macro["obstructions"]:
        failures.append("no OBS")
    for layer in BLOCKED_LAYERS:
        covered = any(
            shape_layer == layer and rect[0] <= TOLERANCE and rect[1] <= TOLERANCE
            and rect[2] >= width - TOLERANCE and rect[3] >= height - TOLERANCE
            for shape_layer, rect, line in macro["obstructions"])
        if not covered:
            failures.append("OBS does not cover the die on %s" % layer)
    shapes = [(layer, line) for layer, rect, line in macro["obstructions"]]
    shapes += [(layer, line) for pin in macro["pins"] for layer, rect, line in pin.rects]
    for layer, line in sorted(shapes, key=lambda shape: shape[1]):
        if layer in CHIP_LAYERS:
            failures.append("shape on the chip's layer %s at line %d" % (layer, line))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("def_file", metavar="def")
    arguments = parser.parse_args()

    macro, unparsed = parse_lef(read(arguments.lef, "LEF"))
    ports = netlist_ports(read(arguments.netlist, "netlist"), TOP)
    die = die_size(arguments.def_file)
    failures = ["unparsed %s" % entry for entry in unparsed] + check(macro, ports, die)
    for failure in failures:
        print("check_lef: %s" % failure)
    signals = len([pin for pin in macro["pins"] if pin.name not in SUPPLIES])
    if failures:
        print("check_lef: FAILED, %d problem%s in %s" % (len(failures), "" if len(failures) == 1 else "s", arguments.lef))
        return 1
    print("check_lef: passed, %d signal pins for %d ports, VDD and VSS on %s, OBS on M1 to M7, size %g x %g um"
          % (signals, len(ports), SUPPLY_LAYER, die[0], die[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
