#!/usr/bin/env python3
"""Measured figures of the sample bus, the traceback step and the lane supply from a sign-off folder."""
import csv
import re
import sys
from pathlib import Path

MARK = "risk_figures "
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


class Unread(Exception):
    pass


def fail(text):
    print(f"{MARK}FAIL: {text}", flush=True)
    sys.exit(2)


# SLACK ROWS
def read_slacks(path):
    if not path.is_file():
        raise Unread(f"cannot read {path}")
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Unread(f"{path}:{number}: unread slack row")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Unread(f"{path}:{number}: slack '{fields[4]}' is not a number")
            rows.append((fields[2], slack, fields[5], fields[6]))
    if not rows:
        raise Unread(f"{path} has no slack rows")
    return rows


def worst(rows, kind, start, end):
    chosen = [row for row in rows if row[0] == kind and re.search(start, row[3]) and re.search(end, row[2])]
    if not chosen:
        raise Unread(f"no {kind} path from /{start}/ to /{end}/")
    row = min(chosen, key=lambda item: item[1])
    return row[1], len(chosen), row[3], row[2]


# PATH GROUPS
# (name, start pattern, end pattern, setup kind, hold kind), scan data pins left out
GROUPS = [
    ("sample bus in", r"^smp_in\[", r"^u_sample_west/.*/D$", "setup", "hold"),
    ("sample bus across", r"^u_sample_west/", r"^u_sample_east/.*/D$", "setup", "hold"),
    ("sample bus out", r"^u_sample_east/", r"^smp_out\[", "output setup", "output hold"),
    ("traceback step, backpointer read", r"^u_bp_store/", r"^u_traceback/.*/D$", "setup", "hold"),
    ("traceback step, backpointer address", r"^u_traceback/", r"^u_bp_store/", "setup", "hold"),
]


# DROP BY REGION
def read_drop(folder, net):
    log = folder / f"{net}.log"
    table = folder / f"{net}.voltage.csv"
    if not log.is_file() or not table.is_file():
        raise Unread(f"cannot read {log} and {table}")
    supply = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text())
    if not supply:
        raise Unread(f"{log} gives no supply voltage")
    supply = float(supply.group(1))
    lane = field = 0.0
    lane_name = field_name = ""
    with open(table) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            raise Unread(f"{table}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                voltage = float(row[-1])
            except (ValueError, IndexError):
                raise Unread(f"{table}:{number}: unread line")
            drop = supply - voltage if net == "VDD" else voltage
            if drop > field:
                field, field_name = drop, row[0]
            if row[0].replace("\\", "").startswith("gen_lane[") and drop > lane:
                lane, lane_name = drop, row[0]
    if not lane_name:
        raise Unread(f"{table} holds no lane instance")
    return supply, field, field_name, lane, lane_name


def main():
    if len(sys.argv) != 2:
        fail("usage: risk_figures.py SIGNOFF_FOLDER")
    folder = Path(sys.argv[1])
    try:
        slow = read_slacks(folder / "timing" / "func" / SLOW / "sta.tsv")
        fast = read_slacks(folder / "timing" / "func" / FAST / "sta.tsv")
        lines = []
        for name, start, end, setup_kind, hold_kind in GROUPS:
            setup = worst(slow, setup_kind, start, end)
            # one row for each endpoint, so hold is taken at the group's endpoints from any start
            hold = worst(fast, hold_kind, "", end)
            lines.append(f"{name}: setup {setup[0]:.3f} ns at {SLOW} over {setup[1]} paths "
                         f"({setup[2]} to {setup[3]}), hold at its endpoints {hold[0]:.3f} ns at {FAST} ({hold[2]} to {hold[3]})")
        supply = None
        for net in ("VDD", "VSS"):
            level, field, field_name, lane, lane_name = read_drop(folder / "ir", net)
            supply = supply or level
            lines.append(f"{net} drop: lanes {lane * 1000:.2f} mV ({100 * lane / supply:.2f}%, {lane_name}), "
                         f"whole block {field * 1000:.2f} mV ({100 * field / supply:.2f}%, {field_name})")
    except Unread as error:
        fail(str(error))
    for line in lines:
        print(MARK + line)
    print(f"{MARK}DONE: {folder}")


if __name__ == "__main__":
    main()
