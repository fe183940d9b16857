"""Top-level unit of every cell of a flat netlist."""
import re
from collections import Counter

SKIP_PINS = {"CLK", "SE", "clk"}


def unit_of_name(name):
    first = re.split(r"[.\[$]", name, maxsplit=1)[0]
    return first if first.startswith("u_") else None


def assign(netlist):
    """Registers, clock gates and macros keep the unit of their own name. A gate
    that drives a wire with a hierarchical name takes that unit. Every other gate
    takes the unit that most of its nearest loads have, walking back from the
    boundary inputs (clock and scan enable pins excluded), and gates that reach
    no such input take the unit of the nearest cell in front of them."""
    unit, how = {}, {}
    for name in netlist.cells:
        found = unit_of_name(name) if netlist.is_boundary(name) else None
        if found:
            unit[name], how[name] = found, "named"
    for name in netlist.cells:
        if name in unit:
            continue
        # A wire between two units carries both names, so only one unit counts.
        found = {unit_of_name(alias) for net in netlist.pin_nets(name, "output")
                 for alias in [net, *netlist.names.get(net, ())]} - {None}
        if len(found) == 1:
            unit[name], how[name] = found.pop(), "wire name"

    def inputs(name):
        master, connections = netlist.cells[name]
        directions = netlist.library.direction.get(master, {})
        return [netlist.net(n) for p, nets in connections.items()
                if directions.get(p) != "output" and p not in SKIP_PINS for n in nets]

    frontier = set(unit)
    while frontier:
        votes = {}
        for name in frontier:
            for net in inputs(name):
                driver = netlist.driver.get(net)
                if driver and driver[0] not in unit and not netlist.is_boundary(driver[0]):
                    votes.setdefault(driver[0], Counter())[unit[name]] += 1
        for name, count in votes.items():
            unit[name] = sorted(count.items(), key=lambda item: (-item[1], item[0]))[0][0]
            how[name] = "load cone"
        frontier = set(votes)

    frontier = set(unit)
    while frontier:
        votes = {}
        for name in frontier:
            for net in netlist.pin_nets(name, "output"):
                for load, pin in netlist.loads.get(net, ()):
                    if load not in unit:
                        votes.setdefault(load, Counter())[unit[name]] += 1
        for name, count in votes.items():
            unit[name] = sorted(count.items(), key=lambda item: (-item[1], item[0]))[0][0]
            how[name] = "driver cone"
        frontier = set(votes)

    for name in netlist.cells:
        unit.setdefault(name, "(top)")
        how.setdefault(name, "none")
    return unit, how
