#!/usr/bin/env python3
# Mooring-QP revision B1: the router's violations on the held copy
# Each branch pin abuts the held pieces of its own net, which the router reports as a short or a small
# piece of metal between two nets. Those merge into one net in the splice. Any other violation fails.
import re
import sys

report, branches_file = sys.argv[1:3]
parents = {}
with open(branches_file) as file:
    for line in file:
        fields = line.split()
        parents[fields[1]] = fields[0]

text = open(report).read()
entries = re.split(r"(?m)^violation type: ", text)[1:]
accepted = 0
failures = []
for entry in entries:
    kind = entry.splitlines()[0].strip()
    sources = sorted(re.findall(r"net:(\S+)", entry))
    branch = [name for name in sources if name in parents]
    ours = len(branch) == 1 and len(sources) == 2 and parents[branch[0]] in sources
    if kind in ("Short", "NS Metal") and (ours or (len(sources) == 1 and sources[0] in parents)):
        accepted += 1
    else:
        failures.append("%s %s" % (kind, " ".join(sources)))
if text.strip() and not entries:
    sys.exit("b1_route_check: FAIL unread report %s" % report)
for failure in failures:
    print("b1_route_check: violation " + failure)
if failures:
    sys.exit("b1_route_check: FAIL %d violations outside the branch pins" % len(failures))
print("b1_route_check: PASS %d violations, all at branch pins against their own nets" % accepted)
