#!/usr/bin/env python3
"""Functional patch of a metal-only ECO, mapped onto the spare cells.

Both netlists are simulated together on random values of the registers,
ports and macro outputs, which are matched by name. A register of the new
netlist whose next state differs from the routed design's, or that the
routed design lacks, is a target. Its cone in the new netlist is cut at every
net whose values an existing net already carries, and what is left is mapped
by ABC onto the spare kinds and placed on free spares near the logic it taps.
"""

import argparse
import glob
import json
import math
import os
import random
import re
import subprocess
import sys
import tempfile

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


def fail(message):
    sys.exit(f"eco_patch: {message}")


# Liberty functions

def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth = 0
            index = match.end() - 1
            while True:
                brace = text.find('{', index + 1)
                close = text.find('}', index + 1)
                if close < 0:
                    fail(f"{path}: cell {name} has no end")
                if 0 <= brace < close:
                    depth += 1
                    index = brace
                else:
                    if depth == 0:
                        break
                    depth -= 1
                    index = close
            body = text[match.end():close]
            cell = {'outputs': {}, 'inputs': [], 'kind': 'logic'}
            if 'clock_gating_integrated_cell' in body:
                cell['kind'] = 'gate'
            elif re.search(r'\bff\s*\(', body):
                cell['kind'] = 'flop'
                next_state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
                cell['next_state'] = next_state.group(1) if next_state else None
            elif 'memory' in body or name.startswith('fakeram'):
                cell['kind'] = 'macro'
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r'direction\s*:\s*(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'output':
                    cell['outputs'][pin_name] = function.group(1) if function else None
                elif direction and direction.group(1) == 'input':
                    cell['inputs'].append(pin_name)
            cells[name] = cell
    return cells


def function_to_python(function):
    """Liberty function to a Python expression over the pin names."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f"(~{primary()})"
        if token == '(':
            inner = disjunction()
            if take() != ')':
                fail(f"unbalanced function {function}")
            value = f"({inner})"
        elif token == '0':
            value = "0"
        elif token == '1':
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return ' & '.join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return ' ^ '.join(f"({t})" for t in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return ' | '.join(f"({t})" for t in terms)

    expression = disjunction()
    if position != len(tokens):
        fail(f"unparsed function {function}")
    return f"(({expression}) & M)"


def function_to_verilog(function, pins):
    text = function
    for pin, net in sorted(pins.items(), key=lambda item: -len(item[0])):
        text = re.sub(rf'\b{re.escape(pin)}\b', net, text)
    return text.replace('!', '~').replace('*', '&').replace('+', '|')


# Netlists

def read_netlist(path):
    ports = {}
    cells = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'port':
            ports[fields[1]] = (fields[2], fields[3])
        elif fields[0] == 'cell':
            name = fields[1].replace('\\', '')
            pins = dict(zip(fields[6::2], fields[7::2]))
            cells[name] = {'raw': fields[1], 'master': fields[2], 'x': float(fields[3]), 'y': float(fields[4]),
                           'dont_touch': fields[5] == 'dont_touch',
                           'pins': {pin: net for pin, net in pins.items() if net != '-'}}
        else:
            fail(f"{path}: unparsed line {line.strip()}")
    if not cells:
        fail(f"{path}: no cells")
    return ports, cells


class Design:
    def __init__(self, ports, cells, library, seeds):
        self.ports = ports
        self.cells = cells
        self.library = library
        self.seeds = seeds
        self.driver = {}
        self.loads = {}
        for name in [n for n, c in cells.items() if c['master'] not in library and not c['pins']]:
            del cells[name]
        for name, cell in cells.items():
            kind = self.info(cell)
            for pin, net in cell['pins'].items():
                if pin in kind['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, net) in ports.items():
            if direction == 'INPUT':
                self.driver.setdefault(net, ('port', port))
            else:
                self.loads.setdefault(net, []).append(('port', port))
        self.values = {}
        self.compiled = {}

    def info(self, cell):
        master = cell['master']
        if master not in self.library:
            fail(f"no Liberty for {master}")
        return self.library[master]

    def seed(self, key):
        # A quarter of the patterns are even, the rest lean to 0 or to 1 by
        # 1/8 and 1/32, so that wide AND and OR conditions and long carries
        # come true in some of them.
        if key not in self.seeds:
            part = PATTERNS // 8
            value = random.getrandbits(2 * part)
            shift = 2 * part
            for ands in (3, 5):
                low = MASK
                for _ in range(ands):
                    low &= random.getrandbits(part)
                high = 0
                for _ in range(ands):
                    high |= random.getrandbits(part)
                high &= (1 << part) - 1
                value |= (low & ((1 << part) - 1)) << shift
                value |= high << (shift + part)
                shift += 2 * part
            value |= random.getrandbits(PATTERNS - shift) << shift
            self.seeds[key] = value
        return self.seeds[key]

    def value(self, net):
        """Values of a net on every pattern, computed on demand."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == 'port':
                self.values[current] = 0 if pin == 'scan_en' else self.seed('port:' + pin)
                stack.pop()
                continue
            cell = self.cells[name]
            kind = self.info(cell)
            if kind['kind'] == 'flop':
                self.values[current] = self.seed('reg:' + name)
                stack.pop()
                continue
            if kind['kind'] in ('macro', 'gate') or kind['outputs'].get(pin) is None:
                self.values[current] = self.seed(f'out:{name}/{pin}')
                stack.pop()
                continue
            missing = [cell['pins'][p] for p in kind['inputs']
                       if p in cell['pins'] and cell['pins'][p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = kind['outputs'][pin]
            if function not in self.compiled:
                self.compiled[function] = eval('lambda v, M: ' + function_to_python(function))
            inputs = {p: self.values.get(cell['pins'].get(p), 0) if p in cell['pins'] else 0
                      for p in kind['inputs']}
            self.values[current] = self.compiled[function](inputs, MASK)
            stack.pop()
        return self.values[net]

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if self.info(cell)['kind'] == 'flop'}


# Cone of a target, cut at nets that the routed design carries

class Known:
    """Nets of the routed design by their values, less pairs found unequal."""

    def __init__(self, old, spare):
        self.table = {}
        self.banned = set()
        for net, source in old.driver.items():
            if source[0] != 'port' and source[0].startswith(spare):
                continue
            value = old.value(net)
            if value in (0, MASK):
                continue
            self.table.setdefault(value, []).append(net)

    def options(self, net, value):
        found = []
        for polarity, key in (('+', value), ('-', ~value & MASK)):
            for old_net in self.table.get(key, []):
                if (net, old_net) not in self.banned:
                    found.append((polarity, old_net))
        return found

    def has(self, net, value):
        return bool(self.options(net, value))


def cut_cone(new, target_net, known, new_registers):
    gates = []
    leaves = set()
    seen = set()
    stack = [target_net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = new.value(net)
        source = new.driver.get(net)
        if source and source[0] in new_registers:
            leaves.add(net)
            continue
        if net != target_net and known.has(net, value):
            leaves.add(net)
            continue
        if source is None or source[0] == 'port':
            if known.has(net, value):
                leaves.add(net)
                continue
            fail(f"{net} has no equal in the routed design and no driver in the new netlist")
        cell = new.cells[source[0]]
        kind = new.info(cell)
        if kind['kind'] != 'logic':
            if known.has(net, value):
                leaves.add(net)
                continue
            fail(f"{net} comes from {source[0]} ({cell['master']}), which the routed design lacks")
        gates.append(source[0])
        for pin in kind['inputs']:
            if pin in cell['pins']:
                stack.append(cell['pins'][pin])
    return gates, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lib-dir', required=True)
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--reach', type=float, default=20.0)
    parser.add_argument('--patch', required=True, help='Tcl commands for the ECO session')
    parser.add_argument('--report', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    sys.setrecursionlimit(100000)

    libs = sorted(glob.glob(os.path.join(arguments.lib_dir, '*.lib')))
    if not libs:
        fail(f"no Liberty in {arguments.lib_dir}")
    library = parse_liberty(libs)

    old_ports, old_cells = read_netlist(arguments.old)
    new_ports, new_cells = read_netlist(arguments.new)
    seeds = {}
    old = Design(old_ports, old_cells, library, seeds)
    new = Design(new_ports, new_cells, library, seeds)

    # Registers by name
    spare = arguments.spare_prefix
    old_registers = {n: c for n, c in old.registers().items() if not n.startswith(spare)}
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        fail(f"{len(removed)} registers of the routed design are not in the new netlist: {removed[:5]}")

    # Next states compared
    targets = []
    for name in sorted(new_registers):
        new_d = new_registers[name]['pins'].get('D')
        if name in added:
            targets.append(('added', name, new_d))
            continue
        old_d = old_registers[name]['pins'].get('D')
        if new.value(new_d) != old.value(old_d):
            targets.append(('changed', name, new_d))
    # Scan outputs are stitched after synthesis, so only the functional ones count
    for port, (direction, net) in new_ports.items():
        if port.startswith('scan_out'):
            continue
        if direction == 'OUTPUT' and new.value(net) != old.value(old_ports[port][1]):
            fail(f"output {port} changes, which this stage does not patch")
    print(f"ECO: {len(added)} added and {sum(1 for t in targets if t[0] == 'changed')} changed registers")

    # Values that the routed design carries, by net
    known = Known(old, spare)

    # Spares and their state
    spares = {}
    for name, cell in old.cells.items():
        if not name.startswith(spare):
            continue
        match = re.match(rf'{re.escape(spare)}(g\d+)_([a-z0-9]+)_(\d+)$', name)
        if not match:
            fail(f"spare {name} does not follow the naming")
        group, kind = match.group(1), match.group(2)
        if kind == 'tie':
            continue
        info = old.info(cell)
        tied = all(old.driver.get(net, ('', ''))[0].startswith(spare) for pin, net in cell['pins'].items()
                   if pin in info['inputs'] and not (kind == 'flop' and pin == 'CLK'))
        unloaded = all(not old.loads.get(net) for pin, net in cell['pins'].items() if pin in info['outputs'])
        spares[name] = {'group': group, 'kind': kind, 'master': cell['master'], 'x': cell['x'], 'y': cell['y'],
                        'free': tied and unloaded, 'raw': cell['raw']}
    if not spares:
        fail("the routed design has no spares")
    groups = {}
    for name, entry in spares.items():
        group = groups.setdefault(entry['group'], {'kinds': {}, 'x': [], 'y': []})
        group['kinds'].setdefault(entry['kind'], []).append(name)
        group['x'].append(entry['x'])
        group['y'].append(entry['y'])
    for group in groups.values():
        group['centre'] = (sum(group['x']) / len(group['x']), sum(group['y']) / len(group['y']))
    kind_of_master = {}
    for entry in spares.values():
        kind_of_master.setdefault(entry['master'], entry['kind'])

    # Cut, taps and their check
    # Values that agree on every pattern can still differ on a rare input.
    # Each tap is compared again with its net on fresh patterns, and a pair
    # found unequal is dropped and the cut made again.
    check_designs = []
    for round_seed in range(3):
        random.seed(arguments.seed + 100 + round_seed)
        check_seeds = {}
        check_designs.append((Design(new_ports, new.cells, library, check_seeds),
                              Design(old_ports, old.cells, library, check_seeds)))
    for attempt in range(20):
        # Changed registers: the old next state combined with one new net
        # F = G | h needs h between F & ~G and F, and F = G & h needs h between F
        # and F | ~G. The smallest such cone wins over a copy of the whole cone.
        plans = []
        for kind, name, new_d in targets:
            target = new.value(new_d)
            gates, leaves = cut_cone(new, new_d, known, added)
            best = {'form': 'copy', 'gates': gates, 'leaves': leaves, 'net': new_d}
            if kind == 'changed':
                old_d = old_registers[name]['pins']['D']
                before = old.value(old_d)
                candidates = []
                stack, seen = [new_d], set()
                while stack:
                    net = stack.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    source = new.driver.get(net)
                    if source and source[0] != 'port' and new.info(new.cells[source[0]])['kind'] == 'logic':
                        cell = new.cells[source[0]]
                        stack.extend(cell['pins'][p] for p in new.info(cell)['inputs'] if p in cell['pins'])
                    candidates.append(net)
                for net in candidates:
                    value = new.value(net)
                    for inverted in (False, True):
                        h = (~value & MASK) if inverted else value
                        for form, low, high in (('or', target & ~before & MASK, target),
                                                ('and', target, (target | ~before) & MASK)):
                            # G | h reaches F only if G lies within F, and G & h only if F lies within G
                            inside = (before & ~target & MASK) if form == 'or' else (target & ~before & MASK)
                            if inside == 0 and (low & ~h & MASK) == 0 and (h & ~high & MASK) == 0:
                                cone, cone_leaves = cut_cone(new, net, known, added)
                                if len(cone) + 1 < len(best['gates']):
                                    best = {'form': form, 'gates': cone, 'leaves': cone_leaves, 'net': net,
                                            'inverted': inverted, 'old_d': old_d}
            plans.append((kind, name, new_d, best))
            print(f"ECO: {kind} {name}: {best['form']} of {len(best['gates'])} gates, {len(best['leaves'])} taps")

        # Homes: where each target's logic belongs
        # A changed register is its own home. An added one is at its clock gate,
        # or at the middle of what its cone taps if the clock is ungated.
        def location(net):
            source = old.driver.get(net)
            if source is None or source[0] == 'port':
                return None
            cell = old.cells[source[0]]
            return (cell['x'], cell['y'])

        def nearest_net(net, home):
            options = []
            for polarity, old_net in known.options(net, new.value(net)):
                place = location(old_net)
                distance = math.dist(place, home) if place and home else 0.0
                options.append((polarity == '-', distance, old_net, polarity))
            if not options:
                return None
            options.sort()
            return options[0][3], options[0][2]

        homes = {}
        for kind, name, new_d, plan in plans:
            if kind == 'changed':
                cell = old_registers[name]
                homes[name] = (cell['x'], cell['y'])
                continue
            clock = new.cells[name]['pins'].get('CLK')
            source = new.driver.get(clock)
            if source and source[0] != 'port' and source[0] in old.cells:
                homes[name] = (old.cells[source[0]]['x'], old.cells[source[0]]['y'])
            else:
                places = []
                for leaf in plan['leaves']:
                    choice = nearest_net(leaf, None)
                    if choice and location(choice[1]):
                        places.append(location(choice[1]))
                if not places:
                    fail(f"no home for {name}")
                homes[name] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))


        choices = {}
        unequal = 0
        for kind, name, new_d, plan in plans:
            for leaf in plan['leaves']:
                source = new.driver.get(leaf)
                if leaf in choices or (source and source[0] in added):
                    continue
                choice = nearest_net(leaf, homes[name])
                polarity, old_net = choice
                for check_new, check_old in check_designs:
                    expected = check_new.value(leaf)
                    if polarity == '-':
                        expected = ~expected & MASK
                    if check_old.value(old_net) != expected:
                        known.banned.add((leaf, old_net))
                        unequal += 1
                        break
                choices[leaf] = choice
        if not unequal:
            break
        print(f"ECO: {unequal} taps unequal on fresh patterns, cut again")
    else:
        fail("taps still unequal after 20 cuts")

    # Patch module for ABC
    # Each leaf is an input on the nearest existing net of its values or of
    # their complement; each target is an output; gates keep their functions.
    signals = {}

    def signal(net):
        if net not in signals:
            signals[net] = f"s{len(signals)}"
        return signals[net]

    inputs, outputs, body = [], [], []
    taps = {}
    done = set()
    for kind, name, new_d, plan in plans:
        for leaf in sorted(plan['leaves']):
            if signal(leaf) in done:
                continue
            done.add(signal(leaf))
            source = new.driver.get(leaf)
            if source and source[0] in added:
                port = f"q_{added.index(source[0])}"
                taps[port] = ('flop', source[0])
                inputs.append(port)
                body.append(f"  assign {signal(leaf)} = {port};")
                continue
            polarity, old_net = choices[leaf]
            port = f"i_{len(taps)}"
            taps[port] = ('net', old_net)
            inputs.append(port)
            body.append(f"  assign {signal(leaf)} = {'~' if polarity == '-' else ''}{port};")
        for gate in plan['gates']:
            if gate in done:
                continue
            done.add(gate)
            cell = new.cells[gate]
            info = new.info(cell)
            pins = {p: signal(cell['pins'][p]) for p in info['inputs'] if p in cell['pins']}
            for pin, function in info['outputs'].items():
                if pin in cell['pins']:
                    body.append(f"  assign {signal(cell['pins'][pin])} = {function_to_verilog(function, pins)};")
        port = f"t_{len(outputs)}"
        outputs.append(port)
        if plan['form'] == 'copy':
            body.append(f"  assign {port} = {signal(new_d)};")
        else:
            old_port = f"i_{len(taps)}"
            taps[old_port] = ('net', plan['old_d'])
            inputs.append(old_port)
            term = ("~" if plan['inverted'] else "") + signal(plan['net'])
            operator = '|' if plan['form'] == 'or' else '&'
            body.append(f"  assign {port} = {old_port} {operator} {term};")
    wires = sorted(set(signals.values()))
    module = ["module patch (" + ", ".join(inputs + outputs) + ");"]
    module += [f"  input {n};" for n in inputs] + [f"  output {n};" for n in outputs]
    module += [f"  wire {n};" for n in wires] + body + ["endmodule"]
    work = arguments.work
    open(os.path.join(work, 'patch.v'), 'w').write("\n".join(module) + "\n")

    # Liberty of the spare kinds alone
    masters = sorted(m for m, k in kind_of_master.items() if k != 'flop')
    header = None
    chosen = []
    for path in libs:
        text = open(path).read()
        first = re.search(r'\n\s*cell\s*\(', text)
        if header is None and '_SIMPLE_RVT_' in path:
            header = text[:first.start()]
        for master in masters:
            match = re.search(rf'\n\s*cell\s*\(\s*"?{master}"?\s*\)\s*\{{', text)
            if match:
                end = re.search(r'\n\s*cell\s*\(|\n\}\s*$', text[match.end():])
                chosen.append(text[match.start():match.end() + (end.start() if end else len(text))])
    if header is None or len(chosen) != len(masters):
        fail(f"Liberty of the spare kinds incomplete: {len(chosen)} of {len(masters)}")
    open(os.path.join(work, 'spares.lib'), 'w').write(header + "".join(chosen) + "\n}\n")

    script = (f"read_liberty -lib {work}/spares.lib; read_verilog {work}/patch.v; synth -flatten -top patch; "
              f"abc -liberty {work}/spares.lib; opt_clean; "
              f"tee -o {work}/mapped_stat.txt stat -liberty {work}/spares.lib; write_json {work}/mapped.json")
    result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys failed on the patch:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    mapped = json.load(open(os.path.join(work, 'mapped.json')))['modules']['patch']

    # Spare flops for the added registers, nearest their homes
    used = {}

    # Nearest free spare of a kind to a point, among those within reach of
    # the design cells it connects where any is
    def take(kind, home, anchors=()):
        options = []
        for group_name, group in groups.items():
            for name in group['kinds'].get(kind, []):
                if spares[name]['free'] and name not in used:
                    here = (spares[name]['x'], spares[name]['y'])
                    near = not anchors or min(math.dist(here, a) for a in anchors) <= arguments.reach
                    options.append((not near, math.dist(group['centre'], home), math.dist(here, home), name))
        if not options:
            free = sum(1 for entry in spares.values() if entry['kind'] == kind and entry['free'])
            fail(f"no free spare {kind} left ({free} free in the design, {sum(1 for n in used if spares[n]['kind'] == kind)} taken)")
        options.sort()
        return options[0][-1]

    flops = {}
    for name in added:
        spare_name = take('flop', homes[name])
        used[spare_name] = name
        flops[name] = spare_name

    # Bits of the mapped patch: nets of the routed design or new ones
    bit_net = {}
    for port, entry in mapped['ports'].items():
        for bit in entry['bits']:
            if entry['direction'] == 'input':
                what, item = taps[port]
                bit_net[bit] = ('old', item) if what == 'net' else ('flop', item)
    eco_nets = {}

    def net_of(bit):
        if bit in ('0', '1'):
            fail("the mapped patch has a constant")
        if bit in bit_net:
            return bit_net[bit]
        if bit not in eco_nets:
            eco_nets[bit] = f"eco_net_{len(eco_nets)}"
        return ('new', eco_nets[bit])

    # Gates on spares, in the order ABC wrote them, each near what it connects
    commands = []
    placed = {}

    def point_of(net):
        kind, item = net
        if kind == 'old':
            return location(item)
        if kind == 'flop':
            spare_name = flops[item]
            return (spares[spare_name]['x'], spares[spare_name]['y'])
        return placed.get(item)

    target_of_port = {}
    for index, (kind, name, new_d, plan) in enumerate(plans):
        target_of_port[f"t_{index}"] = (kind, name)
    output_bits = {}
    for port, entry in mapped['ports'].items():
        if entry['direction'] == 'output':
            output_bits.setdefault(entry['bits'][0], []).append(target_of_port[port])

    # Each gate at the middle of what it connects, gates among themselves
    # settling over a few rounds, then on the nearest free spare of its kind,
    # the gates with the tightest connections first
    cells = list(mapped['cells'].items())
    for cell_name, cell in cells:
        if cell['type'] not in kind_of_master:
            fail(f"ABC used {cell['type']}, which is not a spare kind")
    driver_of_bit = {}
    for cell_name, cell in cells:
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] == 'output':
                driver_of_bit[bits[0]] = cell_name
    neighbours = {name: [] for name, _ in cells}
    fixed = {name: [] for name, _ in cells}
    for cell_name, cell in cells:
        for pin, bits in cell['connections'].items():
            bit = bits[0]
            for kind, name in output_bits.get(bit, []):
                fixed[cell_name].append(homes[name] if kind == 'changed' else
                                        (spares[flops[name]]['x'], spares[flops[name]]['y']))
            if cell['port_directions'][pin] == 'input':
                if bit in driver_of_bit:
                    neighbours[cell_name].append(driver_of_bit[bit])
                    neighbours[driver_of_bit[bit]].append(cell_name)
                else:
                    point = point_of(net_of(bit))
                    if point:
                        fixed[cell_name].append(point)
    everything = [p for points in fixed.values() for p in points]
    middle = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
    position = {name: (sum(p[0] for p in fixed[name]) / len(fixed[name]), sum(p[1] for p in fixed[name]) / len(fixed[name]))
                if fixed[name] else middle for name, _ in cells}
    for _ in range(20):
        for name, _ in cells:
            points = fixed[name] + [position[other] for other in neighbours[name]]
            position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    order = sorted(cells, key=lambda item: -len(fixed[item[0]]))
    spare_of = {}
    for cell_name, cell in order:
        anchors = fixed[cell_name] or [(spares[spare_of[n]]['x'], spares[spare_of[n]]['y'])
                                       for n in neighbours[cell_name] if n in spare_of]
        spare_name = take(kind_of_master[cell['type']], position[cell_name], anchors)
        spare_of[cell_name] = spare_name
        used[spare_name] = cell_name
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] == 'output':
                placed[net_of(bits[0])[1]] = (spares[spare_name]['x'], spares[spare_name]['y'])
    gate_spares = {cell_name: spare_name for spare_name, cell_name in used.items() if cell_name in mapped['cells']}
    if len(gate_spares) != len(cells):
        fail(f"placed {len(gate_spares)} of {len(cells)} patch gates")

    def net_name(bit):
        kind, item = net_of(bit)
        if kind == 'flop':
            return f"eco_q_{added.index(item)}"
        return item

    for bit, name in eco_nets.items():
        commands.append(f"eco_net {{{name}}}")
    for index, name in enumerate(added):
        commands.append(f"eco_net {{eco_q_{index}}}")
    for cell_name, cell in cells:
        spare_name = gate_spares[cell_name]
        for pin, bits in sorted(cell['connections'].items()):
            if bits[0] in output_bits:
                net = f"eco_d_{list(output_bits).index(bits[0])}"
                commands.append(f"eco_net {{{net}}}")
            else:
                net = net_name(bits[0])
            commands.append(f"eco_connect {{{spares[spare_name]['raw']}}} {pin} {{{net}}}")

    # Targets: added flops on their spares, changed registers on the patch
    for index, (bit, entries) in enumerate(output_bits.items()):
        net = f"eco_d_{index}" if bit in driver_of_bit else net_name(bit)
        for kind, name in entries:
            register = old_registers[name]['raw'] if kind == 'changed' else spares[flops[name]]['raw']
            commands.append(f"eco_connect {{{register}}} D {{{net}}}")
    for index, name in enumerate(added):
        spare_name = flops[name]
        commands.append(f"eco_connect {{{spares[spare_name]['raw']}}} QN {{eco_q_{index}}}")
        clock = new.cells[name]['pins'].get('CLK')
        source = new.driver.get(clock)
        if source and source[0] != 'port':
            commands.append(f"eco_clock {{{spares[spare_name]['raw']}}} {{{old.cells[source[0]]['raw']}}}")
        commands.append(f"eco_scan {{{spares[spare_name]['raw']}}}")

    # Report and rules
    # A spare's reach is its distance to the nearest cell of the design that
    # it connects, and its span the distance to the furthest, spares included.
    spare_of_cell = {cell_name: spare_name for spare_name, cell_name in used.items()}
    lines = ["spare\tkind\tgroup\tx_um\ty_um\treplaces\treach_um\tspan_um"]
    worst = 0.0
    for spare_name, what in sorted(used.items()):
        entry = spares[spare_name]
        here = (entry['x'], entry['y'])
        design_points, spare_points = [], []
        if what in mapped['cells']:
            design_points = fixed[what]
            spare_points = [(spares[spare_of_cell[n]]['x'], spares[spare_of_cell[n]]['y']) for n in neighbours[what]]
        else:
            design_points = [homes[what]]
            for cell_name, cell in cells:
                for pin, bits in cell['connections'].items():
                    if net_of(bits[0]) == ('flop', what) or ('added', what) in output_bits.get(bits[0], []):
                        spare_points.append((spares[spare_of_cell[cell_name]]['x'], spares[spare_of_cell[cell_name]]['y']))
        distances = [math.dist(here, p) for p in design_points] or [math.dist(here, p) for p in spare_points]
        reach = min(distances) if distances else 0.0
        span = max([math.dist(here, p) for p in design_points + spare_points] or [0.0])
        worst = max(worst, reach)
        replaces = what if what not in mapped['cells'] else mapped['cells'][what]['type']
        lines.append(f"{spare_name}\t{entry['kind']}\t{entry['group']}\t{entry['x']:.2f}\t{entry['y']:.2f}\t{replaces}\t{reach:.1f}\t{span:.1f}")
    free_left = []
    used_groups = {spares[n]['group'] for n in used}
    for kind in sorted({spares[n]['kind'] for n in used}):
        total = sum(len(groups[g]['kinds'].get(kind, [])) for g in used_groups)
        taken = sum(1 for n in used if spares[n]['kind'] == kind)
        free_left.append((kind, total - taken, total))
    lines.append("")
    lines.append("kind\tfree_after\tin_used_groups")
    lines += [f"{kind}\t{free}\t{total}" for kind, free, total in free_left]
    lines.append("")
    lines.append(f"worst_reach_um\t{worst:.1f}")
    lines.append(f"spares_used\t{len(used)}")
    lines.append(f"groups_used\t{len(used_groups)}")
    lines.append(f"taps\t{sum(1 for t in taps.values() if t[0] == 'net')}")
    # Patched design against the new netlist, on patterns of a new seed
    patched = {name: dict(cell, pins=dict(cell['pins'])) for name, cell in old.cells.items()}
    by_raw = {cell['raw']: name for name, cell in patched.items()}
    for command in commands:
        words = re.findall(r'\{([^}]*)\}|(\S+)', command)
        words = [a or b for a, b in words]
        if words[0] == 'eco_connect':
            patched[by_raw[words[1]]]['pins'][words[2]] = words[3]
    for name in added:
        patched[name] = patched.pop(flops[name])
    random.seed(arguments.seed + 1)
    check_seeds = {}
    checked_new = Design(new_ports, new.cells, library, check_seeds)
    checked_old = Design(old_ports, patched, library, check_seeds)
    for kind, name, new_d, plan in plans:
        if checked_new.value(new_d) != checked_old.value(patched[name]['pins']['D']):
            fail(f"the patched next state of {name} differs from the new netlist's")
    for other, cell in new_registers.items():
        if other in patched and checked_new.value(cell['pins']['D']) != checked_old.value(patched[other]['pins']['D']):
            fail(f"the patch changes the next state of {other}")
    print(f"ECO: patched next states equal the new netlist's on {PATTERNS} new patterns")

    open(arguments.report, 'w').write("\n".join(lines) + "\n")
    open(arguments.patch, 'w').write("\n".join(commands) + "\n")
    print(f"ECO: {len(used)} spares in {len(used_groups)} groups, worst reach {worst:.1f} um")
    short = [f"{kind} {free} of {total}" for kind, free, total in free_left if 2 * free < total]
    if worst > arguments.reach:
        print(f"ECO: a spare lies {worst:.1f} um from the logic it taps, over {arguments.reach} um")
    if short:
        print("ECO: less than half left free in the groups used: " + ", ".join(short))


if __name__ == '__main__':
    main()
