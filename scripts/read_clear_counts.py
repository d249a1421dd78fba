#!/usr/bin/env python3
"""Tabulate the read_clear run's stimulus counts from the logs of make read-clear-periods.

Usage: read_clear_counts.py FOLDER

FOLDER holds SIDE_COPY_PERIOD.log for SIDE in ref (the reference commit's patches) and now (the
working tree's), COPY in 900f and 900m, and the periods of the make target. For each log the table
gives the read-and-clears of COUNTER_RC[0] (SAMPLES) with an event during the access, those of
COUNTER_RC[5] (LOAD_ERRORS) and COUNTER_RC[6] (QUERY_ERRORS) with an event during the access and
with one on every edge, the drain releases that counted before and after the clear, and the
verdict. The script fails when a log is missing (each side needs both copies at every period that
either side ran), a count line cannot be read, or a run of the
working tree's patches does not end in BENCH PASS with at least 24 SAMPLES clears with an event,
24 and 8 on every edge, and releases on both sides of the clear. The reference's runs are listed as
they ran and are not judged.
"""
import glob
import os
import re
import sys

COUNT = re.compile(r'read_clear: COUNTER_RC\[(\d)\] read (\d+) times, (\d+) with an event during the access, '
                   r'(\d+) with one on every edge')
RELEASE = re.compile(r'drain released -?\d+ core edges into a read-and-clear: (\d+) in the value read, (\d+) after')


def read_log(path):
    counts = {}
    early = late = 0
    verdict = None
    errors = []
    with open(path) as stream:
        for line in stream:
            match = COUNT.search(line)
            if match:
                counts[int(match.group(1))] = tuple(int(match.group(k)) for k in (2, 3, 4))
            match = RELEASE.search(line)
            if match:
                if int(match.group(2)) == 0:
                    early += 1
                else:
                    late += 1
            if line.startswith('BENCH PASS'):
                verdict = 'PASS'
            elif line.startswith('BENCH FAIL'):
                verdict = 'FAIL'
            if ' ERROR ' in line and len(errors) < 3:
                errors.append(line.strip())
    return counts, early, late, verdict, errors


def main():
    folder = sys.argv[1]
    logs = sorted(glob.glob(os.path.join(folder, '*_*_*.log')))
    problems = []
    if len(logs) == 0:
        problems.append('no logs in %s' % folder)
    rows = []
    for path in logs:
        side, copy, period = os.path.basename(path)[:-4].split('_', 2)
        counts, early, late, verdict, errors = read_log(path)
        if sorted(counts) != [0, 5, 6] or verdict is None:
            problems.append('%s: counts %s, verdict %s: the log is incomplete' % (path, sorted(counts), verdict))
            continue
        samples = counts[0][1]
        load = counts[5]
        query = counts[6]
        rows.append((side, copy, period, counts[0][0], samples, load[1], load[2], query[1], query[2], early, late,
                     verdict))
        if side == 'now':
            if verdict != 'PASS':
                problems.append('%s: BENCH %s: %s' % (path, verdict, ' | '.join(errors)))
            if samples < 24 or load[2] < 24 or query[2] < 8 or early == 0 or late == 0:
                problems.append('%s: SAMPLES %d with an event, LOAD_ERRORS %d and QUERY_ERRORS %d on every edge, '
                                'releases %d before and %d after' % (path, samples, load[2], query[2], early, late))
        for error in errors:
            rows.append(('', '', '', '', '', '', '', '', '', '', '', error))
    keys = {}
    for path in logs:
        side, copy, period = os.path.basename(path)[:-4].split('_', 2)
        keys.setdefault(side, set()).add((copy, period))
    periods = {period for entries in keys.values() for _, period in entries}
    wanted = {(copy, period) for copy in ('900f', '900m') for period in periods}
    for side in ('ref', 'now'):
        missing = wanted - keys.get(side, set())
        if missing:
            problems.append('no log of the %s patches for %s' % (side, ', '.join('%s at %s ns' % m for m in sorted(missing))))
    print('%-4s %-5s %-7s %6s %7s %9s %9s %9s %9s %6s %6s  %s' % (
        'side', 'copy', 'period', 'RC0', 'SAMPLES', 'LOAD_ev', 'LOAD_all', 'QUERY_ev', 'QUERY_all', 'early',
        'late', 'verdict'))
    for row in rows:
        if row[0]:
            print('%-4s %-5s %-7s %6d %7d %9d %9d %9d %9d %6d %6d  BENCH %s' % row)
        else:
            print('      %s' % row[-1])
    for problem in problems:
        print('FAIL: ' + problem)
    print('READ_CLEAR COUNTS ' + ('FAIL' if problems else 'PASS'))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
