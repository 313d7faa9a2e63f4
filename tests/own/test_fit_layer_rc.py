import os
import random
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), '..', '..', 'scripts', 'fit_layer_rc.py')

# Capacitance a um that the made-up extraction is built from (fF)
TRUE_VALUES = {'Metal2': 0.175, 'Metal3': 0.197, 'Metal4': 0.183, 'Metal5': 0.196}
# Resistance a um (ohm) and a via (ohm)
TRUE_RESISTANCE = {'Metal2': 0.44, 'Metal3': 0.45, 'Metal4': 0.43, 'Metal5': 0.42}
TRUE_VIAS = {'Via1': 20.0, 'Via2': 18.0}
PLATFORM_RC = """\
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
"""


def make_nets():
    rng = random.Random(3)
    nets = []
    for index in range(60):
        wires = {layer: rng.randint(0, 200) for layer in TRUE_VALUES}
        wires['Metal2'] += 5
        nets.append((f'n{index}[{index % 4}]', 'SIGNAL', wires))
    # Left out of the fit: a clock net and a short net, both far off the line
    nets.append(('clk', 'CLOCK', {'Metal4': 300, 'Metal5': 300}))
    nets.append(('short', 'SIGNAL', {'Metal2': 10}))
    return nets


def capacitance(wires):
    return sum(TRUE_VALUES[layer] * length for layer, length in wires.items())


# Each routed layer of a net ends in a Via2; pin access adds two to four Via1.
def vias(wires):
    return {'Via1': 2 + sum(wires.values()) % 3, 'Via2': sum(1 for length in wires.values() if length)}


def resistance(wires):
    return sum(TRUE_RESISTANCE[layer] * length for layer, length in wires.items()) \
        + sum(TRUE_VIAS[cut] * count for cut, count in vias(wires).items())


def write_def(path, nets, routed=True):
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN block ;',
             'UNITS DISTANCE MICRONS 1000 ;', f'NETS {len(nets)} ;']
    for name, use, wires in nets:
        escaped = name.replace('[', '\\[').replace(']', '\\]')
        lines.append(f'    - {escaped} ( u1 A ) ( u2 Y ) + USE {use}')
        if use == 'CLOCK':
            lines[-1] += ' + NONDEFAULTRULE wide'
        if not routed:
            lines[-1] += ' ;'
            continue
        keyword = '+ ROUTED'
        offset = 1000
        for layer, length in wires.items():
            if length == 0:
                continue
            # Each wire as two segments with the * shorthand, along x on
            # even layers and along y on odd ones
            half = length * 500
            if layer in ('Metal2', 'Metal4'):
                points = f'( 0 {offset} ) ( {half} * ) ( {2 * half} * )'
            else:
                points = f'( {offset} 0 ) ( * {half} ) ( * {2 * half} )'
            lines.append(f'      {keyword} {layer} {points}')
            lines.append(f'      NEW {layer} ( {offset} {offset} ) Via2_YX')
            keyword = 'NEW'
            offset += 420
        for _ in range(vias(wires)['Via1']):
            lines.append('      NEW Metal1 ( 0 0 ) Via1_YY')
        lines.append('      NEW Metal2 ( 0 0 ) RECT ( -100 -570 100 0 ) ;')
    lines += ['END NETS', 'END DESIGN']
    path.write_text('\n'.join(lines) + '\n')


def write_spef(path, nets, factor=1.0, pin_cap='NONE', loads=True, extra=''):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "block"', f'*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP {pin_cap}"',
             '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []', '*T_UNIT 1 NS', '*C_UNIT 1 PF',
             '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '', '*NAME_MAP']
    for index, (name, _, _) in enumerate(nets, 1):
        lines.append(f'*{index} ' + name.replace('[', '\\[').replace(']', '\\]'))
    lines += ['', '*PORTS', 'in I', '']
    for index, (name, _, wires) in enumerate(nets, 1):
        wire = capacitance(wires) * factor * 1e-3
        load = 0.002 if pin_cap != 'NONE' else 0.0
        lines += [f'*D_NET *{index} {wire + 2 * load:.9g}', '*CONN']
        suffix = f' *L {load}' if loads and pin_cap != 'NONE' else ''
        lines += [f'*I u1:A I{suffix} *D inv', f'*I u2:Y O{suffix} *D inv', '*CAP',
                  f'1 u1:A {wire * 0.75:.9g}', f'2 *{index}:1 other:3 {wire * 0.25:.9g}',
                  '*RES', f'1 u2:Y *{index}:1 {resistance(wires) * 0.4:.9g}',
                  f'2 *{index}:1 u1:A {resistance(wires) * 0.6:.9g}', '*END', '']
    path.write_text('\n'.join(lines) + extra + '\n')


@pytest.fixture
def files(tmp_path):
    nets = make_nets()
    write_def(tmp_path / 'block.def', nets)
    write_spef(tmp_path / 'block.spef', nets)
    (tmp_path / 'setRC.tcl').write_text(PLATFORM_RC)
    return tmp_path, nets


def run(folder, *extra, def_file='block.def', spef='block.spef'):
    command = [sys.executable, SCRIPT, '--def', str(folder / def_file), '--spef', str(folder / spef),
               '--platform-rc', str(folder / 'setRC.tcl'), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def fitted(output, column=2):
    values = {}
    for line in output.splitlines():
        words = line.split()
        if words and words[0] in TRUE_VALUES and len(words) == 7:
            values[words[0]] = float(words[column])
    return values


def fitted_vias(output):
    values = {}
    for line in output.splitlines():
        words = line.split()
        if words and words[0] in TRUE_VIAS and len(words) == 4 and words[1].isdigit():
            values[words[0]] = float(words[2])
    return values


def test_recovers_the_layer_values(files):
    folder, _ = files
    result = run(folder)
    assert result.returncode == 0, result.stderr
    assert fitted(result.stdout) == pytest.approx(TRUE_VALUES, abs=0.0015)
    assert '1 clock, supply or non-default rule left out, 1 under 20 um, 0 not in the SPEF, 60 used' \
        in result.stdout
    assert 'Correlation of fitted and extracted net capacitance: 1.000' in result.stdout
    assert 'Correlation of fitted and extracted net resistance: 1.000' in result.stdout
    assert fitted(result.stdout, column=5) == pytest.approx(TRUE_RESISTANCE, abs=0.0015)
    assert fitted_vias(result.stdout) == pytest.approx(TRUE_VIAS, abs=0.01)
    assert 'Metal2 {4.400E-04 1.75E-04} Metal3 {4.500E-04 1.97E-04} ' \
           'Metal4 {4.300E-04 1.83E-04} Metal5 {4.200E-04 1.96E-04}' in result.stdout
    assert 'Via1 2.000E-02 Via2 1.800E-02' in result.stdout


def test_resistance_is_not_scaled(files):
    folder, nets = files
    write_spef(folder / 'slow.spef', nets, factor=1.12)
    result = run(folder, '--scale', '1.12', spef='slow.spef')
    assert fitted(result.stdout, column=5) == pytest.approx(TRUE_RESISTANCE, abs=0.0015)


def test_fails_on_an_unknown_via(files):
    folder, nets = files
    text = (folder / 'block.def').read_text().replace('Via1_YY', 'Bridge_YY', 1)
    (folder / 'odd.def').write_text(text)
    result = run(folder, def_file='odd.def')
    assert result.returncode != 0
    assert 'no via of a known cut layer' in result.stderr


def test_fails_without_a_resistance_unit(files):
    folder, nets = files
    text = (folder / 'block.spef').read_text().replace('*R_UNIT 1 OHM\n', '')
    (folder / 'odd.spef').write_text(text)
    result = run(folder, spef='odd.spef')
    assert result.returncode != 0
    assert 'gives no *R_UNIT' in result.stderr


def test_scale_is_divided_out(files):
    folder, nets = files
    write_spef(folder / 'slow.spef', nets, factor=1.12)
    unscaled = run(folder, spef='slow.spef')
    scaled = run(folder, '--scale', '1.12', spef='slow.spef')
    assert fitted(unscaled.stdout)['Metal5'] == pytest.approx(1.12 * TRUE_VALUES['Metal5'], abs=0.0015)
    assert fitted(scaled.stdout) == pytest.approx(TRUE_VALUES, abs=0.0015)


def test_pin_loads_are_taken_off(files):
    folder, nets = files
    write_spef(folder / 'pins.spef', nets, pin_cap='INPUT_OUTPUT')
    result = run(folder, spef='pins.spef')
    assert result.returncode == 0, result.stderr
    assert fitted(result.stdout) == pytest.approx(TRUE_VALUES, abs=0.0015)


def test_fails_on_pin_capacitance_without_loads(files):
    folder, nets = files
    write_spef(folder / 'pins.spef', nets, pin_cap='INPUT_OUTPUT', loads=False)
    result = run(folder, spef='pins.spef')
    assert result.returncode != 0
    assert 'gives no *L' in result.stderr


def test_fails_on_a_missing_file(files):
    folder, _ = files
    result = run(folder, def_file='absent.def')
    assert result.returncode != 0
    assert 'no DEF file' in result.stderr


def test_fails_on_a_def_without_routing(files):
    folder, nets = files
    write_def(folder / 'unrouted.def', nets, routed=False)
    result = run(folder, def_file='unrouted.def')
    assert result.returncode != 0
    assert 'has no routed wires' in result.stderr


def test_fails_when_no_net_matches(files):
    folder, nets = files
    write_spef(folder / 'other.spef', [('x' + name, use, wires) for name, use, wires in nets])
    result = run(folder, spef='other.spef')
    assert result.returncode != 0
    assert 'is in both the DEF and the SPEF' in result.stderr


def test_fails_on_a_section_it_does_not_read(files):
    folder, nets = files
    write_spef(folder / 'reduced.spef', nets, extra='*R_NET *1 0.01\n*END\n')
    result = run(folder, spef='reduced.spef')
    assert result.returncode != 0
    assert 'section or line not read: *R_NET' in result.stderr


def test_fails_when_a_total_disagrees_with_its_caps(files):
    folder, nets = files
    write_spef(folder / 'short.spef', nets)
    lines = (folder / 'short.spef').read_text().splitlines()
    lines.remove(next(line for line in lines if line.startswith('1 u1:A')))
    (folder / 'short.spef').write_text('\n'.join(lines) + '\n')
    result = run(folder, spef='short.spef')
    assert result.returncode != 0
    assert '1 nets whose total is not the sum of their *CAP lines' in result.stderr
