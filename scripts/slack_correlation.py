#!/usr/bin/env python3
"""Setup slack of the worst endpoints, stage by stage, as an RST table."""
import argparse
import re
import sys

NUMBER = r'-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?'
GROUP = re.compile(r'(max|min)_delay/\w+ group \S+')
END_HEADER = re.compile(r'Required\s+(Actual|Arrival)|Endpoint\s+\w+\s+\w+\s+Slack|-+|No paths found\.')
END_ROW = re.compile(rf'(\S+)(?:\s+\([^)]*\))?\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})(?:\s+\((?:MET|VIOLATED)\))?')
PATH_PIN = re.compile(r'\s[\^v]\s+(\S+)')
PATH_SLACK = re.compile(rf'\s*({NUMBER})\s+slack\s+\((?:MET|VIOLATED)\)')


class Failure(Exception):
    pass


def decimals(text):
    return len(text.split('.')[1]) if '.' in text else 0


# A report can list one endpoint more than once, in several path groups or,
# with a block per corner, in several corners. Each endpoint keeps its worst
# slack.
def keep_worst(slacks, endpoint, slack):
    if endpoint not in slacks or slack < slacks[endpoint]:
        slacks[endpoint] = slack


def read_end_format(lines, path):
    slacks = {}
    places = 0
    in_block = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        group = GROUP.fullmatch(text)
        if group:
            if group.group(1) == 'min':
                raise Failure(f'{path} line {number}: hold paths (min_delay) are not read')
            in_block = True
            continue
        if END_HEADER.fullmatch(text):
            continue
        row = END_ROW.fullmatch(text)
        if not row or not in_block:
            raise Failure(f'{path} line {number}: cannot parse: {text[:100]}')
        keep_worst(slacks, row.group(1), float(row.group(4)))
        places = max(places, decimals(row.group(4)))
    return slacks, places


# Full path reports (the sign-off's own) name the endpoint instance in the
# Endpoint: line, so the pin is taken from the last point before the data
# arrival time to match the end format's names.
def read_path_format(lines, path):
    slacks = {}
    places = 0
    endpoint = None
    pin = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith('Startpoint:'):
            if endpoint is not None:
                raise Failure(f'{path} line {number}: the path before this one has no slack')
            endpoint = ''
            pin = None
            arrival_pin = None
        elif endpoint is None:
            continue
        elif text.startswith('Endpoint:'):
            endpoint = text.split()[1] if len(text.split()) > 1 else ''
        elif text.startswith('Path Type:') and text.split()[-1] != 'max':
            raise Failure(f'{path} line {number}: only max paths are read')
        elif text.endswith('data arrival time'):
            if arrival_pin is None:
                arrival_pin = pin
        elif PATH_SLACK.fullmatch(line.rstrip()):
            name = arrival_pin or endpoint
            if not name:
                raise Failure(f'{path} line {number}: slack without an endpoint')
            value = PATH_SLACK.fullmatch(line.rstrip()).group(1)
            keep_worst(slacks, name, float(value))
            places = max(places, decimals(value))
            endpoint = None
        else:
            point = PATH_PIN.search(line)
            if point:
                pin = point.group(1)
    if endpoint is not None:
        raise Failure(f'{path}: the last path has no slack')
    return slacks, places


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f'cannot read {path}: {error}')
    if any(line.startswith('Startpoint:') for line in lines):
        slacks, places = read_path_format(lines, path)
    else:
        slacks, places = read_end_format(lines, path)
    if not slacks:
        raise Failure(f'{path} holds no endpoint')
    return slacks, places


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return '  '.join(cells).rstrip()

    return '\n'.join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def correlate(pairs, count):
    if count < 1:
        raise Failure('--count must be at least 1')
    labels = []
    reports = []
    places = []
    for pair in pairs:
        label, separator, path = pair.partition('=')
        if not separator or not label or not path:
            raise Failure(f'{pair} is not LABEL=FILE')
        if label in labels:
            raise Failure(f'stage {label} is given twice')
        slacks, digits = read_report(path)
        labels.append(label)
        reports.append(slacks)
        places.append(max(digits, 2))

    last = reports[-1]
    worst = sorted(last, key=lambda endpoint: (last[endpoint], endpoint))[:count]

    def value(report, digits, endpoint):
        return f'{report[endpoint]:.{digits}f}' if endpoint in report else '--'

    rows = [[f'``{endpoint}``'] + [value(report, digits, endpoint) for report, digits in zip(reports, places)]
            for endpoint in worst]
    rows.append(['worst listed'] + [f'{min(report.values()):.{digits}f}'
                                    for report, digits in zip(reports, places)])
    lines = [rst_table(['Endpoint'] + labels, rows), '']
    lines.append('Slack in ns. An endpoint listed more than once in a report (several path groups or '
                 'corners) is given its worst slack. The last row is the worst of all endpoints that each '
                 'report lists.')
    if len(reports) > 1:
        endpoint = worst[0]
        before, after = reports[-2], reports[-1]
        if endpoint in before:
            change = f'{after[endpoint] - before[endpoint]:+.{min(places[-2:])}f} ns'
        else:
            change = f'-- ({labels[-2]} does not list it)'
        lines.append(f'Worst path ``{endpoint}``, {labels[-1]} less {labels[-2]}: {change}')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('stages', nargs='+', metavar='LABEL=FILE',
                        help='endpoint reports in stage order (report_checks -format end, or full paths)')
    parser.add_argument('--count', type=int, default=20, help='endpoints listed, worst of the last stage first')
    args = parser.parse_args()
    try:
        print(correlate(args.stages, args.count))
    except Failure as failure:
        sys.exit(f'slack_correlation: {failure}')


if __name__ == '__main__':
    main()
