#!/usr/bin/env python3
"""Sign-off's per-instance power summed by the kinds and units of make power-breakdown."""
import sys
from pathlib import Path


def fail(text):
    print(f"signoff_power_by_kind FAIL: {text}")
    sys.exit(1)


def rows(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    if len(lines) < 2:
        fail(f"{path} holds no instance")
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


if len(sys.argv) != 3:
    fail("usage: signoff_power_by_kind.py SIGNOFF_INSTANCES_TSV BREAKDOWN_INSTANCES_TSV")

classes = {row["instance"]: (row["kind"], row["unit"]) for row in rows(sys.argv[2])}
kinds = {}
units = {}
total = 0.0
for row in rows(sys.argv[1]):
    if row["instance"] not in classes:
        fail(f"{row['instance']} is not in the breakdown, so the two come from different databases")
    kind, unit = classes[row["instance"]]
    power = float(row["total_w"]) * 1e3
    kinds[kind] = kinds.get(kind, 0.0) + power
    units[unit] = units.get(unit, 0.0) + power
    total += power

print(f"total {total:.2f} mW")
for title, groups in (("KIND", kinds), ("UNIT", units)):
    print(title)
    for name in sorted(groups, key=lambda key: -groups[key]):
        print(f"  {name:20s} {groups[name]:8.2f}")
