#!/usr/bin/env python3
# ============================================================================
# points.py
# Unproved points of a failed equivalence check
# ============================================================================

import json
import sys

with open(sys.argv[1]) as handle:
    report = json.load(handle)

print(f"verdict   {report.get('verdict')} (exit {report.get('exit_code')})")
print(f"why       {report.get('why') or report.get('claim') or '-'}")
for reason in report.get("reasons") or []:
    if isinstance(reason, dict):
        objects = ", ".join(str(item) for item in reason.get("objects") or [])
        print(f"reason    {reason.get('code')}: {reason.get('detail')} {objects}".rstrip())
    else:
        print(f"reason    {reason}")
print()

comparison = report.get("comparison") or {}
diagnosis = report.get("diagnosis") or {}

# Points proved different
for difference in comparison.get("differences") or []:
    print(f"differs   {difference.get('golden')}  frames {difference.get('frames')}")
for point in diagnosis.get("failing") or []:
    golden, candidate = point.get("values", ["?", "?"])
    print(f"differs   {point.get('golden')}  golden {golden} netlist {candidate}")
if diagnosis.get("failing_found"):
    print(f"differs   {diagnosis['failing_found']} points in all")

# Points left open
for point in diagnosis.get("open") or []:
    print(f"open      {point if isinstance(point, str) else json.dumps(point)}")
if diagnosis.get("undecided"):
    print(f"open      {diagnosis['undecided']} points undecided")
if report.get("hints"):
    print(f"hints     {report['hints'][:400]}")

# Registers without a partner
for register in diagnosis.get("unmatched") or []:
    print(f"unpaired  {register.get('design')} {register.get('register')} ({register.get('cause')})")

# Suspect cells
for suspect in diagnosis.get("suspects") or []:
    print(f"suspect   {suspect.get('cell')} ({suspect.get('type')}) net {suspect.get('net')}")
for note in diagnosis.get("notes") or []:
    print(f"note      {note}")
