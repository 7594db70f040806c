import glob
import gzip
import os
import re
import subprocess
import sys

import odb

START = os.environ['ECO_START']
CHAINS = os.environ['ECO_CHAINS']
CHAINS_OUT = os.environ['ECO_CHAINS_OUT']
RESULTS = os.environ['ECO_RESULTS']
WORK = os.environ['ECO_WORK']
USED_OUT = os.environ['ECO_USED_OUT']
PLATFORM = os.environ['PLATFORM_DIR']
THREADS = os.environ.get('ECO_THREADS', '8')
ROUTE_TCL = os.environ['ECO_ROUTE_TCL']
# make eco-metal-bad: no_nor2 takes every NOR2 spare away first, held_net_cut cuts one held net's
# wiring after the splice. Each must stop the stage.
FAULT = os.environ.get('ECO_FAULT', '')
os.makedirs(WORK, exist_ok=True)


def stop(message):
    print(f'ECO ERROR: {message}')
    sys.exit(1)


def note(message):
    print(f'ECO: {message}', flush=True)


# START DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, START)
block = db.getChip().getBlock()
note(f'start {START}: {len(block.getInsts())} instances, {len(block.getNets())} nets')

# LIBERTY FUNCTIONS
# Combinational cells by their output function, from the kit's typical-corner Liberty.
functions = {}
for path in sorted(glob.glob(f'{PLATFORM}/lib/NLDM/*_TT_*.lib*')):
    opener = gzip.open if path.endswith('.gz') else open
    cell = None
    pin = None
    direction = None
    with opener(path, 'rt') as lib:
        for line in lib:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match:
                direction = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and direction == 'output':
                functions.setdefault(cell, {})[pin] = match.group(1)
note(f'{len(functions)} Liberty cells with an output function')


def python_function(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'pins["\1"]', text)


compiled = {}


def cell_function(master):
    outputs = functions.get(master, {})
    if len(outputs) != 1:
        return None
    pin, function = next(iter(outputs.items()))
    if master not in compiled:
        compiled[master] = (pin, compile(python_function(function), master, 'eval'))
    return compiled[master]


# NETLIST QUERIES
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def inst_xy(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def iterm(inst, pin):
    term = inst.findITerm(pin)
    if term is None:
        stop(f'{inst.getName()} has no pin {pin}')
    return term


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        stop(f'no instance {name}')
    return inst


def flops(pattern):
    found = [inst for inst in block.getInsts() if re.fullmatch(pattern, inst.getName().replace('\\', ''))]
    return sorted(found, key=lambda inst: inst.getName())


def buffer_tree(net):
    """Nets that carry net's value through buffers alone."""
    found = [net]
    for load in list(net.getITerms()):
        if not load.isInputSignal():
            continue
        function = cell_function(load.getInst().getMaster().getName())
        if function is None:
            continue
        output = load.getInst().findITerm(function[0])
        if functions[load.getInst().getMaster().getName()][function[0]].strip('() ') == load.getMTerm().getName():
            if output.getNet() is not None:
                found += buffer_tree(output.getNet())
    return found


def without_ports(nets):
    return [net for net in nets if not list(net.getBTerms())]


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        stop(f'no port {name}')
    return bterm.getNet()


# Truth tables over the data-phase address and write registers, as integers of 2^11 bits.
address = [flops(rf'u_ahb\.data_address\[{bit}\]\$.*') for bit in range(10)]
write_flop = flops(r'u_ahb\.data_write\$.*')
if any(len(found) != 1 for found in address) or len(write_flop) != 1:
    stop('the data-phase registers u_ahb.data_address[9:0] and u_ahb.data_write are not found once each')
variables = [found[0] for found in address] + write_flop
size = 1 << len(variables)
full = (1 << size) - 1


def variable_table(index):
    bits = 0
    for row in range(size):
        if (row >> index) & 1:
            bits |= 1 << row
    return bits


tables = {}
for index, flop in enumerate(variables):
    # SDFHx1 drives QN only, so the flop's net carries the inverted state.
    tables[iterm(flop, 'QN').getNet().getName()] = full & ~variable_table(index)


def table(net, depth=0):
    name = net.getName()
    if name in tables:
        return tables[name]
    if depth > 12:
        return None
    source = driver(net)
    if source is None:
        return None
    master = source.getInst().getMaster().getName()
    function = cell_function(master)
    if function is None or function[0] != source.getMTerm().getName():
        return None
    pins = {}
    for term in source.getInst().getITerms():
        if term.isInputSignal():
            if term.getNet() is None:
                return None
            value = table(term.getNet(), depth + 1)
            if value is None:
                return None
            pins[term.getMTerm().getName()] = value
    value = eval(function[1], {}, {'pins': pins}) & full
    tables[name] = value
    return value


def address_is(value, bits=range(10)):
    result = full
    for bit in bits:
        line = variable_table(bit)
        result &= line if (value >> bit) & 1 else full & ~line
    return result


candidates = set()
frontier = [iterm(flop, 'QN').getNet() for flop in variables]
for level in range(8):
    following = []
    for net in frontier:
        for load in net.getITerms():
            if load.isInputSignal() and cell_function(load.getInst().getMaster().getName()):
                output = load.getInst().findITerm(cell_function(load.getInst().getMaster().getName())[0])
                if output.getNet() is not None and output.getNet().getName() not in candidates:
                    candidates.add(output.getNet().getName())
                    following.append(output.getNet())
    frontier = following
by_table = {}
for name in sorted(candidates) + sorted(tables):
    value = table(block.findNet(name))
    if value is not None:
        by_table.setdefault(value, []).append(block.findNet(name))
note(f'{len(by_table)} distinct functions on {sum(len(v) for v in by_table.values())} nets of the address decode')


def tap_by_table(value, what):
    nets = by_table.get(value)
    if not nets:
        stop(f'no net carries {what}; the change needs it and no spare may decode it from scratch')
    return nets


write_line = variable_table(10)
wanted = {
    'ctrl_write_n': full & ~(write_line & address_is(1)),
    'address_high_zero': address_is(0, range(2, 10)),
    'address0_n': full & ~variable_table(0),
    'address1_n': full & ~variable_table(1),
}
tap_choices = {key: tap_by_table(value, key) for key, value in wanted.items()}

# Nets found by name: resets, write data, the status bit, the old outputs.
core_reset_seen = flops(r'u_ahb\.core_reset_seen\$.*')
if len(core_reset_seen) != 1:
    stop('u_ahb.core_reset_seen is not found once')
tap_choices['core_reset_seen_n'] = buffer_tree(iterm(core_reset_seen[0], 'QN').getNet())
tap_choices['hresetn'] = without_ports(buffer_tree(port_net('hresetn')))
tap_choices['hwdata3'] = without_ports(buffer_tree(port_net('hwdata[3]')))
output_buffers = {}
for port in ['hrdata[3]', 'hrdata[4]', 'hrdata[5]', 'irq']:
    source = driver(port_net(port))
    master = source.getInst().getMaster().getName() if source else ''
    if source is None or functions.get(master, {}).get(source.getMTerm().getName(), '').strip('() ') != 'A':
        stop(f'{port} is not driven by a buffer')
    output_buffers[port] = source.getInst()
    tap_choices[f'{port}_old'] = [iterm(source.getInst(), 'A').getNet()]

# SPARES
clusters = {}
for inst in block.getInsts():
    match = re.fullmatch(r'spare_([a-z]+\d+)_([a-z0-9]+)_(\d+)', inst.getName())
    if match:
        clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(inst)
if 'ahb0' not in clusters or 'ahb1' not in clusters:
    stop('the spare clusters ahb0 and ahb1 are missing')
tie_nets = {}
for cluster, cells in clusters.items():
    for cells_of_function in cells.values():
        cells_of_function.sort(key=lambda inst: int(inst.getName().rsplit('_', 1)[1]))
    tie = cells.get('tielo')
    if not tie:
        stop(f'cluster {cluster} has no tie cell')
    tie_nets[cluster] = [term.getNet() for term in tie[0].getITerms() if term.isOutputSignal()][0]


def cluster_centre(cluster):
    points = [inst_xy(inst) for cells in clusters[cluster].values() for inst in cells]
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


# Spares come from the two clusters at u_ahb first, then from the nearest others. A cluster
# farther than 60 um (x plus y) from u_ahb's is out of reach, since its wires would cross the
# south pin entries on the way.
REACH = 60000
home = cluster_centre('ahb0')
cluster_order = ['ahb0', 'ahb1'] + sorted((c for c in clusters if c not in ('ahb0', 'ahb1')
                                           and distance(cluster_centre(c), home) <= REACH),
                                          key=lambda c: (distance(cluster_centre(c), home), c))
taken = set()


def take(function, role):
    for cluster in cluster_order:
        for inst in clusters[cluster].get(function, []):
            if inst.getName() not in taken:
                taken.add(inst.getName())
                used.append((inst, cluster, role))
                return inst
    stop(f'no spare {function} is left within {REACH // 1000} um of u_ahb for {role}: the change cannot be made in metal')


used = []
if FAULT == 'no_nor2':
    taken.update(inst.getName() for cells_of in clusters.values() for inst in cells_of.get('nor2', []))

# The gates of the change, in the order in which spares are taken.
gates = [
    ('sdff', 'ctrl3', 'CTRL bit 3, the core-reset interrupt enable'),
    ('inv', 'ctrl3_q', 'CTRL bit 3 from the flop\'s QN'),
    ('nor2', 'ctrl3_load', 'write data bit 3 while CTRL is written'),
    ('aoi22', 'ctrl3_next', 'CTRL bit 3 held or loaded'),
    ('nand2', 'ctrl3_next_n', 'synchronous reset by hresetn'),
    ('inv', 'ctrl3_d', 'D of CTRL bit 3'),
    ('nand2', 'low_select_n', 'address bits 9:2 zero and bit 1 clear'),
    ('inv', 'address0', 'address bit 0'),
    ('nor2', 'id_select', 'read of ID'),
    ('nor2', 'ctrl_select', 'read of CTRL'),
    ('aoi22', 'hrdata3_n', 'hrdata bit 3 with CTRL bit 3'),
    ('inv', 'hrdata3', 'hrdata bit 3'),
    ('inv', 'hrdata4_old_n', 'hrdata bit 4 of release 1.5'),
    ('nor2', 'hrdata4', 'hrdata bit 4 cleared at ID (revision 2)'),
    ('nor2', 'hrdata5_n', 'hrdata bit 5 set at ID (revision 2)'),
    ('inv', 'hrdata5', 'hrdata bit 5'),
    ('nor2', 'core_reset_irq', 'STATUS bit 2 enabled by CTRL bit 3'),
    ('nor2', 'irq_n', 'irq with the core-reset term'),
    ('inv', 'irq', 'irq'),
]
cells = {key: take(function, role) for function, key, role in gates}
note('spares taken: ' + ', '.join(f'{key}={cells[key].getName()}' for _, key, _ in gates))


# A tapped net is routed again whole, so among nets of equal function the one with few loads
# near the spare is taken: each load counts as 3 um of distance.
def nearest(choices, inst):
    place = inst_xy(inst)

    def cost(net):
        terms = list(net.getITerms())
        return (min(distance(inst_xy(t.getInst()), place) for t in terms) + 3000 * len(terms), net.getName())

    return min(choices, key=cost)


# NETLIST EDIT
touched = {}


def touch(net):
    touched[net.getName()] = net


dont_touch_insts = {inst.getName() for inst in block.getInsts() if inst.isDoNotTouch()}
dont_touch_nets = {net.getName() for net in block.getNets() if net.isDoNotTouch()}


def new_net(key):
    name = f'eco_{key}'
    if block.findNet(name) is not None:
        stop(f'net {name} exists already')
    net = odb.dbNet_create(block, name)
    touch(net)
    return net


# Marks are lifted for the edit and put back as in the start before the database is written.
def connect(inst, pin, net):
    term = iterm(inst, pin)
    inst.setDoNotTouch(False)
    net.setDoNotTouch(False)
    if term.getNet() is not None:
        term.getNet().setDoNotTouch(False)
        touch(term.getNet())
        term.disconnect()
    term.connect(net)
    touch(net)


outputs = {}
for function, key, _ in gates:
    out_pin = 'QN' if function == 'sdff' else cell_function(cells[key].getMaster().getName())[0]
    outputs[key] = new_net(key if function != 'sdff' else 'ctrl3_qn')
    connect(cells[key], out_pin, outputs[key])


def tap(key, inst):
    return nearest(tap_choices[key], inst)


def wire(key, pins):
    inst = cells[key]
    for pin, source in pins.items():
        net = outputs[source] if source in outputs else tap(source, inst)
        connect(inst, pin, net)


qn = 'ctrl3'
wire('ctrl3_q', {'A': qn})
wire('ctrl3_load', {'A': 'ctrl_write_n', 'B': 'hwdata3'})
wire('ctrl3_next', {'A1': 'ctrl_write_n', 'A2': qn, 'B1': 'ctrl3_load', 'B2': 'ctrl3_load'})
wire('ctrl3_next_n', {'A': 'hresetn', 'B': 'ctrl3_next'})
wire('ctrl3_d', {'A': 'ctrl3_next_n'})
wire('ctrl3', {'D': 'ctrl3_d'})
wire('low_select_n', {'A': 'address_high_zero', 'B': 'address1_n'})
wire('address0', {'A': 'address0_n'})
wire('id_select', {'A': 'low_select_n', 'B': 'address0'})
wire('ctrl_select', {'A': 'low_select_n', 'B': 'address0_n'})
wire('hrdata3_n', {'A1': 'ctrl_select', 'A2': 'ctrl3_q', 'B1': 'hrdata[3]_old', 'B2': 'hrdata[3]_old'})
wire('hrdata3', {'A': 'hrdata3_n'})
wire('hrdata4_old_n', {'A': 'hrdata[4]_old'})
wire('hrdata4', {'A': 'hrdata4_old_n', 'B': 'id_select'})
wire('hrdata5_n', {'A': 'hrdata[5]_old', 'B': 'id_select'})
wire('hrdata5', {'A': 'hrdata5_n'})
wire('core_reset_irq', {'A': 'core_reset_seen_n', 'B': qn})
wire('irq_n', {'A': 'irq_old', 'B': 'core_reset_irq'})
wire('irq', {'A': 'irq_n'})
for port, key in [('hrdata[3]', 'hrdata3'), ('hrdata[4]', 'hrdata4'), ('hrdata[5]', 'hrdata5'), ('irq', 'irq')]:
    connect(output_buffers[port], 'A', outputs[key])

# Every input of a used spare must now be on a logic net.
for inst, cluster, _ in used:
    for term in inst.getITerms():
        if term.isInputSignal() and term.getMTerm().getName() not in ('CLK', 'SE', 'SI'):
            if term.getNet() is None or term.getNet().getName() == tie_nets[cluster].getName():
                stop(f'{inst.getName()}/{term.getMTerm().getName()} is still tied')

# SCAN CHAIN SPLICE
# The enable flop joins the nearest hclk chain between two flops on ungated hclk leaves, so that
# shift hold rests on the same leaves' skew as the rest of that chain.
chain_rows = []
with open(CHAINS) as chains_file:
    for line in chains_file:
        fields = line.split()
        if len(fields) == 4:
            chain_rows.append((int(fields[0]), int(fields[1]), int(fields[2]), fields[3]))


def clock_root(net, gated=False, depth=0):
    """The clock port above a clock net, and whether a clock gate lies on the way."""
    source = driver(net)
    if source is None:
        bterms = list(net.getBTerms())
        return (bterms[0].getName() if bterms else None, gated)
    if depth > 30:
        return (None, gated)
    master = source.getInst().getMaster().getName()
    if master.startswith('ICG'):
        gated = True
    inputs = [t for t in source.getInst().getITerms() if t.isInputSignal() and t.getMTerm().getName() in ('A', 'CLK')]
    if not inputs or inputs[0].getNet() is None:
        return (None, gated)
    return clock_root(inputs[0].getNet(), gated, depth + 1)


flop = cells['ctrl3']
spare_clock = iterm(flop, 'CLK').getNet()
if clock_root(spare_clock) != ('hclk', False):
    stop(f'{flop.getName()} is not on an ungated hclk leaf: {clock_root(spare_clock)}')
by_chain = {}
for row in chain_rows:
    by_chain.setdefault(row[0], []).append(row)
best = None
for chain, rows in sorted(by_chain.items()):
    rows.sort(key=lambda row: row[1])
    for before, after in zip(rows, rows[1:]):
        first = find_inst(before[3])
        second = find_inst(after[3])
        if any(clock_root(iterm(inst, 'CLK').getNet()) != ('hclk', False) for inst in (first, second)):
            continue
        if iterm(second, 'SI').getNet() is None:
            continue
        cost = distance(inst_xy(first), inst_xy(flop)) + distance(inst_xy(second), inst_xy(flop))
        if best is None or cost < best[0]:
            best = (cost, chain, before, after, first, second)
if best is None:
    stop('no hop between ungated hclk flops in the chain report')
_, splice_chain, before, after, first, second = best
shift_net = iterm(second, 'SI').getNet()
connect(flop, 'SI', shift_net)
connect(flop, 'SE', iterm(second, 'SE').getNet())
connect(second, 'SI', outputs['ctrl3'])
note(f'scan: {flop.getName()} joins chain {splice_chain} after {first.getName()} (position {before[1]}), '
     f'before {second.getName()}, SI on {shift_net.getName()}, {best[0] / 1000:.1f} um of hops')

with open(CHAINS_OUT, 'w') as report:
    for row in chain_rows:
        chain, position, inversions, name = row
        if chain == splice_chain and position > before[1]:
            position += 1
            inversions += 1
        report.write(f'{chain} {position} {inversions} {name}\n')
        if chain == splice_chain and row[1] == before[1]:
            report.write(f'{chain} {before[1] + 1} {before[2] + 1} {flop.getName()}\n')
# Nets that lost their last load are left as they are: the old drivers of the outputs still load
# the new gates, so no net of the start is left without a load.
for name, net in touched.items():
    if len([t for t in net.getITerms() if t.isInputSignal()]) + len(list(net.getBTerms())) == 0:
        stop(f'net {name} has no load after the edit')

note(f'{len(used)} spares wired, {len(touched)} nets touched: ' + ' '.join(sorted(touched)))
with open(USED_OUT, 'w') as listing:
    listing.write('# Generated by eco/core_reset_irq.py (make eco-metal) from release 1.5\'s final database.\n')
    listing.write('instance\tcluster\tmaster\tuse\n')
    for inst, cluster, role in used:
        if inst.getName() == flop.getName():
            role = f'scan chain {splice_chain} after {first.getName()}; {role}'
        listing.write(f'{inst.getName()}\t{cluster}\t{inst.getMaster().getName()}\t{role}\n')
with open(f'{WORK}/touched_nets.txt', 'w') as listing:
    listing.write('\n'.join(sorted(touched)) + '\n')

for name in sorted(touched):
    wire_of_net = block.findNet(name).getWire()
    if wire_of_net is not None:
        odb.dbWire_destroy(wire_of_net)
edited = f'{RESULTS}/5_1_edit.odb'
odb.write_db(db, edited)
note(f'wrote {edited}')

# WIRE GEOMETRY
DECODER = odb.dbWireDecoder


def wire_ops(net_wire):
    """The wire's operations in order, with the data each one needs."""
    decoder = DECODER()
    decoder.begin(net_wire)
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            return
        index = decoder.getJunctionId()
        if op in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            start = None if op == DECODER.PATH else decoder.getJunctionValue()
            yield (op, index, decoder.getLayer(), str(decoder.getWireType()), start)
        elif op == DECODER.POINT:
            yield (op, index, *decoder.getPoint())
        elif op == DECODER.POINT_EXT:
            yield (op, index, *decoder.getPoint_ext())
        elif op == DECODER.TECH_VIA:
            yield (op, index, decoder.getTechVia())
        elif op == DECODER.VIA:
            yield (op, index, decoder.getVia())
        elif op == DECODER.RECT:
            yield (op, index, *(net_wire.getData(index + k) for k in range(4)))
        elif op == DECODER.ITERM:
            yield (op, index, decoder.getITerm())
        elif op == DECODER.BTERM:
            yield (op, index, decoder.getBTerm())
        elif op == DECODER.RULE:
            yield (op, index, decoder.getRule())
        else:
            stop(f'wire of {net_wire.getNet().getName()} has operation {op}, which the stage cannot read')


def signature(net_wire):
    """A comparable form of a wire: layers, vias, terminals by name."""
    if net_wire is None:
        return ()
    result = []
    for op in wire_ops(net_wire):
        fields = []
        for value in op[2:]:
            if hasattr(value, 'getConstName'):
                fields.append(value.getConstName())
            elif hasattr(value, 'getMTerm'):
                fields.append(value.getInst().getName() + '/' + value.getMTerm().getName())
            elif hasattr(value, 'getName'):
                fields.append(value.getName())
            else:
                fields.append(value)
        result.append((op[0], *fields))
    return tuple(result)


def wire_shapes(net_wire):
    """Rectangles and vias of a regular wire, as the DEF rules draw them: a segment runs the
    layer's width and extends half a width past each end unless the point gives its own."""
    shapes = []
    points = {}
    layer = None
    width = 0
    last = None
    virtual = False
    for op in wire_ops(net_wire):
        kind, index = op[0], op[1]
        if kind in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = op[2]
            width = layer.getWidth()
            last = None if kind == DECODER.PATH else points[op[4]]
            virtual = kind == DECODER.VWIRE
        elif kind == DECODER.RULE:
            width = op[2].getWidth()
        elif kind in (DECODER.POINT, DECODER.POINT_EXT):
            x, y = op[2], op[3]
            extension = op[4] if kind == DECODER.POINT_EXT else width // 2
            if last is not None and not virtual:
                (x0, y0, e0) = last
                half = width // 2
                if y0 == y:
                    low, high = (x0, e0), (x, extension)
                    if x < x0:
                        low, high = high, low
                    shapes.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                elif x0 == x:
                    low, high = (y0, e0), (y, extension)
                    if y < y0:
                        low, high = high, low
                    shapes.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                else:
                    stop(f'diagonal segment in {net_wire.getNet().getName()}')
            virtual = False
            last = (x, y, extension)
            points[index] = last
        elif kind in (DECODER.TECH_VIA, DECODER.VIA):
            via = op[2]
            x, y = last[0], last[1]
            shapes.append((via, x, y))
            points[index] = (x, y, width // 2)
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
            last = (x, y, width // 2)
        elif kind == DECODER.RECT:
            x, y = last[0], last[1]
            shapes.append((layer, x + op[2], y + op[3], x + op[4], y + op[5]))
    return shapes


# SCRATCH ROUTE
# In a scratch copy every net outside the touched list becomes special, its wiring turned into
# special shapes, so the routers see it as fixed metal and route the touched nets alone.
scratch = odb.dbDatabase.create()
odb.read_db(scratch, edited)
scratch_block = scratch.getChip().getBlock()
held = 0
for net in scratch_block.getNets():
    if net.getName() in touched or net.isSpecial():
        continue
    net_wire = net.getWire()
    if net_wire is not None:
        special = odb.dbSWire_create(net, 'ROUTED')
        for shape in wire_shapes(net_wire):
            if len(shape) == 3:
                odb.dbSBox_create(special, shape[0], shape[1], shape[2], 'NONE')
            else:
                odb.dbSBox_create(special, *shape, 'NONE')
        odb.dbWire_destroy(net_wire)
    net.clearGuides()
    net.setSpecial()
    held += 1
scratch_in = f'{WORK}/scratch_in.odb'
odb.write_db(scratch, scratch_in)
note(f'{held} nets held as special wiring in {scratch_in}')
scratch_out = f'{WORK}/scratch_routed.odb'
status = subprocess.run(['openroad', '-no_init', '-exit', '-threads', THREADS, ROUTE_TCL],
                        env=dict(os.environ, ECO_SCRATCH_IN=scratch_in, ECO_SCRATCH_OUT=scratch_out,
                                 ECO_SCRATCH_DIR=WORK))
if status.returncode != 0 or not os.path.exists(scratch_out):
    stop('the scratch route failed')

# SPLICE
# The touched nets' new wiring is copied operation by operation into the edited database.
routed = odb.dbDatabase.create()
odb.read_db(routed, scratch_out)
routed_block = routed.getChip().getBlock()
tech = db.getTech()
for name in sorted(touched):
    source = routed_block.findNet(name).getWire()
    if source is None:
        stop(f'the router left {name} without wiring')
    target = odb.dbWire_create(block.findNet(name))
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    ids = {}
    for op in wire_ops(source):
        kind, index = op[0], op[1]
        if kind == DECODER.PATH:
            encoder.newPath(tech.findLayer(op[2].getName()), op[3])
        elif kind == DECODER.JUNCTION:
            encoder.newPath(ids[op[4]], op[3])
        elif kind == DECODER.POINT:
            ids[index] = encoder.addPoint(op[2], op[3])
        elif kind == DECODER.POINT_EXT:
            ids[index] = encoder.addPoint(op[2], op[3], op[4])
        elif kind == DECODER.TECH_VIA:
            ids[index] = encoder.addTechVia(tech.findVia(op[2].getName()))
        elif kind == DECODER.VIA:
            via = block.findVia(op[2].getName())
            if via is None:
                via = odb.dbVia_copy(block, op[2])
            ids[index] = encoder.addVia(via)
        elif kind == DECODER.RECT:
            encoder.addRect(*op[2:6])
        elif kind == DECODER.ITERM:
            term = op[2]
            encoder.addITerm(block.findInst(term.getInst().getName()).findITerm(term.getMTerm().getName()))
        elif kind == DECODER.BTERM:
            encoder.addBTerm(block.findBTerm(op[2].getName()))
        else:
            stop(f'the route of {name} has operation {kind}, which the splice cannot copy')
    encoder.end()
    if signature(target) != signature(source):
        stop(f'the spliced wiring of {name} differs from the scratch route')

if FAULT == 'held_net_cut':
    victim = sorted(n.getName() for n in block.getNets() if n.getName() not in touched and n.getWire())[0]
    odb.dbWire_destroy(block.findNet(victim).getWire())
    note(f'fault: wiring of {victim} cut')

# HELD NETS
# Every net outside the touched list must keep the start's wiring exactly.
start = odb.dbDatabase.create()
odb.read_db(start, START)
start_block = start.getChip().getBlock()
differ = []
for net in start_block.getNets():
    if net.getName() in touched:
        continue
    now = block.findNet(net.getName())
    if now is None or signature(now.getWire()) != signature(net.getWire()):
        differ.append(net.getName())
if differ:
    stop(f'{len(differ)} nets outside the touched list differ from the start: {differ[:10]}')
note(f'{len(start_block.getNets()) - len([n for n in touched if start_block.findNet(n)])} nets of the start '
     'keep their wiring; only the touched nets were routed')

# DONT_TOUCH MARKS AS IN THE START
for inst in block.getInsts():
    inst.setDoNotTouch(inst.getName() in dont_touch_insts)
for net in block.getNets():
    net.setDoNotTouch(net.getName() in dont_touch_nets)
odb.write_db(db, f'{RESULTS}/5_route.odb')
note(f'wrote {RESULTS}/5_route.odb')
