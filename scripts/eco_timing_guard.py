#!/usr/bin/env python3
"""Fails an ECO stage whose own routed timing report shows a negative slack.

A round that another round follows (--before) may end with a negative setup
slack in a scene, but no worse in worst slack or total than that scene's
line before its edits (STAGE_before in the report given); its hold slack may
not be negative."""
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


def read_scenes(stage, report):
    """Scene lines of STAGE in REPORT: ({scene: (setup, tns, hold, clocks)}, failures)"""
    try:
        with open(report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return {}, [f'cannot read {report}: {error.strerror}']

    scenes = {}
    failures = []
    for number, line in enumerate(lines, 1):
        if not re.match(rf'{re.escape(stage)} \S+:', line):
            continue
        match = SCENE_LINE.fullmatch(line.rstrip())
        if not match or match[1] != stage:
            failures.append(f'{report}:{number}: cannot parse "{line}"')
            continue
        scenes[match[2]] = match.groups()[2:]
    return scenes, failures


def check(stage, report, scenes, before=None):
    found, failures = read_scenes(stage, report)
    if before is not None:
        start, before_failures = read_scenes(f'{stage}_before', before)
        failures += before_failures
        for scene in scenes:
            if not before_failures and scene not in start:
                failures.append(f'no line for scene {scene} of {stage}_before in {before}')

    seen = []
    for scene, (setup, tns, hold, clocks) in found.items():
        seen.append(scene)
        print(f'{stage} {scene}: setup {setup} ns, tns {tns} ns, hold {hold} ns')
        if before is None:
            if negative(setup) or negative(tns):
                failures.append(f'{stage} {scene}: setup worst slack {setup} ns, tns {tns} ns')
        elif scene in start:
            start_setup, start_tns = start[scene][0], start[scene][1]
            worse = float(setup) < float(start_setup) or float(tns) < float(start_tns)
            if (negative(setup) or negative(tns)) and worse:
                failures.append(f'{stage} {scene}: setup worst slack {setup} ns, tns {tns} ns, '
                                f'worse than {start_setup} ns, {start_tns} ns before the round')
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
    parser.add_argument('--before', help='a round that another follows: its report before the edits, '
                        'build/LEVEL/STAGE_before.timing.rpt')
    args = parser.parse_args()

    failures = check(args.stage, args.report, args.scenes, args.before)
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        print(f'eco_timing_guard {args.stage}: FAIL on {args.report}')
        return 1
    if args.before:
        print(f'eco_timing_guard {args.stage}: PASS, no negative hold and setup no worse than before the round '
              f'in {args.report}')
    else:
        print(f'eco_timing_guard {args.stage}: PASS, no negative slack in {args.report}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
