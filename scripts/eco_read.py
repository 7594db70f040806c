import os
import sys

import odb


def stop(message):
    print(f'eco_read: FAIL: {message}')
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, '')
    if not value:
        stop(f'{name} is not set')
    return value


def open_block(path):
    if not os.path.isfile(path):
        stop(f'no database {path}')
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        stop(f'{path} holds no design')
    return db, db.getChip().getBlock()


START = setting('ECO_READ_START')
CHANGE = setting('ECO_READ_CHANGE')
TOUCHED = setting('ECO_READ_TOUCHED')
USED = setting('ECO_READ_USED')
OUT = setting('ECO_READ_OUT')

start_db, start_block = open_block(START)
change_db, change_block = open_block(CHANGE)
dbu = change_block.getDbUnitsPerMicron()
os.makedirs(OUT, exist_ok=True)

# INPUT LISTS
if not os.path.isfile(TOUCHED):
    stop(f'no touched-net list {TOUCHED}')
touched = [line.strip() for line in open(TOUCHED) if line.strip()]
if not touched:
    stop(f'{TOUCHED} lists no net')

if not os.path.isfile(USED):
    stop(f'no used-spare list {USED}')
used = []
for line in open(USED):
    fields = line.rstrip('\n').split('\t')
    if line.startswith('#') or fields[0] == 'instance' or not line.strip():
        continue
    if len(fields) != 4:
        stop(f'{USED}: bad row {line.strip()!r}')
    used.append(fields[0])
if not used:
    stop(f'{USED} lists no spare')

# USED SPARES
# A metal-only change moves nothing, so each used spare must sit exactly where release 1.5 put it.
with open(f'{OUT}/spares.tsv', 'w') as report:
    report.write('instance\tmaster\torient\tx_um\ty_um\n')
    for name in used:
        inst = change_block.findInst(name)
        before = start_block.findInst(name)
        if inst is None or before is None:
            stop(f'{name} is missing from {"the change" if inst is None else "the start"}')
        place = (inst.getMaster().getName(), inst.getOrient(), *inst.getLocation())
        if place != (before.getMaster().getName(), before.getOrient(), *before.getLocation()):
            stop(f'{name} differs from the start: {place}')
        x, y = inst.getLocation()
        report.write(f'{name}\t{place[0]}\t{place[1]}\t{x / dbu:.3f}\t{y / dbu:.3f}\n')


# WIRING
def connections(net):
    if net is None:
        return []
    pins = [f'{term.getInst().getName()}/{term.getMTerm().getName()}' for term in net.getITerms()]
    pins += [f'PIN/{term.getName()}' for term in net.getBTerms()]
    return sorted(pins)


def driver(net):
    if net is None:
        return ''
    for term in net.getITerms():
        if term.isOutputSignal():
            return f'{term.getInst().getName()}/{term.getMTerm().getName()}'
    for term in net.getBTerms():
        if term.getIoType() == 'INPUT':
            return f'PIN/{term.getName()}'
    return ''


def shapes(net):
    """Each segment and via of a net's regular wiring, keyed by what it draws, with its layers."""
    found = {}
    wire = net.getWire() if net is not None else None
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == shape.TECH_VIA else shape.getVia()
                box = shape.getBox()
                key = ('via', via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                found[key] = {layer.getTechLayer().getName() for layer in via.getBoxes()}
            else:
                layer = shape.getTechLayer().getName()
                found[('wire', layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] = {layer}
    return found


added = {}
removed = {}
with open(f'{OUT}/nets.tsv', 'w') as report:
    report.write('net\tin_start\tdriver_start\tdriver_change\tpins_start\tpins_change\t'
                 'wire_um_start\twire_um_change\tlayers_changed\n')
    for name in touched:
        net = change_block.findNet(name)
        if net is None:
            stop(f'touched net {name} is not in the change')
        before = start_block.findNet(name)
        old = shapes(before)
        new = shapes(net)
        layers = set()
        for key in new.keys() - old.keys():
            for layer in new[key]:
                added[layer] = added.get(layer, 0) + 1
            layers |= new[key]
        for key in old.keys() - new.keys():
            for layer in old[key]:
                removed[layer] = removed.get(layer, 0) + 1
            layers |= old[key]
        length_before = before.getWire().getLength() / dbu if before is not None and before.getWire() else 0.0
        length_after = net.getWire().getLength() / dbu if net.getWire() else 0.0
        report.write('\t'.join([
            name, 'yes' if before is not None else 'no', driver(before), driver(net),
            ' '.join(connections(before)), ' '.join(connections(net)),
            f'{length_before:.2f}', f'{length_after:.2f}', ' '.join(sorted(layers))]) + '\n')

# LAYERS
# Every routing and cut layer of the stack, in order, with the shapes the change adds and removes.
with open(f'{OUT}/layers.tsv', 'w') as report:
    report.write('layer\ttype\tadded\tremoved\n')
    for layer in change_db.getTech().getLayers():
        if layer.getType() not in ('ROUTING', 'CUT'):
            continue
        name = layer.getName()
        report.write(f'{name}\t{layer.getType().lower()}\t{added.get(name, 0)}\t{removed.get(name, 0)}\n')

print(f'eco_read: {len(used)} spares, {len(touched)} nets, wrote {OUT}')
