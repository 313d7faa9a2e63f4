#!/usr/bin/env python3
"""Wire capacitance and resistance per routing layer, and resistance per via,
fitted to a routed DEF and its extraction."""
import argparse
import os
import re
import statistics
import sys

WIRING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
LEFT_OUT_USES = {'CLOCK', 'POWER', 'GROUND', 'ANALOG'}
# Keywords inside a wiring path and how many tokens follow each one
PATH_OPTIONS = {'TAPER': 0, 'TAPERRULE': 1, 'STYLE': 1, 'MASK': 1}
# A layer with less of the wire than this is left out, because a few nets
# cannot fix its value and would swing it far from the truth.
MIN_LAYER_SHARE = 0.005
MIN_VIA_SHARE = 0.05

SPEF_HEADER = {'*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW',
               '*DIVIDER', '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT',
               '*L_UNIT'}
SPEF_SUPPLY = {'*POWER_NETS', '*GROUND_NETS'}
CAP_UNITS = {'FF': 1.0, 'PF': 1e3, 'NF': 1e6}
RES_UNITS = {'OHM': 1.0, 'KOHM': 1e3}


class Failure(Exception):
    pass


class Net:
    __slots__ = ('use', 'rule', 'lengths', 'vias')

    def __init__(self):
        self.use = 'SIGNAL'
        self.rule = None
        self.lengths = {}
        self.vias = {}


# The cut layer of a via by its name: the kit's single-cut vias (Via1_YY,
# TopVia1_EW) and the router's generated arrays (via1_2_3200_...)
VIA_NAME = re.compile(r'(?i)^(top)?via(\d)')


def cut_layer(via):
    match = VIA_NAME.match(via)
    if not match:
        return None
    return ('TopVia' if match.group(1) else 'Via') + match.group(2)


def plain(name):
    return name.replace('\\', '')


def open_input(path, what):
    if not os.path.isfile(path):
        raise Failure(f'no {what} file {path}')
    return open(path)


def def_tokens(handle):
    for line in handle:
        yield from line.split()


def read_def(path):
    design = None
    units = None
    with open_input(path, 'DEF') as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['DESIGN']:
                design = words[1]
            elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                units = float(words[3])
            elif words[:1] == ['NETS']:
                break
        else:
            raise Failure(f'{path} has no NETS section')
        if units is None:
            raise Failure(f'{path} gives no UNITS DISTANCE MICRONS')
        nets = read_def_nets(def_tokens(handle), units, path)
    if not any(net.lengths for net in nets.values()):
        raise Failure(f'{path} has no routed wires in its NETS section')
    return design, nets


def read_def_nets(tokens, units, path):
    nets = {}
    net = None
    wiring = False
    layer = None
    previous = None
    after_via = False

    def point():
        x, y = next(tokens), next(tokens)
        closing = next(tokens)
        if closing != ')':
            closing = next(tokens)
        if closing != ')':
            raise Failure(f'{path}: unreadable point in net {name}')
        x = previous[0] if x == '*' else float(x)
        y = previous[1] if y == '*' else float(y)
        return x, y

    name = None
    for token in tokens:
        if token == 'END':
            break
        if token == '-':
            name = next(tokens)
            net = nets[name] = Net()
            wiring = False
        elif token == ';':
            net = None
            wiring = False
        elif token == '+':
            keyword = next(tokens)
            wiring = keyword in WIRING or keyword == 'SHIELD'
            if keyword == 'SHIELD':
                next(tokens)
            if wiring:
                layer = next(tokens)
                previous = None
                after_via = False
            elif keyword == 'USE':
                net.use = next(tokens)
            elif keyword == 'NONDEFAULTRULE':
                net.rule = next(tokens)
        elif not wiring:
            continue
        elif token == 'NEW':
            layer = next(tokens)
            previous = None
            after_via = False
        elif token == '(':
            here = point()
            if previous is not None:
                # A path that goes on after a via changes layer, and this
                # reader has no via definitions to tell which.
                if after_via:
                    raise Failure(f'{path}: net {name} routes on past a via within one path')
                length = (abs(here[0] - previous[0]) + abs(here[1] - previous[1])) / units
                net.lengths[layer] = net.lengths.get(layer, 0.0) + length
            previous = here
        elif token == 'RECT':
            for _ in range(6):
                next(tokens)
        elif token == 'VIRTUAL':
            next(tokens)
            previous = point()
        elif token in PATH_OPTIONS:
            for _ in range(PATH_OPTIONS[token]):
                next(tokens)
        else:
            after_via = True
            cut = cut_layer(token)
            if cut is None:
                raise Failure(f'{path}: net {name} holds {token}, which is no via of a known cut layer')
            net.vias[cut] = net.vias.get(cut, 0) + 1
    else:
        raise Failure(f'{path} ends inside its NETS section')
    return nets


def read_spef(path):
    design = None
    unit = None
    pin_cap = 'INPUT_OUTPUT'
    names = {}
    totals = {}
    loads = {}
    resistances = {}
    r_unit = None
    state = 'header'
    net = None
    cap_sum = 0.0
    cap_seen = False
    mismatches = []

    with open_input(path, 'SPEF') as handle:
        for number, line in enumerate(handle, 1):
            line = line.split('//')[0]
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword in SPEF_SUPPLY and state in ('header', 'names'):
                    state = 'header'
                elif keyword in SPEF_HEADER and state == 'header':
                    if keyword == '*DESIGN':
                        design = words[1].strip('"')
                    elif keyword == '*C_UNIT':
                        unit = float(words[1]) * CAP_UNITS[words[2].upper()]
                    elif keyword == '*R_UNIT':
                        r_unit = float(words[1]) * RES_UNITS[words[2].upper()]
                    elif keyword == '*DESIGN_FLOW':
                        flow = ' '.join(words[1:]).replace('"', '').split()
                        if 'PIN_CAP' in flow:
                            pin_cap = flow[flow.index('PIN_CAP') + 1]
                elif keyword == '*NAME_MAP' and state == 'header':
                    state = 'names'
                elif state == 'names' and keyword[1:].isdigit():
                    names[keyword] = words[1]
                elif keyword in ('*PORTS', '*PHYSICAL_PORTS') and state in ('header', 'names', 'ports'):
                    state = 'ports'
                elif state == 'ports' and (not keyword.startswith('*') or keyword[1:].isdigit()):
                    if words[1] not in ('I', 'O', 'B'):
                        raise ValueError
                elif keyword == '*D_NET' and state in ('header', 'names', 'ports', 'between'):
                    net = plain(names.get(words[1], words[1]))
                    totals[net] = float(words[2])
                    loads[net] = 0.0
                    resistances[net] = 0.0
                    cap_sum = 0.0
                    cap_seen = False
                    state = 'net'
                elif keyword == '*CONN' and state == 'net':
                    state = 'conn'
                elif keyword in ('*I', '*P') and state == 'conn':
                    loads[net] += pin_load(words, pin_cap, path, number)
                elif keyword == '*N' and state == 'conn':
                    continue
                elif keyword == '*CAP' and state in ('net', 'conn'):
                    state = 'cap'
                    cap_seen = True
                elif keyword == '*RES' and state in ('net', 'conn', 'cap'):
                    state = 'res'
                elif keyword == '*INDUC' and state in ('net', 'conn', 'cap', 'res'):
                    state = 'induc'
                elif state == 'cap' and keyword.isdigit() and len(words) in (3, 4):
                    cap_sum += float(words[-1])
                elif state == 'res' and keyword.isdigit() and len(words) == 4:
                    resistances[net] += float(words[3])
                elif state == 'induc' and keyword.isdigit() and len(words) == 4:
                    float(words[3])
                elif keyword == '*END' and state in ('net', 'conn', 'cap', 'res', 'induc'):
                    wire = totals[net] - loads[net]
                    if cap_seen and abs(wire - cap_sum) > 0.01 * abs(wire) + 1e-9:
                        mismatches.append((net, wire, cap_sum))
                    totals[net] = wire
                    state = 'between'
                else:
                    raise Failure(f'{path} line {number}: section or line not read: {line.strip()[:80]}')
            except (ValueError, IndexError, KeyError):
                raise Failure(f'{path} line {number}: cannot parse: {line.strip()[:80]}')

    if state != 'between':
        raise Failure(f'{path} holds no complete *D_NET')
    if unit is None:
        raise Failure(f'{path} gives no *C_UNIT')
    if r_unit is None:
        raise Failure(f'{path} gives no *R_UNIT')
    if mismatches:
        net, total, parts = mismatches[0]
        raise Failure(f'{path}: {len(mismatches)} nets whose total is not the sum of their *CAP lines, '
                      f'first {net} ({total:g} against {parts:g})')
    return (design, {net: total * unit for net, total in totals.items()},
            {net: total * r_unit for net, total in resistances.items()}, pin_cap)


# PIN_CAP NONE (the OpenROAD extraction) leaves the cells' pin capacitance
# out of a net's total, so the fit needs no intercept. Otherwise the total
# holds it, and the loads given with *L are taken off, a pin without one
# being an error rather than a bias. Vias and pin access wires stay in the
# totals and go into the layer values, as the flow's estimates have no other
# place for them.
def pin_load(words, pin_cap, path, number):
    direction = words[2]
    if pin_cap == 'NONE' or pin_cap == 'INPUT_ONLY' and direction != 'I':
        return 0.0
    if '*L' not in words:
        raise Failure(f'{path} line {number}: the totals include pin capacitance (PIN_CAP {pin_cap}) '
                      f'but {words[1]} gives no *L')
    return float(words[words.index('*L') + 1])


VIA_RC = re.compile(r'set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)')


def read_platform_rc(path):
    values = {}
    pattern = re.compile(r'set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)')
    with open_input(path, 'platform RC') as handle:
        for line in handle:
            match = pattern.search(line.split('#')[0])
            if match:
                layer, resistance, capacitance = match.groups()
                values[layer] = (resistance, float(capacitance))
                continue
            match = VIA_RC.search(line.split('#')[0])
            if match:
                cut, resistance = match.groups()
                values[cut] = (resistance, None)
    if not values:
        raise Failure(f'{path} sets no layer values')
    return values


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12 * max(1.0, abs(matrix[column][column])):
            raise Failure('the layer lengths do not fix the fit (singular)')
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for k in range(column, size + 1):
                    rows[row][k] -= factor * rows[column][k]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def least_squares(lengths, capacitances):
    size = len(lengths[0])
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, value in zip(lengths, capacitances):
        for i in range(size):
            right[i] += row[i] * value
            for j in range(size):
                normal[i][j] += row[i] * row[j]
    return solve(normal, right)


def correlation(first, second):
    mean_first = statistics.fmean(first)
    mean_second = statistics.fmean(second)
    covariance = sum((a - mean_first) * (b - mean_second) for a, b in zip(first, second))
    spread_first = sum((a - mean_first) ** 2 for a in first) ** 0.5
    spread_second = sum((b - mean_second) ** 2 for b in second) ** 0.5
    if spread_first == 0 or spread_second == 0:
        raise Failure('every net used has the same capacitance, so there is nothing to correlate')
    return covariance / (spread_first * spread_second)


def fit(args):
    if args.scale <= 0:
        raise Failure('--scale must be positive')
    platform = read_platform_rc(args.platform_rc)
    def_design, nets = read_def(args.def_file)
    spef_design, totals, resistances, pin_cap = read_spef(args.spef)
    if def_design and spef_design and def_design != spef_design:
        raise Failure(f'the DEF holds {def_design} but the SPEF {spef_design}')

    routed = {name: net for name, net in nets.items() if net.lengths}
    signal = {name: net for name, net in routed.items() if net.use not in LEFT_OUT_USES and net.rule is None}
    long_nets = {name: net for name, net in signal.items() if sum(net.lengths.values()) >= args.min_length}
    used = {name: net for name, net in long_nets.items() if plain(name) in totals}
    if not used:
        raise Failure(f'no net of {args.min_length:g} um or more is in both the DEF and the SPEF')

    wire = {}
    cuts = {}
    for net in used.values():
        for layer, length in net.lengths.items():
            wire[layer] = wire.get(layer, 0.0) + length
        for cut, count in net.vias.items():
            cuts[cut] = cuts.get(cut, 0) + count
    all_wire = sum(wire.values())
    layers = [layer for layer in sorted(wire, key=layer_order) if wire[layer] >= MIN_LAYER_SHARE * all_wire]
    dropped = [layer for layer in sorted(wire, key=layer_order) if layer not in layers]
    # A cut layer is fitted where the nets used hold, on the whole, at
    # least one of its vias in twenty.
    via_layers = [cut for cut in sorted(cuts, key=layer_order) if cuts[cut] >= MIN_VIA_SHARE * len(used)]
    dropped_vias = [cut for cut in sorted(cuts, key=layer_order) if cut not in via_layers]

    rows = [[net.lengths.get(layer, 0.0) for layer in layers] for net in used.values()]
    extracted = [totals[plain(name)] / args.scale for name in used]
    values = least_squares(rows, extracted)
    fitted = [sum(value * length for value, length in zip(values, row)) for row in rows]
    per_um = [total / sum(net.lengths.values()) for total, net in zip(extracted, used.values())]

    # Resistance: the nets' extracted total (every segment's resistance
    # summed) against their wire on each layer and their vias on each cut
    # layer. The extraction's resistance is the same at every corner.
    resistance_rows = [row + [float(net.vias.get(cut, 0)) for cut in via_layers]
                       for row, net in zip(rows, used.values())]
    extracted_resistance = [resistances[plain(name)] for name in used]
    resistance_values = least_squares(resistance_rows, extracted_resistance)
    fitted_resistance = [sum(value * x for value, x in zip(resistance_values, row)) for row in resistance_rows]
    layer_resistance = dict(zip(layers, resistance_values[:len(layers)]))
    via_resistance = dict(zip(via_layers, resistance_values[len(layers):]))

    print(f'DEF {args.def_file}, SPEF {args.spef} (capacitance divided by {args.scale:g}, PIN_CAP {pin_cap})')
    print(f'Nets: {len(nets)} in the DEF, {len(routed)} routed, {len(routed) - len(signal)} clock, supply or '
          f'non-default rule left out, {len(signal) - len(long_nets)} under {args.min_length:g} um, '
          f'{len(long_nets) - len(used)} not in the SPEF, {len(used)} used')
    unmatched = len(set(totals) - {plain(name) for name in nets})
    if unmatched:
        print(f'SPEF nets not in the DEF: {unmatched}')
    print()
    print(f'{"Layer":<10} {"Wire (um)":>12} {"Fitted (fF/um)":>15} {"Platform (fF/um)":>17} {"Ratio":>7}'
          f' {"Fitted (ohm/um)":>16} {"Platform (ohm/um)":>18}')
    for layer, value in zip(layers, values):
        resistance = f'{layer_resistance[layer]:>16.3f}'
        if layer in platform:
            reference = platform[layer][1] * 1e3
            print(f'{layer:<10} {wire[layer]:>12.0f} {value:>15.3f} {reference:>17.3f} {value / reference:>7.2f}'
                  f' {resistance} {float(platform[layer][0]) * 1e3:>18.3f}')
        else:
            print(f'{layer:<10} {wire[layer]:>12.0f} {value:>15.3f} {"--":>17} {"--":>7} {resistance} {"--":>18}')
    for layer in dropped:
        print(f'{layer:<10} {wire[layer]:>12.0f} {"not fitted":>15}  (under {MIN_LAYER_SHARE:.1%} of the wire)')
    print()
    print(f'{"Cut layer":<10} {"Vias":>12} {"Fitted (ohm)":>15} {"Platform (ohm)":>17}')
    for cut in via_layers:
        reference = f'{float(platform[cut][0]) * 1e3:>17.3f}' if cut in platform else f'{"--":>17}'
        print(f'{cut:<10} {cuts[cut]:>12} {via_resistance[cut]:>15.3f} {reference}')
    for cut in dropped_vias:
        print(f'{cut:<10} {cuts[cut]:>12} {"not fitted":>15}  (under one via in {round(1 / MIN_VIA_SHARE)} nets)')
    print()
    print(f'Correlation of fitted and extracted net capacitance: {correlation(fitted, extracted):.3f}')
    print(f'Correlation of fitted and extracted net resistance: '
          f'{correlation(fitted_resistance, extracted_resistance):.3f}')
    print(f'Median capacitance per um over the nets used: {statistics.median(per_um):.3f} fF/um')

    entries = [f'{layer} {{{layer_resistance[layer] * 1e-3:.3E} {value * 1e-3:.2E}}}'
               for layer, value in zip(layers, values)]
    print()
    print('Tcl (kOhm/um and pF/um, kOhm a via):')
    print('  ' + ' '.join(entries))
    print('  ' + ' '.join(f'{cut} {via_resistance[cut] * 1e-3:.3E}' for cut in via_layers))

    negative = [layer for layer, value in zip(layers, values) if value <= 0]
    negative += [name for name, value in list(layer_resistance.items()) + list(via_resistance.items())
                 if value <= 0]
    if negative:
        raise Failure(f'{", ".join(negative)} fitted at or below zero, so the DEF and the SPEF '
                      f'may come from different databases')


def layer_order(name):
    match = re.fullmatch(r'(Top)?(?:Metal|Via)(\d+)', name)
    if not match:
        return (2, 0, name)
    return (1 if match.group(1) else 0, int(match.group(2)), name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', metavar='DEF', required=True, help='routed DEF')
    parser.add_argument('--spef', required=True, help='extraction of the same database')
    parser.add_argument('--scale', type=float, default=1.0,
                        help='factor that the SPEF capacitance was scaled by, divided back out')
    parser.add_argument('--min-length', type=float, default=20.0, metavar='UM', help='shortest net used')
    parser.add_argument('--platform-rc', metavar='TCL', help='the platform\'s layer values',
                        default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'ihp-sg13g2',
                                             'setRC.tcl'))
    args = parser.parse_args()
    try:
        fit(args)
    except Failure as failure:
        sys.exit(f'fit_layer_rc: {failure}')
    except StopIteration:
        sys.exit(f'fit_layer_rc: {args.def_file} ends inside a net')


if __name__ == '__main__':
    main()
