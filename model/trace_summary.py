#!/usr/bin/env python3
# Murphi counterexample trace summary

import re
import sys

steps = []
error = None
current = None
seen = {}
for line in open(sys.argv[1], errors="replace"):
    line = line.strip()
    if error is None and ("failed" in line or "rror" in line) and "trace" not in line:
        error = line
    match = re.match(r'(Startstate|Rule) "(.*)"(.*) fired\.', line)
    if match:
        current = [match.group(2) + match.group(3).rstrip(",")]
        steps.append(current)
        continue
    if line.startswith(("----", "End of")):
        current = None
        continue
    if current is None or ":" not in line:
        continue

    # skip undefined fields and those printed again unchanged, as scalarset fields are
    field, value = line.replace(" ", "").rsplit(":", 1)
    if value == "Undefined":
        seen.pop(field, None)
        continue
    if seen.get(field) == value:
        continue
    seen[field] = value
    current.append(field + ":" + value)

# print one line per rule, changed fields only
print("error:", error)
for number, step in enumerate(steps):
    print("%3d %s | %s" % (number, step[0], " ".join(step[1:])))
if not steps:
    sys.exit("no trace found in " + sys.argv[1])
