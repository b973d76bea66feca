#!/usr/bin/env python3
"""Cut points of a metal-only ECO.

usage: eco_cuts.py --config CUTS.json --dir DIR --base-netlist V --base-def DEF --kept-netlist V
                   --liberty LIB... --lef LEF...

Finds each kept module's input ports in the base netlist by function, the loads that the new
outputs take over and the nets to gate, and writes cuts.json and a wrapper of each kept module for
synthesis from the spare cell kinds.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (HELD, Instance, Netlist, Simulator, compile_function, endpoints, fail,  # noqa: E402
                         fanout_endpoints, load_design, read_hierarchy, read_liberty, read_netlist, support)


# CUT POINTS
def find_cuts(config):
    cells, base = load_design(config)
    new, boundaries = read_hierarchy(config['kept_netlist'], config['top'], cells)
    base_sim = Simulator(base, cells, held=HELD)
    new_sim = Simulator(new, cells, held=HELD)

    by_value = {}
    for net in set(base_sim.driver) | set(base.inputs):
        if net in HELD:
            continue
        by_value.setdefault(base_sim.value(net), []).append(net)
    mask = base_sim.mask

    kept_outputs = {}
    for name, boundary in boundaries.items():
        for port, net in boundary['outputs'].items():
            kept_outputs[new.net(net)] = (name, port)

    cuts = {'instances': {}}
    for name, boundary in sorted(boundaries.items()):
        entry = {'module': boundary['module'], 'inputs': {}, 'outputs': {}}
        for port, net in boundary['inputs'].items():
            if port == 'clk':
                continue
            if new.net(net) in kept_outputs:
                entry['inputs'][port] = {'internal': list(kept_outputs[new.net(net)]), 'true': [], 'complement': []}
                print(f'cut {name}.{port}: from {".".join(kept_outputs[new.net(net)])}')
                continue
            value = new_sim.value(net)
            wanted = support(new_sim, net)
            found = {'true': [], 'complement': []}
            for polarity, key in (('true', value), ('complement', value ^ mask)):
                for candidate in by_value.get(key, []):
                    have = support(base_sim, candidate)
                    if wanted is not None and have is not None and have != wanted:
                        continue
                    found[polarity].append(candidate)
            if not found['true'] and not found['complement']:
                fail(f'{name}.{port}: no net of release 1.3 carries this signal')
            entry['inputs'][port] = found
            print(f'cut {name}.{port}: {len(found["true"])} nets, {len(found["complement"])} complements')
        entry['replaces'] = config['replaces'].get(boundary['module'], {})
        entry['outputs'] = list(boundary['outputs'])
        cuts['instances'][name] = entry

    # The endpoints that the change reaches: every endpoint in the new netlist's fanout of a kept
    # module's output or of a register inside one.
    changed = set()
    starts = []
    for name, boundary in boundaries.items():
        for port, net in boundary['outputs'].items():
            starts.extend(new_sim.loads.get(new.net(net), []))
            if new.net(net) in new.outputs:
                starts.append(('port', new.net(net)))
    for endpoint in sorted(fanout_endpoints(new_sim, starts, cells)):
        if any(endpoint[0].startswith(name + '.') for name in boundaries):
            continue
        changed.add(endpoint)
    cuts['changed'] = sorted(list(item) for item in changed)
    print(f'cut: {len(changed)} endpoints of release 1.3 change')

    # Loads that move to a new output: every load of a replaced net whose fanout reaches only
    # endpoints that the change reaches
    cuts['moves'] = []
    for name, entry in cuts['instances'].items():
        tag = name.split('.')[-1]
        entry['polarities'] = {}
        for port, replaced in entry['replaces'].items():
            found = entry['inputs'][replaced]
            for polarity, suffix in (('true', '_out'), ('complement', '_out_n')):
                for base_net in found[polarity]:
                    for load in base_sim.loads.get(base_net, []):
                        reach = fanout_endpoints(base_sim, [load], cells)
                        if reach and reach <= changed:
                            cuts['moves'].append({'instance': load[0], 'pin': load[1], 'from': base_net,
                                                  'to': f'{tag}:{port}{suffix}'})
                            entry['polarities'].setdefault(port, set()).add(polarity)
            entry['polarities'][port] = sorted(entry['polarities'].get(port, []))
            print(f'cut {name}.{port}: replaces {replaced} at {sum(1 for m in cuts["moves"] if m["to"].startswith(tag + ":" + port))} loads')

    # Endpoints that no moved load reaches: the gates of release 1.3 between a replaced net and the
    # endpoint are shared with other logic, so the new logic takes a copy of them.
    covered = set()
    for move in cuts['moves']:
        covered |= fanout_endpoints(base_sim, [(move['instance'], move['pin'])], cells)
    cuts['copies'] = []
    for endpoint in sorted(changed - covered):
        if endpoint[0] == 'port':
            fail(f'port {endpoint[1]} changes and no moved load reaches it')
        for name, entry in cuts['instances'].items():
            if not entry['replaces']:
                continue
            tag = name.split('.')[-1]
            for port, replaced in entry['replaces'].items():
                sources = {net: polarity for polarity in ('true', 'complement')
                           for net in entry['inputs'][replaced][polarity]}
                copy = copy_cone(base, base_sim, cells, base.instances[endpoint[0]].pins[endpoint[1]], sources)
                if copy is None:
                    continue
                copy.update({'endpoint': list(endpoint), 'instance': name, 'port': port,
                             'net': f'{tag}:copy_{len(cuts["copies"])}'})
                cuts['copies'].append(copy)
                cuts['moves'].append({'instance': endpoint[0], 'pin': endpoint[1],
                                      'from': base.net(base.instances[endpoint[0]].pins[endpoint[1]]),
                                      'to': f'{copy["net"]}_out'})
                print(f'cut {name}.{port}: {endpoint[0]}/{endpoint[1]} takes a copy of {len(copy["gates"])} gates')
                break
            else:
                continue
            break
    gate_selects(cuts, base, new, boundaries, cells, base_sim, new_sim, changed, config.get('gates', {}))
    return cuts, boundaries


def gate_selects(cuts, base, new, boundaries, cells, base_sim, new_sim, changed, gates):
    """Nets of release 1.3 under the changed endpoints, each gated with a kept module's output (AND
    with its complement, or OR with it), chosen greedily until every changed endpoint equals the new
    netlist. A net is gated for all its loads, so the trials override whole nets; an endpoint's own
    pin is the last resort."""
    mask = base_sim.mask
    kept_port = {}
    for name, boundary in boundaries.items():
        for port, net in boundary['outputs'].items():
            kept_port[(name.split('.')[-1], port)] = new.net(net)
    new_points = endpoints(new, cells)
    base_points = endpoints(base, cells)
    target = {endpoint: new_sim.value(new_points[endpoint]) for endpoint in changed}

    def line_word(label):
        tag, name = label.split(':', 1)
        port = name[:-6] if name.endswith('_out_n') else name[:-4]
        word = new_sim.value(kept_port[(tag, port)])
        return word ^ mask if name.endswith('_out_n') else word

    overrides = {}
    for move in cuts['moves']:
        label = move['to'].split(':', 1)[1]
        if label.startswith('copy_'):
            overrides[move['from']] = target[(move['instance'], move['pin'])]
            continue
        if len(base_sim.loads.get(move['from'], [])) != sum(1 for m in cuts['moves'] if m['from'] == move['from']):
            fail(f'{move["from"]}: only some loads move')
        overrides[move['from']] = line_word(move['to'])

    pin_gates = {}

    def wrong_bits(trial, trial_pins):
        base_sim.reset(trial)
        total = 0
        wrong = set()
        for endpoint in changed:
            if endpoint[0] == 'port':
                continue
            value = base_sim.value(base_points[endpoint])
            if endpoint in trial_pins:
                value = trial_pins[endpoint](value)
            difference = value ^ target[endpoint]
            if difference:
                wrong.add(endpoint)
                total += bin(difference).count('1')
        return total, wrong

    cuts['gated'] = []
    total, wrong = wrong_bits(overrides, pin_gates)
    if not wrong:
        return
    if len(gates) != 1:
        fail(f'{len(wrong)} changed endpoints differ and no single gating output is named')
    module, port = next(iter(gates.items()))
    owner = next(name for name, boundary in boundaries.items() if boundary['module'] == module)
    tag = owner.split('.')[-1]
    line = new_sim.value(kept_port[(tag, port)])
    choices = (('and', lambda v: v & (line ^ mask)), ('or', lambda v: v | line))
    gated = {}
    for _ in range(32):
        print(f'cut: {len(wrong)} changed endpoints still differ ({total} bits), {len(gated) + len(pin_gates)} gated')
        if not wrong:
            break
        candidates = {}
        base_sim.reset()
        for endpoint in wrong:
            stack = [base_points[endpoint]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen or net in gated or net in overrides or len(seen) > 4000:
                    continue
                seen.add(net)
                driver = base_sim.driver.get(net)
                if driver is None or base_sim.is_cut(base.instances[driver[0]]):
                    continue
                if net not in candidates:
                    reach = fanout_endpoints(base_sim, base_sim.loads.get(net, []), cells)
                    candidates[net] = len(reach & wrong) if reach and reach <= changed else 0
                instance = base.instances[driver[0]]
                for pin in cells[instance.cell].inputs:
                    stack.append(base.net(instance.pins.get(pin) or '0'))
        best = None
        for net in sorted((n for n in candidates if candidates[n] >= 2), key=lambda n: -candidates[n])[:40]:
            base_sim.reset(overrides)
            value = base_sim.value(net)
            for polarity, gate in choices:
                trial = dict(overrides)
                trial[net] = gate(value)
                trial_total, trial_wrong = wrong_bits(trial, pin_gates)
                if trial_wrong - wrong:
                    continue
                if best is None or trial_total < best[0]:
                    best = (trial_total, 'net', net, polarity, trial[net], trial_wrong)
        if best is None or best[0] >= total:
            for endpoint in sorted(wrong):
                for polarity, gate in choices:
                    trial_pins = dict(pin_gates)
                    trial_pins[endpoint] = gate
                    trial_total, trial_wrong = wrong_bits(overrides, trial_pins)
                    if trial_wrong - wrong:
                        continue
                    if best is None or trial_total < best[0]:
                        best = (trial_total, 'pin', endpoint, polarity, gate, trial_wrong)
                if best is not None and best[1] == 'pin':
                    break
        if best is None or best[0] >= total:
            fail(f'{len(wrong)} changed endpoints differ and no net or pin brings them nearer')
        total, kind, item, polarity, value, wrong = best
        if kind == 'net':
            gated[item] = polarity
            overrides[item] = value
            print(f'cut: gate {item} ({polarity} with {port})')
        else:
            pin_gates[item] = value
            cuts['gated'].append({'pin': list(item), 'polarity': polarity, 'line': f'{tag}:{port}',
                                  'label': f'gate_{len(cuts["gated"])}'})
            print(f'cut: gate the pin {item[0]}/{item[1]} ({polarity} with {port})')
    else:
        fail('gating not settled in 32 rounds')
    # LIFTING
    # A gated net behind a buffer or an inverter is lifted to that cell's input where every load of
    # the input lies under the change and the endpoints still come out right, so that the gate can
    # move into an early input of the logic before it.
    def single_input(net):
        driver = base_sim.driver.get(net)
        if driver is None:
            return None
        instance = base.instances[driver[0]]
        cell = cells[instance.cell]
        if cell.sequential or len(cell.inputs) != 1:
            return None
        function = (cell.outputs.get(driver[1]) or '').strip()
        if not re.fullmatch(r'\(?!?\s*' + cell.inputs[0] + r'\s*\)?', function):
            return None
        return base.net(instance.pins[cell.inputs[0]]), '!' in function

    for net in sorted(gated):
        current, polarity = net, gated[net]
        while True:
            step = single_input(current)
            if step is None:
                break
            source, inverted = step
            reach = fanout_endpoints(base_sim, base_sim.loads.get(source, []), cells)
            if not reach or not reach <= changed or source in gated:
                break
            lifted = {'and': 'or', 'or': 'and'}[polarity] if inverted else polarity
            trial = {key: value for key, value in overrides.items() if key != current}
            base_sim.reset(trial)
            value = base_sim.value(source)
            trial[source] = (value & (line ^ mask)) if lifted == 'and' else (value | line)
            trial_total, trial_wrong = wrong_bits(trial, pin_gates)
            if trial_wrong:
                break
            overrides.clear()
            overrides.update(trial)
            del gated[current]
            gated[source] = lifted
            print(f'cut: gate on {current} lifted to {source}')
            current, polarity = source, lifted

    # ABSORPTION
    # A gated net that an OR drives ('or' gating) or an AND drives ('and' gating) is gated at one of
    # that cell's inputs instead, the one that a register drives, so that the gate leaves the late
    # input's path.
    absorbed = {}
    for net in sorted(gated):
        polarity = gated[net]
        driver = base_sim.driver.get(net)
        if driver is None or len(base_sim.loads.get(net, [])) == 0:
            continue
        instance = base.instances[driver[0]]
        cell = cells[instance.cell]
        function = (cell.outputs.get(driver[1]) or '').replace(' ', '')
        operator = '+' if polarity == 'or' else '*'
        other = '*' if polarity == 'or' else '+'
        if cell.sequential or not function or other in function or '!' in function or "'" in function:
            continue
        terms = function.replace('(', '').replace(')', '').split(operator)
        if len(terms) < 2 or any(not re.fullmatch(r'\w+', term) for term in terms):
            continue
        for pin in terms:
            source = base.net(instance.pins.get(pin) or '0')
            source_driver = base_sim.driver.get(source)
            if source_driver and cells[base.instances[source_driver[0]].cell].sequential:
                absorbed[net] = (instance.name, pin, source)
                print(f'cut: gate on {net} taken into {instance.name}/{pin} ({source}, from a register)')
                break

    base_sim.reset()
    for entry in cuts['gated']:
        base_net = base.net(base.instances[entry['pin'][0]].pins[entry['pin'][1]])
        entry['net'] = base_net
        cuts['moves'].append({'instance': entry['pin'][0], 'pin': entry['pin'][1], 'from': base_net,
                              'to': f'{tag}:{entry["label"]}_out'})
    for net, polarity in sorted(gated.items()):
        label = f'gate_{len(cuts["gated"])}'
        if net in absorbed:
            instance_name, pin, source = absorbed[net]
            cuts['gated'].append({'net': source, 'line': f'{tag}:{port}', 'polarity': polarity,
                                  'label': label, 'select': net})
            cuts['moves'].append({'instance': instance_name, 'pin': pin, 'from': source, 'to': f'{tag}:{label}_out'})
            continue
        # A net that a buffer or an inverter drives is gated at that cell's input, so that the
        # spare drives one pin and the repair buffer still drives the tree.
        driver = base_sim.driver.get(net)
        instance = base.instances[driver[0]]
        cell = cells[instance.cell]
        function = cell.outputs.get(driver[1]) or ''
        if len(cell.inputs) == 1 and re.fullmatch(r'\(?!?\s*' + cell.inputs[0] + r'\s*\)?', function.strip()):
            source = base.net(instance.pins[cell.inputs[0]])
            inverted = '!' in function
            gate_polarity = {'and': 'or', 'or': 'and'}[polarity] if inverted else polarity
            cuts['gated'].append({'net': source, 'line': f'{tag}:{port}', 'polarity': gate_polarity,
                                  'label': label, 'select': net})
            cuts['moves'].append({'instance': instance.name, 'pin': cell.inputs[0], 'from': source,
                                  'to': f'{tag}:{label}_out'})
            print(f'cut: {net} gated at {instance.name}/{cell.inputs[0]}')
            continue
        cuts['gated'].append({'net': net, 'line': f'{tag}:{port}', 'polarity': polarity, 'label': label, 'select': net})
        for load in base_sim.loads.get(net, []):
            cuts['moves'].append({'instance': load[0], 'pin': load[1], 'from': net, 'to': f'{tag}:{label}_out'})


def copy_cone(base, simulator, cells, net, sources):
    """The gates between the source nets and a net, as Verilog assigns, or None where no source
    lies under it."""
    net = base.net(net)
    on_path = {}

    def visit(current):
        if current in on_path:
            return on_path[current]
        if current in sources:
            on_path[current] = True
            return True
        driver = simulator.driver.get(current)
        if driver is None:
            on_path[current] = False
            return False
        instance = base.instances[driver[0]]
        if simulator.is_cut(instance):
            on_path[current] = False
            return False
        on_path[current] = False
        result = False
        for pin in cells[instance.cell].inputs:
            if visit(base.net(instance.pins.get(pin) or '0')):
                result = True
        on_path[current] = result
        return result

    if not visit(net) or net in sources:
        return None
    gates = []
    inputs = {}
    for current, flag in on_path.items():
        if not flag or current in sources:
            continue
        instance = base.instances[simulator.driver[current][0]]
        cell = cells[instance.cell]
        expression, _ = compile_function(cell.outputs[simulator.driver[current][1]], cell.inputs)
        terms = {}
        for pin in cell.inputs:
            source = base.net(instance.pins.get(pin) or '0')
            if source in sources:
                terms[pin] = ('source', source, sources[source])
            elif on_path.get(source):
                terms[pin] = ('copy', source)
            else:
                terms[pin] = ('input', source)
                inputs[source] = True
        gates.append({'net': current, 'cell': instance.cell, 'instance': instance.name,
                      'function': cell.outputs[simulator.driver[current][1]], 'terms': terms})
    return {'root': net, 'gates': gates, 'inputs': sorted(inputs)}


def write_wrappers(config, cuts, map_dir):
    """A wrapper for each kept instance that takes its inputs in the polarity found in release 1.3
    and gives each replaced net's polarities."""
    wrappers = {}
    for name, entry in cuts['instances'].items():
        module = entry['module']
        ports = []
        body = []
        connections = []
        for port, found in entry['inputs'].items():
            if found['true'] or 'internal' in found:
                ports.append(f'  input  logic {port}')
                connections.append(f'.{port}({port})')
                entry['inputs'][port]['use'] = 'true'
            else:
                ports.append(f'  input  logic {port}_n')
                body.append(f'  assign {port} = ~{port}_n;')
                body.insert(0, f'  logic {port};')
                connections.append(f'.{port}({port})')
                entry['inputs'][port]['use'] = 'complement'
        ports.insert(0, '  input  logic clk')
        connections.insert(0, '.clk(clk)')
        for port in entry['outputs']:
            body.insert(0, f'  logic {port};')
            connections.append(f'.{port}({port})')
            replaced = entry['replaces'].get(port)
            if replaced is None:
                used = any(found.get('internal') == [name, port] for other in cuts['instances'].values()
                           for found in other['inputs'].values())
                if used:
                    ports.append(f'  output logic {port}_out')
                    body.append(f'  assign {port}_out = {port};')
                continue
            if 'true' in entry['polarities'][port]:
                ports.append(f'  output logic {port}_out')
                body.append(f'  assign {port}_out = {port};')
            if 'complement' in entry['polarities'][port]:
                ports.append(f'  output logic {port}_out_n')
                body.append(f'  assign {port}_out_n = ~{port};')
        for index, copy in enumerate(cuts.get('copies', [])):
            if copy['instance'] != name:
                continue
            label = copy['net'].split(':', 1)[1]
            for source in copy['inputs']:
                port = 'ext_' + re.sub(r'\W', '_', source)
                if f'  input  logic {port}' not in ports:
                    ports.append(f'  input  logic {port}')
                    entry['inputs'][port] = {'true': [source], 'complement': [], 'use': 'true', 'exact': True}
            for gate in copy['gates']:
                body.insert(0, f'  logic {label}_{re.sub(chr(92) + "W", "_", gate["net"])};')
                text = gate['function']
                for pin, term in sorted(gate['terms'].items(), key=lambda item: -len(item[0])):
                    if term[0] == 'source':
                        value = copy['port'] if term[2] == 'true' else f'(~{copy["port"]})'
                    elif term[0] == 'copy':
                        value = f'{label}_' + re.sub(r'\W', '_', term[1])
                    else:
                        value = 'ext_' + re.sub(r'\W', '_', term[1])
                    text = re.sub(r'\b' + pin + r'\b', value, text)
                text = text.replace('!', '~').replace('+', '|').replace('*', '&')
                body.append(f'  assign {label}_{re.sub(chr(92) + "W", "_", gate["net"])} = {text};')
            ports.append(f'  output logic {label}_out')
            body.append(f'  assign {label}_out = {label}_{re.sub(chr(92) + "W", "_", copy["root"])};')
        tag = name.split('.')[-1]
        for gate in cuts.get('gated', []):
            if gate['line'].split(':')[0] != tag:
                continue
            port = 'ext_' + re.sub(r'\W', '_', gate['net'])
            if f'  input  logic {port}' not in ports:
                ports.append(f'  input  logic {port}')
                entry['inputs'][port] = {'true': [gate['net']], 'complement': [], 'use': 'true', 'exact': True}
            line_port = gate['line'].split(':', 1)[1]
            ports.append(f'  output logic {gate["label"]}_out')
            if gate['polarity'] == 'and':
                body.append(f'  assign {gate["label"]}_out = {port} & ~{line_port};')
            else:
                # An OR on a late select is the module's AO22 with one input of each pair on the
                # module's own tie-high net: one cell on the path, where NAND2 needs an inverter.
                ties = [f'{gate["label"]}_high_a', f'{gate["label"]}_high_b']
                for tie in ties:
                    ports.append(f'  input  logic {tie}')
                    entry['inputs'][tie] = {'tie': 'high', 'true': [], 'complement': [], 'use': 'tie'}
                body.append(f'  assign {gate["label"]}_out = ({port} & {ties[0]}) | ({line_port} & {ties[1]});')
        wrapper = f'{module}_cut'
        text = [f'// Cut of {name} for the metal-only change; generated by scripts/eco_cuts.py.',
                f'module {wrapper} (', ',\n'.join(ports), ');', *body,
                f'  {module} u_logic ({", ".join(connections)});', 'endmodule', '']
        path = os.path.join(map_dir, f'{wrapper}.sv')
        with open(path, 'w') as handle:
            handle.write('\n'.join(text))
        wrappers[name] = {'module': wrapper, 'file': path}
    cuts['wrappers'] = wrappers


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument('--config', required=True)
    parser.add_argument('--dir', required=True)
    parser.add_argument('--base-netlist')
    parser.add_argument('--base-def')
    parser.add_argument('--kept-netlist')
    parser.add_argument('--top', default='penichel_utc')
    parser.add_argument('--liberty', nargs='*', default=[])
    parser.add_argument('--lef', nargs='*', default=[])
    args = parser.parse_args()
    with open(args.config) as handle:
        config = json.load(handle)
    config.update({'top': args.top, 'base_netlist': args.base_netlist, 'base_def': args.base_def,
                   'kept_netlist': args.kept_netlist, 'liberty': args.liberty, 'lef': args.lef})
    os.makedirs(args.dir, exist_ok=True)
    return args, config


def main():
    args, config = arguments()
    cuts, _ = find_cuts(config)
    write_wrappers(config, cuts, args.dir)
    with open(os.path.join(args.dir, 'cuts.json'), 'w') as handle:
        json.dump(cuts, handle, indent=1)


if __name__ == '__main__':
    main()
