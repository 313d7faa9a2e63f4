import filecmp
import os
import subprocess
import sys

import pytest

import make_cases

MODEL = os.path.join(os.path.dirname(__file__), "..")
CASES = os.path.join(MODEL, "..", "tests", "cases")


@pytest.fixture(scope="module")
def outcomes():
    result = {}
    for name, build in make_cases.BUILDERS.items():
        case = build()
        result[name] = (case, make_cases.run_model(case))
    return result


def test_committed_cases_match_the_model(tmp_path):
    subprocess.run([sys.executable, os.path.join(MODEL, "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(os.listdir(CASES))
    _, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, names, shallow=False)
    assert mismatch == [] and errors == []


@pytest.mark.parametrize("name, most_wrong", [("decode", 3), ("converge", 0), ("sequence", 2)])
def test_decisions_follow_the_symbols_sent(outcomes, name, most_wrong):
    case, outcome = outcomes[name]
    assert len(outcome.expected) >= 12
    assert make_cases.symbol_errors(case, outcome) <= most_wrong


def test_every_user_gives_a_result(outcomes):
    for name in ("workload", "decode", "sequence"):
        _, outcome = outcomes[name]
        users = [value >> 48 for value in outcome.expected]
        assert users == list(range(64))


def test_sample_events_are_one_per_cycle_and_inside_the_run(outcomes):
    for case, _ in outcomes.values():
        cycles = [cycle for cycle, _, _ in case.events]
        assert cycles == sorted(set(cycles))
        assert cycles[-1] < case.run_cycles


def test_workload_keeps_every_finger_busy(outcomes):
    case, outcome = outcomes["workload"]
    assert case.run_cycles == 49152
    assert outcome.updates == 256
    for record in outcome.records:
        assert all(state.enabled and state.valid for state in record.fingers)


def test_converge_error_falls(outcomes):
    _, outcome = outcomes["converge"]
    by_period = {}
    for record in outcome.records:
        if record.result:
            size = abs(complex(*record.result.raw_error))
            by_period.setdefault(record.period, []).append(size)
    means = [sum(sizes) / len(sizes) for _, sizes in sorted(by_period.items())]
    assert len(means) == 3
    assert means[1] < 0.7 * means[0]
    assert means[2] < 0.5 * means[1]


def test_sequence_errors_change_only_the_padded_walsh_chips(outcomes):
    case, outcome = outcomes["sequence"]
    changed, decisions, walsh = make_cases.sequence_report(case, outcome)
    assert outcome.paired.sequence_errors == 15
    assert decisions == 0
    assert walsh == [0, 9, 22, 30, 35, 50]
