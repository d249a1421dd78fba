#!/usr/bin/env python3
"""Check a change of the two ECO patches on their applied copies against a reference commit.

Usage: patch_check.py REF [--f900 PATCH] [--m900 PATCH] [--tasks NAME,...]

Both patched copies (the 900f copy, and the 900m copy with both patches) are made twice: from
the reference commit's sources and patches, and from the working tree's sources with PATCH files
given (by default eco/900f.patch and eco/900m.patch). The check fails when

  - a patch does not apply, or applies at an offset or with fuzz (plain patch reports both and
    still succeeds, so every hunk must land at the line that its header names);
  - any RTL file or SRAM model of either copy differs from the reference's in a single byte;
  - a line of either patched bench differs from the reference's outside the tasks named by
    --tasks (by default the read_clear run's stimulus: run_read_clear and run_drain_clear).

Every difference of the benches is listed with the task that holds it. The script prints
PATCH CHECK PASS or PATCH CHECK FAIL and exits non-zero on a failure or on any error.
"""
import argparse
import difflib
import filecmp
import os
import re
import subprocess
import sys
import tempfile

TASK = re.compile(r'^\s*task\s+automatic\s+(\w+)')
ENDTASK = re.compile(r'^\s*endtask\b')


def run(command, **kwargs):
    return subprocess.run(command, capture_output=True, text=True, **kwargs)


def export(ref, target):
    """Write the reference commit's rtl/, tb/ and eco/ into target."""
    os.makedirs(target)
    archive = subprocess.run(['git', 'archive', ref, 'rtl', 'tb', 'eco'], capture_output=True)
    if archive.returncode != 0:
        raise RuntimeError('git archive %s failed: %s' % (ref, archive.stderr.decode().strip()))
    untar = subprocess.run(['tar', '-x', '-C', target], input=archive.stdout, capture_output=True)
    if untar.returncode != 0:
        raise RuntimeError('tar failed: %s' % untar.stderr.decode().strip())


def apply(copy, patch_file, label, problems):
    with open(patch_file) as stream:
        result = run(['patch', '-p1', '-d', copy], stdin=stream)
    output = result.stdout + result.stderr
    found = 0
    for line in output.splitlines():
        if re.search(r'offset|fuzz|FAILED|Reversed|rejects|malformed', line):
            problems.append('%s: %s' % (label, line.strip()))
            found += 1
    if result.returncode != 0:
        problems.append('%s: patch exited %d' % (label, result.returncode))
    elif found == 0:
        hunks = sum(1 for line in open(patch_file) if line.startswith('@@ '))
        print('%s: %d hunks, each applied at the line that its header names' % (label, hunks))


def copy_sources(source, target):
    os.makedirs(target)
    for folder in ('rtl', 'tb'):
        result = run(['cp', '-r', os.path.join(source, folder), target])
        if result.returncode != 0:
            raise RuntimeError('cp %s failed: %s' % (folder, result.stderr.strip()))


def files_under(root):
    found = set()
    for base, _, names in os.walk(root):
        for name in names:
            found.add(os.path.relpath(os.path.join(base, name), root))
    return found


def enclosing_task(lines, index):
    """The task that holds line index (0-based), or None when it lies outside every task."""
    for k in range(min(index, len(lines) - 1), -1, -1):
        if ENDTASK.match(lines[k]) and k != index:
            return None
        match = TASK.match(lines[k])
        if match:
            return match.group(1)
    return None


def compare_benches(old_path, new_path, allowed, label, problems, notes):
    with open(old_path) as stream:
        old = stream.read().splitlines()
    with open(new_path) as stream:
        new = stream.read().splitlines()
    changed = 0
    for tag, i1, i2, j1, j2 in difflib.SequenceMatcher(None, old, new, autojunk=False).get_opcodes():
        if tag == 'equal':
            continue
        changed += 1
        tasks = set()
        # removed or replaced lines by their place in the reference, added lines by their new place
        for i in range(i1, i2):
            tasks.add(enclosing_task(old, i))
        for j in range(j1, j2):
            tasks.add(enclosing_task(new, j))
        if i1 == i2 and j1 == j2:
            continue
        names = ', '.join(sorted(t or '(outside every task)' for t in tasks))
        where = ('reference lines %d-%d' % (i1 + 1, i2)) if i2 > i1 else ('after reference line %d' % i1)
        notes.append('%s: %s, lines %d-%d now, %d removed and %d added: %s'
                     % (label, where, j1 + 1, j2, i2 - i1, j2 - j1, names))
        outside = [t for t in tasks if t not in allowed]
        if outside:
            problems.append('%s: bench change at %s outside the allowed tasks: %s'
                            % (label, where, ', '.join(t or '(outside every task)' for t in outside)))
    notes.append('%s: %d bench difference(s)' % (label, changed))


def compare_rtl(old_copy, new_copy, label, problems, notes):
    compared = 0
    for folder in ('rtl', 'tb/models'):
        old_files = files_under(os.path.join(old_copy, folder))
        new_files = files_under(os.path.join(new_copy, folder))
        for name in sorted(old_files ^ new_files):
            problems.append('%s: %s/%s is in one copy only' % (label, folder, name))
        for name in sorted(old_files & new_files):
            if name.endswith('.orig') or name.endswith('.rej'):
                problems.append('%s: %s/%s left by patch' % (label, folder, name))
                continue
            compared += 1
            if not filecmp.cmp(os.path.join(old_copy, folder, name), os.path.join(new_copy, folder, name),
                               shallow=False):
                problems.append('%s: %s/%s differs from the reference' % (label, folder, name))
    if compared == 0:
        problems.append('%s: no RTL file compared' % label)
    notes.append('%s: %d RTL and model files compared byte for byte' % (label, compared))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('ref')
    parser.add_argument('--f900', default='eco/900f.patch')
    parser.add_argument('--m900', default='eco/900m.patch')
    parser.add_argument('--tasks', default='run_read_clear,run_drain_clear')
    args = parser.parse_args()
    allowed = set(args.tasks.split(','))
    problems = []
    notes = []
    with tempfile.TemporaryDirectory() as work:
        reference = os.path.join(work, 'reference')
        export(args.ref, reference)
        copies = {}
        for side, root, f900, m900 in (('reference', reference, os.path.join(reference, 'eco/900f.patch'),
                                        os.path.join(reference, 'eco/900m.patch')),
                                       ('now', '.', args.f900, args.m900)):
            once = os.path.join(work, side + '_900f')
            twice = os.path.join(work, side + '_900m')
            copy_sources(root, once)
            apply(once, f900, '%s 900f patch' % side, problems)
            copy_sources(once, twice)
            apply(twice, m900, '%s 900m patch' % side, problems)
            copies[side] = (once, twice)
        for index, label in ((0, '900f copy'), (1, '900m copy')):
            old_copy = copies['reference'][index]
            new_copy = copies['now'][index]
            compare_rtl(old_copy, new_copy, label, problems, notes)
            compare_benches(os.path.join(old_copy, 'tb/dab_tb.sv'), os.path.join(new_copy, 'tb/dab_tb.sv'),
                            allowed, label, problems, notes)
    for note in notes:
        print(note)
    for problem in problems:
        print('FAIL: ' + problem)
    print('PATCH CHECK ' + ('FAIL' if problems else 'PASS'))
    return 1 if problems else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print('FAIL: %s' % error)
        print('PATCH CHECK FAIL')
        sys.exit(1)
