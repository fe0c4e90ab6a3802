#!/usr/bin/env python3
"""Writes the worst path of a sign-off timing report (setup.rpt or hold.rpt) as a short excerpt.

usage: path_excerpt.py REPORT TITLE OUT

The report holds paths in OpenSTA's full format, each from 'Startpoint:' to its 'slack' line;
the one with the least slack is kept. A report without a path fails.
"""
import re
import sys


def worst_path(text):
    paths = []
    for block in re.split(r'(?m)^(?=Startpoint: )', text):
        if not block.startswith('Startpoint: '):
            continue
        match = re.search(r'(?m)^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$', block)
        if not match:
            continue
        end = match.end()
        paths.append((float(match.group(1)), block[:end].rstrip() + '\n'))
    if not paths:
        raise SystemExit('path_excerpt: no path with a slack line in the report')
    return min(paths, key=lambda path: path[0])


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    report, title, out = sys.argv[1:]
    with open(report) as stream:
        slack, path = worst_path(stream.read())
    with open(out, 'w') as stream:
        stream.write(f'{title}\n(excerpt written by scripts/path_excerpt.py from {report})\n\n{path}')
    print(f'path_excerpt: {out}, slack {slack:.4f} ns')


if __name__ == '__main__':
    main()
