#!/usr/bin/env python3
"""Checks that release 1.3's RTL fails midreset against the release 1.4 cases
on exactly the words whose tau field the floor moves, and on nothing else."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--words', type=int, required=True,
                    help='leading words of the case whose tau field moves from 0 to 1')
parser.add_argument('--summary', required=True, help="tests/run_bench's own output")
parser.add_argument('logs', nargs='+', help='run logs of tests/run_bench')
args = parser.parse_args()


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        return error


def one(pattern, text):
    found = re.findall(pattern, text, re.M)
    return found[0] if len(found) == 1 else None


failures = []

summary = read(args.summary)
if isinstance(summary, OSError):
    failures.append('%s: %s' % (args.summary, summary))
elif one(r'^(\d+) passed, (\d+) failed$', summary) != ('0', str(len(args.logs))):
    failures.append('%s: no line "0 passed, %d failed"' % (args.summary, len(args.logs)))

for path in args.logs:
    text = read(path)
    if isinstance(text, OSError):
        failures.append('%s: %s' % (path, text))
        continue
    name = path.rsplit('/run.', 1)[-1].removesuffix('.log')

    verdicts = re.findall(r'^BENCH (PASS|FAIL)$', text, re.M)
    compared = one(r'^check soft words: (\d+) compared, (\d+) mismatches, (\d+) unexpected$', text)
    errors = one(r'^(\d+) errors$', text)
    case_words = one(r'^case midreset: \d+ obs words, \d+ chan words, (\d+) soft words', text)
    if verdicts != ['FAIL']:
        failures.append('%s: the run passes or gives no verdict (%s)' % (name, verdicts or 'none'))
        continue
    if compared is None or errors is None or case_words is None:
        failures.append('%s: no soft word count, error count or case length in the log' % name)
        continue
    compared, mismatches, unexpected = (int(value) for value in compared)

    # A reset in mid-traffic compares a prefix of the case, and the bench
    # then compares the whole case again from word 0.
    prefixes = [int(value) for value in re.findall(r'^reset \d+: (\d+) soft words taken before it', text, re.M)]
    last_pass = compared - sum(prefixes)
    expected = sum(min(words, args.words) for words in prefixes) + min(last_pass, args.words)
    problems = []
    if last_pass != int(case_words):
        problems.append('last pass compared %d of %s words' % (last_pass, case_words))
    if mismatches != expected:
        problems.append('%d mismatches, expected %d' % (mismatches, expected))
    if int(errors) != mismatches or unexpected:
        problems.append('%s errors and %d unexpected words besides the mismatches' % (errors, unexpected))

    # every printed mismatch is a word of the changed group, in bit 8 alone
    shown = re.findall(r'soft word (\d+) \(group.*?expected 0x([0-9a-f]{12}) .*?got 0x([0-9a-f]{12}) ', text)
    for word, want, got in shown:
        if int(word) >= args.words or int(want, 16) ^ int(got, 16) != 0x100:
            problems.append('word %s: expected %s, got %s' % (word, want, got))
    if not shown:
        problems.append('no mismatch printed')

    if problems:
        failures.append('%s: %s' % (name, '; '.join(problems)))
    else:
        print('as expected  %-40s %d mismatches of %d compared, %d shown, each in bit 8 of the first %d words'
              % (name, mismatches, compared, len(shown), args.words))

for failure in failures:
    print('FAIL  %s' % failure)
if failures:
    print('midreset on release 1.3: check failed, %d problems' % len(failures))
    sys.exit(1)
print('midreset on release 1.3: all %d runs fail as expected' % len(args.logs))
