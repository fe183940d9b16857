"""Flat gate netlists of run full-10 with Liberty pin directions, functions and areas."""
import glob
import os
import re
from collections import defaultdict

BUILD = os.environ["BUILD_FLOW"]
LIB_GLOB = BUILD + "/lib/*.lib"


class Library:
    def __init__(self, paths=None):
        self.area = {}
        self.direction = defaultdict(dict)
        self.function = defaultdict(dict)
        self.sequential = set()
        for path in paths or sorted(glob.glob(LIB_GLOB)):
            self._read(path)

    def _read(self, path):
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in open(path):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match and cell is None:
                cell, cell_depth = match.group(1), depth
            elif cell and re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                self.sequential.add(cell)
            elif cell and pin is None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    pin, pin_depth = match.group(2), depth
                match = re.match(r"area\s*:\s*([\d.eE+-]+)", text)
                if match and cell not in self.area:
                    self.area[cell] = float(match.group(1))
            elif pin:
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match:
                    self.direction[cell].setdefault(pin, match.group(1))
                match = re.match(r"function\s*:\s*\"(.*)\"", text)
                if match:
                    self.function[cell].setdefault(pin, match.group(1))
            depth += text.count("{") - text.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = pin = None

    def outputs(self, master):
        return [p for p, d in self.direction[master].items() if d == "output"]

    def evaluate(self, master, pin, values):
        """Three-valued evaluation (0, 1, None) of an output pin's function."""
        expression = self.function[master].get(pin)
        if expression is None:
            return None
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        free = [n for n in names if values.get(n) is None]
        if len(free) > 6:
            return None
        code = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        seen = set()
        for bits in range(1 << len(free)):
            scope = {n: bool(values[n]) for n in names if values.get(n) is not None}
            for i, n in enumerate(free):
                scope[n] = bool(bits >> i & 1)
            seen.add(bool(eval(code, {}, scope)))
            if len(seen) > 1:
                return None
        return int(seen.pop())


def _nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [n.strip() for n in text[1:-1].split(",") if n.strip()]
    return [text] if text else []


def _plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    """Cells with pin connections, nets with drivers and loads, aliases merged."""

    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.inputs, self.outputs = set(), set()
        alias = {}
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for name in match.group(5).split(","):
                name = _plain(name)
                bits = [name]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if match.group(1) == "input" else self.outputs).update(bits)
        widths = {}
        for match in re.finditer(r"^\s*(?:input|output|wire)\s+\[(\d+):(\d+)\]\s+([^;]+);", body, re.M):
            for name in match.group(3).split(","):
                widths[_plain(name)] = (int(match.group(1)), int(match.group(2)))
        for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M | re.S):
            left, right = _plain(match.group(1)), match.group(2)
            if left in widths:
                # whole-bus assignment, most significant bit first
                high, low = widths[left]
                bits = [f"{left}[{i}]" for i in range(high, low - 1, -1)]
                items = [_plain(n) for n in _nets(right)]
                if len(items) == 1 and items[0] in widths:
                    source_high, source_low = widths[items[0]]
                    items = [f"{items[0]}[{i}]" for i in range(source_high, source_low - 1, -1)]
                for bit, item in zip(bits, items):
                    alias[bit] = item
            else:
                alias[left] = _plain(right)
        cell_pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in cell_pattern.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                connections[pin.group(1)] = [_plain(n) for n in _nets(pin.group(2))]
            self.cells[_plain(name)] = (master, connections)

        def root(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        self.alias = {name: root(name) for name in alias}
        self.names = defaultdict(set)
        for name, target in self.alias.items():
            self.names[target].add(name)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            directions = library.direction.get(master, {})
            for pin, nets in connections.items():
                for net in nets:
                    net = self.net(net)
                    if directions.get(pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.port_loads = {self.net(n) for n in self.outputs}

    def net(self, name):
        return self.alias.get(name, name)

    def master(self, name):
        return self.cells[name][0]

    def pin_nets(self, name, direction):
        master, connections = self.cells[name]
        directions = self.library.direction.get(master, {})
        return [self.net(n) for p, nets in connections.items()
                if (directions.get(p) == "output") == (direction == "output") for n in nets]

    def is_boundary(self, name):
        """Registers, clock gates and macros end a walk through the logic."""
        master = self.master(name)
        return master in self.library.sequential or master not in self.library.function

    def is_register(self, name):
        master = self.master(name)
        return master in self.library.sequential and "D" in self.library.direction[master]
