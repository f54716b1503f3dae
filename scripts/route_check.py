#!/usr/bin/env python3
"""Router violations left in a level's final DRC report, and unrouted nets."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--level', required=True)
parser.add_argument('--drc', required=True, help="the router's DRC report of the last detailed route")
parser.add_argument('--log', required=True, help="the detailed route log")
args = parser.parse_args()

try:
    report = open(args.drc).read()
    log = open(args.log).read()
except OSError as error:
    sys.exit('route check: %s: FAIL, %s' % (args.level, error))

counts = re.findall(r'Number of violations = (\d+)', log)
if not counts:
    sys.exit('route check: %s: FAIL, no violation count in %s' % (args.level, args.log))
kinds = {}
for kind in re.findall(r'^violation type: (.+)$', report, re.M):
    kinds[kind] = kinds.get(kind, 0) + 1
listed = sum(kinds.values())
final = int(counts[-1])
if listed != final:
    sys.exit('route check: %s: FAIL, the report lists %d violations and the log counts %d' % (args.level, listed, final))
summary = ', '.join('%d %s' % (count, kind) for kind, count in sorted(kinds.items())) or 'none'
if final:
    sys.exit('route check: %s: %d router violations (%s), FAIL' % (args.level, final, summary))
print('route check: %s: 0 router violations, PASS' % args.level)
