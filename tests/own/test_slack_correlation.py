import os
import subprocess
import sys

import docutils.core
import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), '..', '..', 'scripts', 'slack_correlation.py')

HEADER = """
                                     Required  Actual
Endpoint                               Delay   Delay   Slack
------------------------------------------------------------
"""

PLACE = ('max_delay/setup group asynchronous\n' + HEADER +
         'u_reset$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    9.44    3.95    5.49 (MET)\n'
         '\nmax_delay/setup group clk\n' + HEADER +
         'u_sum[3]$_DFF_P_/D (sg13g2_dfrbpq_1)    8.20    8.50   -0.30 (VIOLATED)\n'
         'u_count/D (sg13g2_dfrbpq_1)    8.20    8.10    0.10 (MET)\n'
         'soft_bit[0] (output)    3.14    3.00    0.14 (MET)\n')

# Two corners, one block each; every endpoint keeps its worse slack
CTS = ('max_delay/setup group clk\n' + HEADER +
       'u_sum[3]$_DFF_P_/D (sg13g2_dfrbpq_1)    8.10    8.55   -0.45 (VIOLATED)\n'
       'u_count/D (sg13g2_dfrbpq_1)    8.10    8.05    0.05 (MET)\n'
       '\nmax_delay/setup group clk\n' + HEADER +
       'u_count/D (sg13g2_dfrbpq_1)    8.10    8.20   -0.10 (VIOLATED)\n'
       'soft_bit[0] (output)    3.14    3.04    0.10 (MET)\n')

PATH = """Startpoint: u_launch (rising edge-triggered flip-flop clocked by clk)
Endpoint: {instance}
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk (rise edge)
     1    8.4660    0.0404    0.0116    1.1002 ^ u_launch/Q (sg13g2_dfrbpq_1)
                    0.1639    0.0151    8.9429 v {pin} (sg13g2_dfrbpq_1)
                                        8.9429   data arrival time

                              8.4771    8.4771   clock clk (rise edge)
                    0.0416    0.0026    9.8453 ^ {instance}/CLK (sg13g2_dfrbpq_1)
                                        {required}   data required time
-------------------------------------------------------------------------------------
                                        {required}   data required time
                                       -8.9429   data arrival time
-------------------------------------------------------------------------------------
                                        {slack}   slack ({verdict})


"""


def full_path(instance, pin, slack):
    return PATH.format(instance=instance, pin=f'{instance}/{pin}', required=f'{8.9429 + slack:.4f}',
                       slack=f'{slack:.4f}', verdict='MET' if slack >= 0 else 'VIOLATED')


EXTRACTED = (full_path('u_sum[3]$_DFF_P_', 'D', -0.6125) + full_path('u_other', 'D', -0.2000) +
             full_path('u_count', 'D', 0.0311))


@pytest.fixture
def reports(tmp_path):
    for name, text in (('place', PLACE), ('cts', CTS), ('extracted', EXTRACTED)):
        (tmp_path / f'{name}.rpt').write_text(text)
    return tmp_path


def run(*stages, extra=()):
    command = [sys.executable, SCRIPT, *[f'{label}={path}' for label, path in stages], *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def table_rows(output):
    rows = {}
    for line in output.splitlines():
        if line.startswith('``') or line.startswith('worst listed'):
            name, values = line.rsplit('``', 1) if line.startswith('``') else ('worst', line[12:])
            rows[name.strip('`')] = values.split()
    return rows


def test_table_of_the_worst_endpoints(reports):
    result = run(*[(name, reports / f'{name}.rpt') for name in ('place', 'cts', 'extracted')])
    assert result.returncode == 0, result.stderr
    rows = table_rows(result.stdout)
    assert list(rows) == ['u_sum[3]$_DFF_P_/D', 'u_other/D', 'u_count/D', 'worst']
    assert rows['u_sum[3]$_DFF_P_/D'] == ['-0.30', '-0.45', '-0.6125']
    assert rows['u_other/D'] == ['--', '--', '-0.2000']
    assert rows['u_count/D'] == ['0.10', '-0.10', '0.0311']
    assert rows['worst'] == ['-0.30', '-0.45', '-0.6125']
    assert 'Worst path ``u_sum[3]$_DFF_P_/D``, extracted less cts: -0.16 ns' in result.stdout
    docutils.core.publish_doctree(result.stdout, settings_overrides={'halt_level': 2, 'report_level': 5})


def test_count_and_end_format_last(reports):
    result = run(('place', reports / 'place.rpt'), ('cts', reports / 'cts.rpt'), extra=['--count', '2'])
    assert result.returncode == 0, result.stderr
    rows = table_rows(result.stdout)
    assert list(rows) == ['u_sum[3]$_DFF_P_/D', 'u_count/D', 'worst']
    assert 'Worst path ``u_sum[3]$_DFF_P_/D``, cts less place: -0.15 ns' in result.stdout


@pytest.mark.parametrize('text, message', [
    ('', 'holds no endpoint'),
    ('max_delay/setup group clk\n' + HEADER + 'No paths found.\n', 'holds no endpoint'),
    (PLACE + 'u_sum[3]/D (sg13g2_dfrbpq_1) 8.20 late -0.30 (VIOLATED)\n', 'line 16: cannot parse'),
    ('u_count/D (sg13g2_dfrbpq_1)    8.20    8.10    0.10 (MET)\n', 'line 1: cannot parse'),
    ('min_delay/hold group clk\n' + HEADER + 'u_count/D (sg13g2_dfrbpq_1) 0.1 0.2 0.1 (MET)\n',
     'hold paths (min_delay) are not read'),
    (EXTRACTED.rsplit('slack', 1)[0], 'the last path has no slack'),
])
def test_fails_on_a_bad_report(reports, text, message):
    (reports / 'bad.rpt').write_text(text)
    result = run(('place', reports / 'place.rpt'), ('bad', reports / 'bad.rpt'))
    assert result.returncode != 0
    assert message in result.stderr


def test_fails_on_an_unreadable_report(reports):
    result = run(('place', reports / 'place.rpt'), ('cts', reports / 'absent.rpt'))
    assert result.returncode != 0
    assert 'cannot read' in result.stderr


def test_fails_on_bad_arguments(reports):
    assert 'is not LABEL=FILE' in subprocess.run([sys.executable, SCRIPT, str(reports / 'place.rpt')],
                                                capture_output=True, text=True).stderr
    twice = run(('place', reports / 'place.rpt'), ('place', reports / 'cts.rpt'))
    assert twice.returncode != 0 and 'given twice' in twice.stderr
