"""Layers that a metal-only ECO changed: run with openroad -python.

usage: openroad -python -exit flow/eco_layers.py BASE.odb ECO.odb REPORT

Every net's routing is read point by point, layer by layer and via by via, in
both databases. A net whose points on a layer differ changed that layer. Cells,
their masters and places must be equal, and so must the supply wiring.
"""

import sys

import odb


def wiring(block):
    nets = {}
    for net in block.getNets():
        wire = net.getWire()
        layers = {}
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            layer = None
            while True:
                op = decoder.next()
                if op == odb.dbWireDecoder.END_DECODE:
                    break
                if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                    layer = decoder.getLayer().getName()
                elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    layers.setdefault(layer, []).append(tuple(decoder.getPoint()))
                elif op == odb.dbWireDecoder.TECH_VIA:
                    name = decoder.getTechVia().getName()
                    layers.setdefault('via ' + name, []).append(layer)
                    layer = decoder.getLayer().getName()
                elif op == odb.dbWireDecoder.VIA:
                    name = decoder.getVia().getName()
                    layers.setdefault('via ' + name, []).append(layer)
                    layer = decoder.getLayer().getName()
                elif op == odb.dbWireDecoder.RECT:
                    layers.setdefault(layer, []).append('rect')
        nets[net.getName()] = {key: sorted(map(str, points)) for key, points in layers.items()}
    return nets


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                             inst.getPlacementStatus()) for inst in block.getInsts()}


def supply(block):
    shapes = []
    for net in block.getNets():
        if net.getSigType() not in ('POWER', 'GROUND'):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes.append((net.getName(), box.getTechLayer().getName() if box.getTechLayer() else 'via',
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_layers.py BASE.odb ECO.odb REPORT")
    blocks = []
    for path in sys.argv[1:3]:
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        if db.getChip() is None:
            sys.exit(f"eco_layers: no design in {path}")
        blocks.append(db.getChip().getBlock())
    base, eco = blocks

    problems = []
    base_cells, eco_cells = cells(base), cells(eco)
    if base_cells != eco_cells:
        moved = [name for name in base_cells if eco_cells.get(name) != base_cells[name]]
        extra = [name for name in eco_cells if name not in base_cells]
        problems.append(f"cells differ: {len(moved)} changed or removed, {len(extra)} added")
    if supply(base) != supply(eco):
        problems.append("supply wiring differs")

    base_nets, eco_nets = wiring(base), wiring(eco)
    changed = {}
    rerouted = set()
    for name in sorted(set(base_nets) | set(eco_nets)):
        before, after = base_nets.get(name, {}), eco_nets.get(name, {})
        for key in set(before) | set(after):
            if before.get(key) != after.get(key):
                changed.setdefault(key, set()).add(name)
                rerouted.add(name)
    new_nets = sorted(set(eco_nets) - set(base_nets))

    with open(sys.argv[3], 'w') as out:
        out.write("layer\tnets_changed\n")
        for key in sorted(changed, key=lambda k: (k.startswith('via'), k)):
            out.write(f"{key}\t{len(changed[key])}\n")
        out.write(f"\nnets_with_changed_wiring\t{len(rerouted)}\n")
        out.write(f"new_nets\t{len(new_nets)}\n")
        out.write("cells_and_places\t" + ("equal" if base_cells == eco_cells else "DIFFER") + "\n")
        out.write("supply_wiring\t" + ("equal" if not any('supply' in p for p in problems) else "DIFFER") + "\n")
        out.write("\nnet\tlayers\n")
        for name in sorted(rerouted):
            keys = sorted(k for k in changed if name in changed[k])
            out.write(f"{name}\t{' '.join(keys)}\n")
    print(f"ECO layers: {len(rerouted)} nets changed their wiring on {', '.join(sorted(changed))}")
    if problems:
        sys.exit("eco_layers: " + "; ".join(problems))


main()
