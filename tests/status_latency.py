#!/usr/bin/env python3
"""Status latency of the bench's runs: the largest latency of each field, and every PENDING miss.

Each argument is a run's log, named LEVEL/logs/RATIO/RUN.log under the ratio runs' folder. A log that is
missing, that did not end in BENCH PASS, or that holds no latency figure fails, as does any miss of the
specification's 12 fabric cycles.
"""
import pathlib
import re
import sys

FIGURE = re.compile(r'^FIGURE status_latency_(\w+)_fab_cycles (\S+)$')
MISS = re.compile(r'^BENCH MISS (\w+) latency ([0-9.]+) fabric cycles, acceptance at ([0-9.]+) ns')
# the bench fails a read that still shows PENDING from the twelfth fabric edge after edge A+1 on
LATE = re.compile(r'^BENCH FAIL +\d+ status: STATUS read at fabric edge \d+: PENDING still high \d+ fabric edges after edge '
                  r'A\+1 \(([0-9.]+) fabric cycles\), acceptance at ([0-9.]+) ns$')
LIMIT = 12.0


def main(paths):
    failures = []
    rows = []
    fields = []
    for path in map(pathlib.Path, paths):
        name = '/'.join((path.parts[-4], path.parts[-2], path.stem))
        if not path.is_file():
            failures.append(f'{name}: no log')
            continue
        lines = path.read_text(errors='replace').splitlines()
        if not lines or lines[-1] != 'BENCH PASS':
            failures.append(f'{name}: the run did not end in BENCH PASS')
        figures = {}
        misses = []
        for line in lines:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = max(figures.get(match.group(1), 0.0), float(match.group(2)))
                if match.group(1) not in fields:
                    fields.append(match.group(1))
                continue
            match = LATE.match(line)
            if match:
                misses.append((float(match.group(1)), match.group(2)))
                continue
            if line.startswith('BENCH MISS'):
                match = MISS.match(line)
                if not match:
                    failures.append(f'{name}: unread line: {line}')
                    continue
                misses.append((float(match.group(2)), match.group(3)))
        if not figures:
            failures.append(f'{name}: no status latency figure')
        for field, value in figures.items():
            if value > LIMIT:
                failures.append(f'{name}: status latency of {field} {value:.1f} fabric cycles, over {LIMIT:g}')
        for latency, time in misses:
            failures.append(f'{name}: PENDING late, {latency} fabric cycles, acceptance at {time} ns')
        rows.append((name, figures, misses))

    print('run', *fields, 'misses', 'largest_miss', sep='\t')
    for name, figures, misses in rows:
        largest = max((latency for latency, _ in misses), default=0.0)
        print(name, *(f'{figures[field]:.1f}' if field in figures else '-' for field in fields), len(misses),
              f'{largest:.1f}', sep='\t')
    for field in fields:
        values = [figures[field] for _, figures, _ in rows if field in figures]
        print(f'largest {field}: {max(values):.1f} fabric cycles')
    all_misses = [latency for _, _, misses in rows for latency, _ in misses]
    print(f'PENDING misses of 12 fabric cycles: {len(all_misses)}, largest {max(all_misses, default=0.0):.1f}')

    for failure in failures[:20]:
        print('FAIL', failure)
    if len(failures) > 20:
        print(f'FAIL and {len(failures) - 20} more')
    print('STATUS LATENCY FAIL' if failures else 'STATUS LATENCY PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
