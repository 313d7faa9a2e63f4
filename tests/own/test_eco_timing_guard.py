import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(__file__), '..', '..')
SCRIPT = os.path.join(ROOT, 'scripts', 'eco_timing_guard.py')
CASE = os.path.join(ROOT, 'tests', 'own', 'eco_last.timing.rpt')


def guard(report, stage='eco_last'):
    result = subprocess.run([sys.executable, SCRIPT, stage, str(report)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_closed_report_passes():
    status, output = guard(CASE)
    assert status == 0, output
    assert 'eco_timing_guard eco_last: PASS' in output


# Run 140's closed last round, each time with one edit that the guard must
# refuse: the text replaced, its replacement, and the line it must print.
# The first is the slack that the partition's timing ECO once reached after
# its route.
FAULTS = {
    'negative setup': ('setup worst slack 0.042 ns, tns 0.00 ns', 'setup worst slack -0.380 ns, tns -1.21 ns',
                       'FAIL eco_last slow: setup worst slack -0.380 ns'),
    'negative hold': ('hold worst slack 0.034 ns', 'hold worst slack -0.012 ns',
                      'FAIL eco_last fast: hold worst slack -0.012 ns'),
    'hold just under zero': ('hold worst slack 0.370 ns', 'hold worst slack -0.000 ns',
                             'FAIL eco_last slow: hold worst slack -0.000 ns'),
    'fast line missing': ('eco_last fast: setup worst slack 1.495 ns, tns 0.00 ns, '
                          'hold worst slack 0.034 ns (propagated clocks)\n', '',
                          'FAIL no line for scene fast'),
    'another stage only': ('eco_last ', 'eco_last_before ', 'FAIL no timing line for eco_last'),
    'slack not a number': ('setup worst slack 0.042 ns', 'setup worst slack nan ns', 'cannot parse'),
    'comma missing': ('tns 0.00 ns, hold worst slack 0.370', 'tns 0.00 ns hold worst slack 0.370', 'cannot parse'),
    'clocks missing': ('hold worst slack 0.034 ns (propagated clocks)', 'hold worst slack 0.034 ns', 'cannot parse'),
    'ideal clocks': ('0.370 ns (propagated clocks)', '0.370 ns (ideal clocks)',
                     'FAIL eco_last slow: timed with ideal clocks'),
    'empty report': (None, '', 'FAIL no timing line for eco_last'),
}


@pytest.mark.parametrize('old, new, expected', FAULTS.values(), ids=FAULTS.keys())
def test_fault_fails(tmp_path, old, new, expected):
    with open(CASE) as handle:
        text = handle.read()
    if old is None:
        text = new
    else:
        assert old in text
        text = text.replace(old, new)
    report = tmp_path / 'eco_last.timing.rpt'
    report.write_text(text)

    status, output = guard(report)
    assert status == 1, output
    assert expected in output


def test_missing_report_fails(tmp_path):
    status, output = guard(tmp_path / 'eco_last.timing.rpt')
    assert status == 1, output
    assert 'FAIL cannot read' in output


# Run 162's first ECO round, which another round follows: its setup slack is
# negative but better than before its edits, so it passes with --before.
ROUND = os.path.join(ROOT, 'tests', 'own', 'eco.timing.rpt')
ROUND_BEFORE = os.path.join(ROOT, 'tests', 'own', 'eco_before.timing.rpt')


def guard_round(report, before):
    result = subprocess.run([sys.executable, SCRIPT, 'eco', str(report), '--before', str(before)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_improving_round_passes():
    status, output = guard_round(ROUND, ROUND_BEFORE)
    assert status == 0, output
    assert 'eco_timing_guard eco: PASS' in output


def test_improving_round_fails_as_last_round():
    status, output = guard(ROUND, stage='eco')
    assert status == 1, output
    assert 'FAIL eco slow: setup worst slack -0.448 ns' in output


# Each with one edit that the guard must refuse: in the round's report, or
# (before_) in the report before its edits.
ROUND_FAULTS = {
    'worse worst slack': ('round', 'setup worst slack -0.448 ns', 'setup worst slack -0.500 ns',
                          'FAIL eco slow: setup worst slack -0.500 ns, tns -3.87 ns, worse than -0.487 ns'),
    'worse total': ('round', 'tns -3.87 ns', 'tns -5.70 ns',
                    'FAIL eco slow: setup worst slack -0.448 ns, tns -5.70 ns, worse than'),
    'negative hold': ('round', 'hold worst slack 0.059 ns', 'hold worst slack -0.004 ns',
                      'FAIL eco fast: hold worst slack -0.004 ns'),
    'before scene missing': ('before', 'eco_before fast: ', 'eco_other fast: ',
                             'FAIL no line for scene fast of eco_before'),
    'before garbled': ('before', 'tns -5.66 ns,', 'tns -5.66 ns', 'cannot parse'),
}


@pytest.mark.parametrize('which, old, new, expected', ROUND_FAULTS.values(), ids=ROUND_FAULTS.keys())
def test_round_fault_fails(tmp_path, which, old, new, expected):
    paths = {'round': ROUND, 'before': ROUND_BEFORE}
    source = paths[which]
    with open(source) as handle:
        text = handle.read()
    assert old in text
    edited = tmp_path / os.path.basename(source)
    edited.write_text(text.replace(old, new))
    paths[which] = edited

    status, output = guard_round(paths['round'], paths['before'])
    assert status == 1, output
    assert expected in output


def test_missing_before_report_fails(tmp_path):
    status, output = guard_round(ROUND, tmp_path / 'eco_before.timing.rpt')
    assert status == 1, output
    assert 'FAIL cannot read' in output
