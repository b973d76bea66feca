#!/usr/bin/env python3
"""Metal-only ECO onto spare cells.

usage: eco_map.py --config CUTS.json --dir DIR --base-netlist V --base-def DEF --kept-netlist V
                  --liberty LIB... --lef LEF...

Maps the cuts that eco_cuts.py found and synthesis built onto the nearest free spares, stitches the
used spare flops into the scan chains, checks the changed netlist against the patched RTL's netlist
at every endpoint, and writes the change list, the mapping report and the shift constraints patch.
"""
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (HELD, Instance, Netlist, Simulator, compile_function, endpoints, fail,  # noqa: E402
                         fanout_endpoints, load_design, read_hierarchy, read_liberty, read_netlist, support)
from eco_cuts import arguments  # noqa: E402

SPARE_KINDS = {
    'DFFHQNx1_ASAP7_75t_R': ['flop'],
    'NAND2x1_ASAP7_75t_R': ['nand2_0', 'nand2_1', 'nand2_2'],
    'NOR2x1_ASAP7_75t_R': ['nor2_0', 'nor2_1'],
    'AO22x1_ASAP7_75t_R': ['ao22'],
    'INVx1_ASAP7_75t_R': ['inv1', 'inv2', 'inv4'],
    'INVx2_ASAP7_75t_R': ['inv2'],
    'INVx4_ASAP7_75t_R': ['inv4'],
}


# PLACES
def read_places(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bMACRO\s+(\S+)(.*?)\bEND\s+\1', text, re.S):
            size = re.search(r'\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    places = {}
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', section, re.M):
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        places[name.replace('\\', '')] = (int(x) / units + width / 2, int(y) / units + height / 2)
    pins = text[text.index('\nPINS'):text.index('END PINS')]
    for match in re.finditer(r'^\s*- (\S+) \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', pins, re.M | re.S):
        places['port:' + match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# MAPPING ONTO SPARES
def read_mapped(path, module):
    netlist = read_netlist(path, module)
    return netlist


def clock_gated(base, cells, simulator, instance_name):
    """Whether a clock gate lies between a flop's clock pin and the clock port."""
    net = base.net(base.instances[instance_name].pins.get('CLK') or '0')
    for _ in range(200):
        driver = simulator.driver.get(net)
        if driver is None:
            return False
        instance = base.instances[driver[0]]
        if cells[instance.cell].sequential:
            return True
        net = base.net(instance.pins.get(cells[instance.cell].inputs[0]) or '0')
    return True


def spare_inventory(base):
    spares = {}
    for name, instance in base.instances.items():
        match = re.fullmatch(r'spare_(\d+)_(\w+)', name)
        if not match:
            continue
        tied = all(net is None or net in ('0', '1') or re.fullmatch(r'spare_\d+_(high|low)', base.net(net))
                   for pin, net in instance.pins.items() if pin not in ('CLK', 'Y', 'QN', 'H', 'L'))
        spares[name] = {'module': int(match.group(1)), 'kind': match.group(2), 'cell': instance.cell, 'free': tied}
    return spares


def assign_spares(gates, fixed_pins, spares, places, weights, anchors):
    """gates: name -> {'kinds': [...], 'nets': [net, ...]}; fixed_pins: net -> [places]. Each gate takes
    the nearest free spare of its kind to the middle of what it connects to, in rounds; then each
    moves while that shortens its weighted wire."""
    position = {}
    assigned = {}

    def target(gate):
        if gate in anchors:
            return anchors[gate]
        points = []
        for net in gates[gate]['nets']:
            weight = weights.get(net, 1.0)
            points.extend((point, weight) for point in fixed_pins.get(net, []))
            for other, info in gates.items():
                if other != gate and net in info['nets'] and other in position:
                    points.append((position[other], weight))
        if not points:
            return None

        def median(values):
            values = sorted(values)
            half = sum(weight for value, weight in values) / 2.0
            total = 0.0
            for value, weight in values:
                total += weight
                if total >= half:
                    return value
            return values[-1][0]

        return (median([(point[0], weight) for point, weight in points]),
                median([(point[1], weight) for point, weight in points]))

    order = sorted(gates, key=lambda gate: (-max(weights.get(net, 1.0) for net in gates[gate]['nets']),
                                            -sum(len(fixed_pins.get(net, [])) for net in gates[gate]['nets'])))

    # Continuous places first: each gate goes to the weighted mean of everything on its nets, the
    # fixed pins and the anchors holding the result, until the places settle.
    spot = {}
    for gate in gates:
        start = target(gate)
        spot[gate] = start if start is not None else (150.0, 120.0)
    for _ in range(60):
        for gate in order:
            total_x = total_y = total_w = 0.0
            if gate in anchors:
                total_x += 40.0 * anchors[gate][0]
                total_y += 40.0 * anchors[gate][1]
                total_w += 40.0
            for net in gates[gate]['nets']:
                weight = weights.get(net, 1.0)
                for point in fixed_pins.get(net, []):
                    total_x += weight * point[0]
                    total_y += weight * point[1]
                    total_w += weight
                for other, info in gates.items():
                    if other != gate and net in info['nets']:
                        total_x += weight * spot[other][0]
                        total_y += weight * spot[other][1]
                        total_w += weight
            if total_w:
                spot[gate] = (total_x / total_w, total_y / total_w)

    # Then each gate, heaviest first, takes the nearest free spare of its kind.
    taken = set()
    for gate in order:
        best = None
        for name, spare in spares.items():
            if not spare['free'] or name in taken or spare['kind'] not in gates[gate]['kinds']:
                continue
            length = distance(places[name], spot[gate])
            if best is None or length < best[0]:
                best = (length, name)
        if best is None:
            fail(f'no free spare of kind {gates[gate]["kinds"]} for {gate}')
        assigned[gate] = best[1]
        taken.add(best[1])
        position[gate] = places[best[1]]
    missing = [gate for gate in gates if gate not in assigned]
    if missing:
        fail(f'gates without a place: {missing}')

    # Each gate then moves to the free spare of its kind with the least wire to everything that it
    # connects to, until no move shortens the wire.
    def wire(gate, point):
        total = 40.0 * distance(point, anchors[gate]) if gate in anchors else 0.0
        for net in gates[gate]['nets']:
            weight = weights.get(net, 1.0)
            for other in fixed_pins.get(net, []):
                total += weight * distance(point, other)
            for other, info in gates.items():
                if other != gate and net in info['nets']:
                    total += weight * distance(point, position[other])
        return total

    for _ in range(10):
        moved = 0
        taken = set(assigned.values())
        for gate in order:
            current = assigned[gate]
            best = (wire(gate, places[current]), current)
            for name, spare in spares.items():
                if not spare['free'] or name in taken or spare['kind'] not in gates[gate]['kinds']:
                    continue
                length = wire(gate, places[name])
                if length < best[0] - 0.5:
                    best = (length, name)
            if best[1] != current:
                taken.discard(current)
                taken.add(best[1])
                assigned[gate] = best[1]
                position[gate] = places[best[1]]
                moved += 1
        for first in order:
            for second in order:
                if first >= second or set(gates[first]['kinds']) != set(gates[second]['kinds']):
                    continue
                before = wire(first, position[first]) + wire(second, position[second])
                position[first], position[second] = position[second], position[first]
                after = wire(first, position[first]) + wire(second, position[second])
                if after < before - 0.5:
                    assigned[first], assigned[second] = assigned[second], assigned[first]
                    moved += 1
                else:
                    position[first], position[second] = position[second], position[first]
        if not moved:
            break
    return assigned


def trace_chains(base, cells):
    """Scan chains from each scan_out back to its scan_in: list of flops per chain, input first."""
    drivers = {}
    for instance in base.instances.values():
        cell = cells[instance.cell]
        for pin, net in instance.pins.items():
            if net and cell.is_output(pin):
                drivers[base.net(net)] = (instance.name, pin)
    chains = {}
    for port in base.outputs:
        match = re.fullmatch(r'scan_out\[(\d+)\]', port)
        if not match:
            continue
        chain = int(match.group(1))
        flops = []
        net = base.net(port)
        for _ in range(100000):
            if net == f'scan_in[{chain}]':
                break
            driver = drivers.get(net)
            if driver is None:
                fail(f'scan chain {chain} breaks at net {net}')
            instance = base.instances[driver[0]]
            if cells[instance.cell].sequential:
                flops.append(instance.name)
                net = base.net(instance.pins.get('SI') or instance.pins.get('D'))
            else:
                inputs = [pin for pin in cells[instance.cell].inputs]
                net = base.net(instance.pins[inputs[0]])
        chains[chain] = list(reversed(flops))
    return chains


def clock_root(base, cells, instance_name, simulator):
    net = base.net(base.instances[instance_name].pins.get('CLK') or '0')
    for _ in range(200):
        driver = simulator.driver.get(net)
        if driver is None:
            return net
        instance = base.instances[driver[0]]
        pins = cells[instance.cell].inputs
        pin = 'CLK' if 'CLK' in pins else pins[0]
        net = base.net(instance.pins.get(pin) or '0')
    return net


def cut_cost(base, simulator, net):
    """A cut net costs 3 um of wire for each load that it already drives, and 20 um more when a
    weak cell drives it."""
    driver = simulator.driver.get(net)
    weak = driver is not None and re.search(r'xp\d+_', base.instances[driver[0]].cell)
    return 3.0 * len(simulator.loads.get(net, [])) + (20.0 if weak else 0.0)


def map_change(config, cuts, map_dir):

    cells, base = load_design(config)
    new, boundaries = read_hierarchy(config['kept_netlist'], config['top'], cells)
    places = read_places(config['base_def'], config['lef'])
    spares = spare_inventory(base)
    base_sim = Simulator(base, cells, held=HELD)
    # The new registers are clocked by core_clk itself, so a spare flop on a gated leaf does not
    # serve.
    for name, spare in spares.items():
        if spare['kind'] == 'flop' and clock_gated(base, cells, base_sim, name):
            spare['free'] = False

    # Gates of the synthesized cuts
    gates = {}
    gate_cells = {}
    external = {}          # wrapper net -> design net or ('output', instance, port, polarity)
    for name, wrapper in cuts['wrappers'].items():
        mapped = read_mapped(wrapper['netlist'], wrapper['module'])
        tag = name.split('.')[-1]

        def net_of(net):
            net = mapped.net(net)
            if net in ('0', '1'):
                fail(f'{name}: the synthesized cut ties a pin to {net}')
            return f'{tag}:{net}'

        for instance in mapped.instances.values():
            cell = instance.cell
            if cell not in SPARE_KINDS and cell != 'BUFx2_ASAP7_75t_R':
                fail(f'{name}: cell {cell} is not a spare kind')
            pins = {pin: net_of(net) for pin, net in instance.pins.items() if net is not None}
            if cell == 'BUFx2_ASAP7_75t_R':
                middle = f'{tag}:{instance.name}_pair'
                gates[f'{tag}:{instance.name}_a'] = {'kinds': ['inv2'], 'nets': [pins['A'], middle]}
                gate_cells[f'{tag}:{instance.name}_a'] = ('INVx2_ASAP7_75t_R', {'A': pins['A'], 'Y': middle})
                gates[f'{tag}:{instance.name}_b'] = {'kinds': ['inv4'], 'nets': [middle, pins['Y']]}
                gate_cells[f'{tag}:{instance.name}_b'] = ('INVx4_ASAP7_75t_R', {'A': middle, 'Y': pins['Y']})
                continue
            pins.pop('CLK', None)
            gates[f'{tag}:{instance.name}'] = {'kinds': SPARE_KINDS[cell], 'nets': list(pins.values())}
            gate_cells[f'{tag}:{instance.name}'] = (cell, pins)
        for port in mapped.inputs:
            if port == 'clk':
                continue
            base_port = port[:-2] if port.endswith('_n') and port[:-2] in cuts['instances'][name]['inputs'] else port
            found = cuts['instances'][name]['inputs'][base_port]
            if 'internal' in found:
                source, source_port = found['internal']
                external[f'{tag}:{port}'] = ('internal', source.split('.')[-1], source_port)
            elif 'tie' in found:
                external[f'{tag}:{port}'] = ('tie', found['tie'])
            else:
                external[f'{tag}:{port}'] = ('cut', found['true'] if found['use'] == 'true' else found['complement'])
        for port in mapped.outputs:
            if port.endswith('_out_n'):
                external[f'{tag}:{port}'] = ('drives', name, port[:-6], 'complement')
            else:
                external[f'{tag}:{port}'] = ('drives', name, port[:-4], 'true')

    # Internal connections join the source's output net
    alias = {}
    for net, kind in external.items():
        if kind[0] == 'internal':
            alias[net] = f'{kind[1]}:{kind[2]}_out'
    for gate in gates.values():
        gate['nets'] = [alias.get(net, net) for net in gate['nets']]
    for gate, (cell, pins) in gate_cells.items():
        gate_cells[gate] = (cell, {pin: alias.get(net, net) for pin, net in pins.items()})

    moves = cuts['moves']

    # REPEATERS
    # A new net that reaches four loads or more gets the module's inverter pair behind its driver,
    # since an x1 spare gate alone drives such a net slowly over its legs.
    readers = {}
    for gate, (cell, pins) in gate_cells.items():
        for pin, net in pins.items():
            if pin not in ('Y', 'QN'):
                readers.setdefault(net, []).append((gate, pin))
    moved_loads = {}
    for move in moves:
        moved_loads.setdefault(move['to'], []).append(move)
    for gate, (cell, pins) in sorted(gate_cells.items()):
        for pin, net in list(pins.items()):
            loads = len(readers.get(net, [])) + len(moved_loads.get(net, []))
            if pin not in ('Y', 'QN') or loads < 3 or (loads < 4 and not cell.startswith('INVx')):
                continue
            if cell.startswith('INVx'):
                # An inverter that drives so many loads takes the module's INVx4 instead.
                gates[gate]['kinds'] = ['inv4']
                print(f'map: {net} ({len(readers.get(net, [])) + len(moved_loads.get(net, []))} loads) is driven by an INVx4')
                continue
            middle, out = f'{net}_pair', f'{net}_repeated'
            gate_cells[f'{gate}_pair_a'] = ('INVx2_ASAP7_75t_R', {'A': net, 'Y': middle})
            gates[f'{gate}_pair_a'] = {'kinds': ['inv2'], 'nets': [net, middle]}
            gate_cells[f'{gate}_pair_b'] = ('INVx4_ASAP7_75t_R', {'A': middle, 'Y': out})
            gates[f'{gate}_pair_b'] = {'kinds': ['inv4'], 'nets': [middle, out]}
            for reader, reader_pin in readers.get(net, []):
                cell_name, reader_pins = gate_cells[reader]
                reader_pins[reader_pin] = out
                gates[reader]['nets'] = [out if n == net else n for n in gates[reader]['nets']]
            for move in moved_loads.get(net, []):
                move['to'] = out
            print(f'map: {net} ({len(readers.get(net, [])) + len(moved_loads.get(net, []))} loads) gets a repeater pair')

    # Fixed pins of each net: the cut nets' drivers and the moved loads
    fixed = {}
    for move in moves:
        fixed.setdefault(move['to'], []).append(places[move['instance']])
    cut_choice = {}
    for net, kind in external.items():
        if kind[0] != 'cut':
            continue
        candidates = []
        for base_net in kind[1]:
            driver = base_sim.driver.get(base_net)
            if driver and driver[0] in places:
                candidates.append((base_net, places[driver[0]]))
        if not candidates:
            fail(f'{net}: no placed driver among {kind[1][:5]}')
        cut_choice[net] = candidates
    # A first placement near the moved loads picks each cut net nearest to its readers
    for net, candidates in cut_choice.items():
        readers = [gate for gate, info in gates.items() if net in info['nets']]
        anchor = []
        for gate in readers:
            for other in gates[gate]['nets']:
                anchor.extend(fixed.get(other, []))
        if not anchor:
            anchor = [candidate[1] for candidate in candidates]
        middle = (sorted(a[0] for a in anchor)[len(anchor) // 2], sorted(a[1] for a in anchor)[len(anchor) // 2])
        best = min(candidates, key=lambda candidate: distance(candidate[1], middle) + cut_cost(base, base_sim, candidate[0]))
        cut_choice[net] = best[0]
        fixed.setdefault(net, []).append(best[1])
    # Nets on a path from a gated net of release 1.3 to its gate's output carry late data. The gated
    # net keeps its strong driver, so those gates sit near the loads that they take over: their
    # own nets weigh eight times the rest and the gated net half.
    gated_inputs = {net for net, kind in external.items() if kind[0] == 'cut' and net.split(':', 1)[1].startswith('ext_')}
    late = set(gated_inputs)
    for _ in range(len(gate_cells)):
        for cell, pins in gate_cells.values():
            outputs = [net for pin, net in pins.items() if pin in ('Y', 'QN')]
            if any(net in late for pin, net in pins.items() if pin not in ('Y', 'QN')):
                late.update(outputs)
    weights = {net: 0.5 if net in gated_inputs else 8.0 for net in late}
    # The new flops launch the silence that every gate reads, and the sequencer's start reaches
    # their D pins late: the nets from their outputs to the gates and the nets of their D logic
    # weigh four times the rest, and a signal of release 1.3 that the D logic reads twenty times, so
    # that its late path gains little wire.
    flop_outputs = {pins['QN'] for cell, pins in gate_cells.values() if cell.startswith('DFF')}
    flop_inputs = {pins['D'] for cell, pins in gate_cells.values() if cell.startswith('DFF')}
    early = set(alias.get(net, net) for net in flop_outputs)
    for _ in range(len(gate_cells)):
        for cell, pins in gate_cells.values():
            if cell.startswith('DFF'):
                continue
            outputs = [net for pin, net in pins.items() if pin in ('Y', 'QN')]
            if any(net in early for pin, net in pins.items() if pin not in ('Y', 'QN')):
                early.update(outputs)
    for net in early:
        if net not in weights:
            weights[net] = 4.0
    d_logic = set(flop_inputs)
    for _ in range(len(gate_cells)):
        for cell, pins in gate_cells.values():
            if cell.startswith('DFF'):
                continue
            outputs = [net for pin, net in pins.items() if pin in ('Y', 'QN')]
            if any(net in d_logic for net in outputs):
                d_logic.update(net for pin, net in pins.items() if pin not in ('Y', 'QN'))
    for net in d_logic:
        if weights.get(net, 1.0) < 4.0:
            weights[net] = 4.0
        if external.get(net, ('',))[0] == 'cut':
            weights[net] = 20.0
    # A signal that many nets of release 1.3 carry, such as the reset, is found near any place, so
    # it pulls no gate; the nearest of its nets is taken after the gates are placed.
    for net, kind in external.items():
        if kind[0] == 'cut' and len(kind[1]) >= 5:
            weights[net] = 0.2
    # A register that another kept module reads crosses between the modules' places anyway.
    for net, kind in external.items():
        if kind[0] == 'drives' and not kind[2].startswith('gate_') and net.endswith('_out') \
                and any(alias_net == net for alias_net in alias.values()):
            weights[net] = 0.3

    # Each late gate is anchored at the loads that its chain of late gates takes over.
    anchors = {}
    drives = {}
    for gate, (cell, pins) in gate_cells.items():
        for pin, net in pins.items():
            if pin in ('Y', 'QN'):
                drives[gate] = net
    for _ in range(len(gate_cells)):
        for gate, net in drives.items():
            if net not in late or gate in anchors:
                continue
            if fixed.get(net):
                points = fixed[net]
                anchors[gate] = (sorted(p[0] for p in points)[len(points) // 2], sorted(p[1] for p in points)[len(points) // 2])
                continue
            readers = [other for other, (cell, pins) in gate_cells.items()
                       if other in anchors and net in [n for p, n in pins.items() if p not in ('Y', 'QN')]]
            if readers:
                anchors[gate] = anchors[readers[0]]
    if os.environ.get("ECO_MAP_DEBUG"):
        print("weights", weights)
        print("anchors", anchors)
    assigned = assign_spares(gates, fixed, spares, places, weights, anchors)
    return cells, base, new, boundaries, places, spares, gates, gate_cells, external, cut_choice, moves, assigned, base_sim


def design_net(net):
    tag, name = net.split(':', 1)
    return 'eco2_' + re.sub(r'\W', '_', f'{tag}_{name}').strip('_')


def finish_map(config, cuts, map_dir):
    (cells, base, new, boundaries, places, spares, gates, gate_cells, external, cut_choice, moves,
     assigned, base_sim) = map_change(config, cuts, map_dir)

    # Cut nets again, nearest to the spares that read them
    for net, kind in external.items():
        if kind[0] != 'cut':
            continue
        readers = [places[assigned[gate]] for gate, info in gates.items() if net in info['nets']]
        candidates = [(base_net, places[base_sim.driver[base_net][0]]) for base_net in kind[1]
                      if base_sim.driver.get(base_net) and base_sim.driver[base_net][0] in places]
        if readers:
            cut_choice[net] = min(candidates, key=lambda c: sum(distance(c[1], r) for r in readers)
                                  + cut_cost(base, base_sim, c[0]))[0]

    tie_of = {}
    for gate, (cell, pins) in gate_cells.items():
        for pin, net in pins.items():
            if external.get(net, ('',))[0] == 'tie':
                tie_of[net] = re.match(r'(spare_\d+)_', assigned[gate]).group(1) + '_' + external[net][1]

    def resolve(net):
        if net in cut_choice:
            return cut_choice[net]
        if net in tie_of:
            return tie_of[net]
        return design_net(net)

    # Pin changes on the spares
    changes = []
    used = {}
    for gate, (cell, pins) in sorted(gate_cells.items()):
        spare = assigned[gate]
        used[spare] = gate
        for pin, net in sorted(pins.items()):
            if base.net(base.instances[spare].pins.get(pin) or '0') == resolve(net):
                continue
            changes.append({'instance': spare, 'pin': pin, 'net': resolve(net)})
    for move in moves:
        changes.append({'instance': move['instance'], 'pin': move['pin'], 'net': resolve(move['to'])})

    # SCAN
    # Each used spare flop joins a chain that is one flop shorter than the longest, in the hop
    # nearest to it between two core_clk flops, with SE on that hop's scan enable net.
    chains = trace_chains(base, cells)
    longest = max(len(flops) for flops in chains.values())
    shorter = {chain for chain, flops in chains.items() if len(flops) < longest}
    stitches = []
    core_root = 'core_clk'
    for spare in sorted(name for name in used if spares[name]['kind'] == 'flop'):
        if not shorter:
            fail(f'no chain shorter than {longest} flops is left for {spare}')
        best = None
        for chain in sorted(shorter):
            flops = chains[chain]
            for first, second in zip(flops, flops[1:]):
                if first.startswith('scan_lockup') or second.startswith('scan_lockup'):
                    continue
                if clock_root(base, cells, first, base_sim) != core_root or clock_root(base, cells, second, base_sim) != core_root:
                    continue
                cost = (distance(places[first], places[spare]) + distance(places[spare], places[second])
                        - distance(places[first], places[second]))
                if best is None or cost < best[0]:
                    best = (cost, chain, first, second)
        if best is None:
            fail(f'no core_clk hop for {spare}')
        _, chain, first, second = best
        shorter.discard(chain)
        second_instance = base.instances[second]
        si_net = base.net(second_instance.pins['SI'])
        se_net = base.net(second_instance.pins['SE'])
        qn_net = next(change['net'] for change in changes if change['instance'] == spare and change['pin'] == 'QN')
        changes.append({'instance': spare, 'pin': 'SI', 'net': si_net})
        changes.append({'instance': spare, 'pin': 'SE', 'net': se_net})
        changes.append({'instance': second, 'pin': 'SI', 'net': qn_net})
        stitches.append({'spare': spare, 'chain': chain, 'after': first, 'before': second,
                         'length': len(chains[chain]) + 1, 'se_net': se_net})
        if clock_root(base, cells, spare, base_sim) != core_root:
            fail(f'{spare} is not clocked by core_clk')

    # CHECK
    # The changed netlist against the patched RTL's netlist, endpoint by endpoint, with each used
    # spare flop standing for the new register that it implements.
    changed_netlist = Netlist()
    changed_netlist.inputs = base.inputs
    changed_netlist.outputs = base.outputs
    changed_netlist.aliases = base.aliases
    for name, instance in base.instances.items():
        changed_netlist.instances[name] = Instance(name, instance.cell, dict(instance.pins))
    for change in changes:
        changed_netlist.instances[change['instance']].pins[change['pin']] = change['net']
    register_of = {}
    for spare, gate in used.items():
        if spares[spare]['kind'] == 'flop':
            tag, cell_name = gate.split(':', 1)
            instance_name = next(name for name in boundaries if name.split('.')[-1] == tag)
            register_of[spare] = f'{instance_name}.{re.sub(r"^u_logic[.]", "", cell_name)}'
    naming = lambda instance, pin: f'{register_of.get(instance, instance)}/{pin}'
    eco_sim = Simulator(changed_netlist, cells, held=HELD, variable_name=naming)
    new_sim = Simulator(new, cells, held=HELD)
    base_points = endpoints(changed_netlist, cells)
    new_points = endpoints(new, cells)
    mismatches = []
    compared = 0
    for key, net in new_points.items():
        name = key[0]
        if name == 'port' and re.fullmatch(config.get('layout_ports', r'scan_out\[\d+\]'), key[1]):
            continue
        for spare, register in register_of.items():
            if name == register:
                key = (spare, key[1])
        if key not in base_points:
            mismatches.append(f'{key[0]}/{key[1]} has no counterpart')
            continue
        compared += 1
        if eco_sim.value(base_points[key]) != new_sim.value(net):
            mismatches.append(f'{key[0]}/{key[1]} differs')
    if mismatches:
        for line in mismatches[:int(os.environ.get("ECO_MAP_SHOW", "20"))]:
            print('mismatch', line)
        fail(f'{len(mismatches)} of {compared} endpoints differ from the patched netlist')
    print(f'check: {compared} endpoints equal to the patched netlist in {eco_sim.width} drawn states')

    # Legs: every net that the change touches, from its driver to each load
    drivers = {}
    loads = {}
    for name, instance in changed_netlist.instances.items():
        cell = cells[instance.cell]
        for pin, net in instance.pins.items():
            if not net or net in ('0', '1'):
                continue
            net = changed_netlist.net(net)
            if cell.is_output(pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    touched = sorted({change['net'] for change in changes} | {base.net(base.instances[c['instance']].pins[c['pin']])
                      for c in changes if base.instances[c['instance']].pins.get(c['pin'])})
    legs = []
    for net in touched:
        driver = drivers.get(net)
        if driver is None or re.fullmatch(r'spare_\d+_(high|low)', net):
            continue
        for load in loads.get(net, []):
            if load[0] not in places or driver[0] not in places:
                continue
            if load[0] not in used and driver[0] not in used and not any(
                    c['instance'] == load[0] and c['pin'] == load[1] for c in changes):
                continue
            legs.append({'net': net, 'from': f'{driver[0]}/{driver[1]}', 'to': f'{load[0]}/{load[1]}',
                         'um': round(distance(places[driver[0]], places[load[0]]), 1)})

    result = {
        'gates': {gate: {'cell': gate_cells[gate][0], 'spare': assigned[gate],
                         'module': spares[assigned[gate]]['module'],
                         'place': places[assigned[gate]]} for gate in sorted(gate_cells)},
        'cuts': {net: cut_choice[net] for net in sorted(cut_choice)},
        'moves': moves, 'stitches': stitches, 'changes': changes, 'legs': legs,
        'registers': register_of, 'endpoints_compared': compared,
        'nets_touched': sorted(set(touched) - {n for n in touched if re.fullmatch(r'spare_\d+_(high|low)', n)}),
        'tie_nets': sorted(n for n in touched if re.fullmatch(r'spare_\d+_(high|low)', n)),
    }
    with open(os.path.join(map_dir, 'mapping.json'), 'w') as handle:
        json.dump(result, handle, indent=1)
    write_tcl(result, os.path.join(map_dir, 'changes.tcl'))
    write_shift_patch(result, config, os.path.join(map_dir, 'constraints.patch'))
    write_report(result, os.path.join(map_dir, 'mapping.txt'))
    print(f'map: {len(gate_cells)} spare cells in {len({g["module"] for g in result["gates"].values()})} modules, '
          f'{len(moves)} loads moved, {len(stitches)} flops stitched, longest leg '
          f'{max(leg["um"] for leg in legs):.1f} um')


def write_tcl(result, path):
    lines = ['# Generated by scripts/eco_map.py: the pin changes of the metal-only change.',
             'proc eco_inst {name} {',
             '    set inst [$::block findInst $name]',
             '    if {$inst eq "NULL"} {',
             '        set inst [$::block findInst [string map {[ \\\\[ ] \\\\]} $name]]',
             '    }',
             '    if {$inst eq "NULL"} { error "eco: no instance $name" }',
             '    return $inst',
             '}',
             'proc eco_net {name} {',
             '    set net [$::block findNet $name]',
             '    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\\\[ ] \\\\]} $name]] }',
             '    if {$net eq "NULL"} {',
             '        if {![string match eco2_* $name]} { error "eco: no net $name" }',
             '        set net [odb::dbNet_create $::block $name]',
             '    }',
             '    return $net',
             '}',
             'proc eco_connect {inst_name pin net_name} {',
             '    set iterm [[eco_inst $inst_name] findITerm $pin]',
             '    if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin" }',
             '    set old [$iterm getNet]',
             '    if {$old ne "NULL"} { lappend ::eco_changed_nets [$old getName] }',
             '    $iterm disconnect',
             '    $iterm connect [eco_net $net_name]',
             '    lappend ::eco_changed_nets $net_name',
             '}',
             'set ::eco_changed_nets {}']
    for change in result['changes']:
        lines.append(f'eco_connect {{{change["instance"]}}} {change["pin"]} {{{change["net"]}}}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_shift_patch(result, config, path):
    """The shift constraints of the change: the used spare flops hold SE at 1 like every chain flop."""
    import difflib
    source = config.get('shift_sdc', 'constraints/shift.sdc')
    with open(source) as handle:
        before = handle.read().splitlines(keepends=True)
    anchor = next(index for index, line in enumerate(before) if 'full_name !~ spare_*' in line)
    flops = ' '.join(f'{stitch["spare"]}/SE' for stitch in result['stitches'])
    after = before[:anchor + 1] + [
        '# Release 1.4: the spare flops that the metal-only change uses are stitched into the chains.\n',
        f'set_case_analysis 1 [get_pins {{{flops}}}]\n'] + before[anchor + 1:]
    with open(path, 'w') as handle:
        handle.writelines(difflib.unified_diff(before, after, f'a/{source}', f'b/{source}'))


def write_report(result, path):
    lines = ['Generated by scripts/eco_map.py', '', 'gate\tcell\tspare\tmodule\tx_um\ty_um']
    for gate, info in result['gates'].items():
        lines.append(f'{gate}\t{info["cell"]}\t{info["spare"]}\t{info["module"]}\t{info["place"][0]:.2f}\t{info["place"][1]:.2f}')
    lines += ['', 'cut\tnet of release 1.3']
    for net, base_net in result['cuts'].items():
        lines.append(f'{net}\t{base_net}')
    lines += ['', 'moved load\tfrom\tto']
    for move in result['moves']:
        lines.append(f'{move["instance"]}/{move["pin"]}\t{move["from"]}\t{design_net(move["to"])}')
    lines += ['', 'scan\tchain\tafter\tbefore\tnew length\tSE net']
    for stitch in result['stitches']:
        lines.append(f'{stitch["spare"]}\t{stitch["chain"]}\t{stitch["after"]}\t{stitch["before"]}\t{stitch["length"]}\t{stitch["se_net"]}')
    lines += ['', 'leg\tfrom\tto\tum']
    for leg in result['legs']:
        lines.append(f'{leg["net"]}\t{leg["from"]}\t{leg["to"]}\t{leg["um"]}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    args, config = arguments()
    with open(os.path.join(args.dir, 'cuts.json')) as handle:
        cuts = json.load(handle)
    for wrapper in cuts['wrappers'].values():
        wrapper['netlist'] = os.path.join(args.dir, wrapper['module'] + '.v')
        if not os.path.exists(wrapper['netlist']):
            fail(f'no synthesized cut {wrapper["netlist"]}')
    finish_map(config, cuts, args.dir)


if __name__ == '__main__':
    main()
