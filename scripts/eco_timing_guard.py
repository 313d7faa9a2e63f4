#!/usr/bin/env python3
"""Fails an ECO stage whose own routed timing report shows a negative slack."""
import argparse
import re
import sys

NUMBER = r'-?\d+\.\d+'
SCENE_LINE = re.compile(rf'(\S+) (\S+): setup worst slack ({NUMBER}) ns, tns ({NUMBER}) ns, '
                        rf'hold worst slack ({NUMBER}) ns \((propagated|ideal) clocks\)')


# The report rounds to the picosecond, so a slack just under zero reads
# -0.000. The sign decides, not the value.
def negative(text):
    return text.startswith('-')


def check(stage, report, scenes):
    try:
        with open(report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [f'cannot read {report}: {error.strerror}']

    failures = []
    seen = []
    for number, line in enumerate(lines, 1):
        if not re.match(rf'{re.escape(stage)} \S+:', line):
            continue
        match = SCENE_LINE.fullmatch(line.rstrip())
        if not match or match[1] != stage:
            failures.append(f'{report}:{number}: cannot parse "{line}"')
            continue
        _, scene, setup, tns, hold, clocks = match.groups()
        seen.append(scene)
        print(f'{stage} {scene}: setup {setup} ns, tns {tns} ns, hold {hold} ns')
        if negative(setup) or negative(tns):
            failures.append(f'{stage} {scene}: setup worst slack {setup} ns, tns {tns} ns')
        if negative(hold):
            failures.append(f'{stage} {scene}: hold worst slack {hold} ns')
        # Every ECO stage runs on a built clock tree.
        if clocks != 'propagated':
            failures.append(f'{stage} {scene}: timed with {clocks} clocks')

    if not seen and not failures:
        failures.append(f'no timing line for {stage} in {report}')
    for scene in scenes:
        if seen and scene not in seen:
            failures.append(f'no line for scene {scene} in {report}')
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('stage', help='stage name as the report writes it, such as eco_last')
    parser.add_argument('report', help='the stage\'s timing report, build/LEVEL/STAGE.timing.rpt')
    parser.add_argument('--scenes', nargs='+', default=['slow', 'fast'],
                        help='scenes that must each have a line (default: slow fast)')
    args = parser.parse_args()

    failures = check(args.stage, args.report, args.scenes)
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        print(f'eco_timing_guard {args.stage}: FAIL on {args.report}')
        return 1
    print(f'eco_timing_guard {args.stage}: PASS, no negative slack in {args.report}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
