#!/usr/bin/env python3
"""Antenna check of a layout that counts a driver or a diode only from the metal that joins it.

    antenna_strict.py GDS TOPCELL OUTDIR [--threads N] [--timeout SECONDS] [--stand RATIO]

The kit's KLayout antenna deck gives a gate its diode protection when any diffusion joins its
net on any layer (Ant.e, limit 20,000, against Ant.b's 200 without a diode), so a gate whose
driver is joined only on a higher metal passes there, although its lower metals are etched
while it is still unprotected. This check builds a copy of the deck in OUTDIR/strict.drc with
three edits, so that the metal of a layer counts towards a gate's cumulative ratio unless a
diffusion (a driver or a diode) of more than 0.16 um2 joins the gate on that layer or below:

  - the deck's diode flag is always 0, so every gate is judged against Ant.b (200), Ant.d;
  - each layer's net evaluation also reads the diffusion layer;
  - a layer's ratio is 0 on a net where that diffusion is joined.

It runs the copy on the GDS with the macros' layouts in it, so the metal and the gates inside
the SRAMs count, reads the report (OUTDIR/antenna.lyrdb) and prints each gate that it flags.
The measure is read with an allowance of 10% on the cumulative metal ratio: a gate whose only
items are cumulative metal ratios (Ant.b) of at most --stand (220, against the limit of 200)
stands. It is printed as standing, with its ratio, and does not fail the check. The check
fails on any other gate, and if KLayout fails or times out, if an edit does not apply, or if
the report is missing or cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

TAG = "antenna_strict"

# the cumulative ratio that each metal rule of the deck judges
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"{TAG} FAIL: {message}")
    sys.exit(1)


def deck_dir():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    return os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")


def edit_line(line, old, new):
    """sed's s/old/new/ on one line: the first occurrence only; returns (line, hits)."""
    index = line.find(old)
    if index < 0:
        return line, 0
    return line[:index] + new.replace("&", old) + line[index + len(old):], 1


def strict_deck(source, script_dir):
    """The deck's text with the edits, or a failure if any does not apply exactly once."""
    edits = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
        ("area(#{var})", "area(d) > 0.16 ? 0 : &"),
    ]
    hits = [0] * len(edits)
    script_hits = 0
    lines = []
    for line in source.splitlines(keepends=True):
        for number, (old, new) in enumerate(edits):
            line, hit = edit_line(line, old, new)
            hits[number] += hit
        if re.match(r"^ *script_dir = ", line):
            line = f"script_dir = '{script_dir}'\n"
            script_hits += 1
        lines.append(line)
    for (old, _), hit in zip(edits, hits):
        if hit != 1:
            fail(f"the kit's antenna deck holds '{old}' {hit} times, not once: the edit does not apply")
    if script_hits != 1:
        fail(f"the kit's antenna deck sets script_dir {script_hits} times, not once")
    return "".join(lines)


def read_report(path):
    """{category: description}, [(category, cell, values)] from a KLayout report database."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        fail(f"{path} is not a KLayout report database (root {root.tag})")
    categories = {}

    def walk(node, prefix):
        for category in node.findall("category"):
            name = (category.findtext("name") or "").strip().strip("'")
            full = f"{prefix}.{name}" if prefix else name
            categories[full] = (category.findtext("description") or "").strip()
            sub = category.find("categories")
            if sub is not None:
                walk(sub, full)

    top = root.find("categories")
    if top is None:
        fail(f"{path} has no categories section")
    walk(top, "")
    items_node = root.find("items")
    if items_node is None:
        fail(f"{path} has no items section")
    items = []
    for item in items_node.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = [(value.text or "").strip() for value in item.iter("value")]
        items.append((category, cell, values))
    return categories, items


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no layout {args.gds}")
    decks = deck_dir()
    source_path = os.path.join(decks, "antenna.drc")
    try:
        with open(source_path) as handle:
            source = handle.read()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck: {error}")
    os.makedirs(args.outdir, exist_ok=True)
    deck = os.path.join(args.outdir, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(f"# generated by scripts/antenna_strict.py from {source_path}\n")
        handle.write(strict_deck(source, decks))
    report = os.path.join(args.outdir, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log_path = os.path.join(args.outdir, "klayout.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    print(f"{TAG}: {' '.join(command)}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except FileNotFoundError:
        fail("klayout is not installed")
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not finish in {args.timeout} s (log {log_path})")
    if result.returncode != 0:
        fail(f"KLayout exited with {result.returncode} (log {log_path})")
    with open(log_path) as log:
        text = log.read()
    if "ERROR" in text:
        fail(f"KLayout's log reports an error (log {log_path})")

    categories, items = read_report(report)
    for needed in ("Ant.b_Metal1", "Ant.b_Metal3", "Ant.b_TopMetal2", "Ant.d_Via1"):
        if needed not in categories:
            fail(f"{report} has no category {needed}: the deck did not run its rules")
    counts = {}
    gates = {}
    for category, cell, values in items:
        counts[category] = counts.get(category, 0) + 1
        shape = next((value for value in values if value.startswith("polygon:")), None)
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if shape is None or not ratios:
            fail(f"{report}: an item of {category} in {cell} has no gate or no ratios")
        entry = gates.setdefault((cell, shape), {"rules": [], "ratios": {}})
        entry["rules"].append(category)
        entry["ratios"].update(ratios)
    print(f"{TAG}: {len(items)} items on {len(gates)} gates, {len(categories)} categories ({report})")
    for category in sorted(counts):
        print(f"  {category}: {counts[category]}  ({categories.get(category, '')})")
    standing = []
    failing = []
    for (cell, shape), entry in gates.items():
        ratios = entry["ratios"]
        judged = []
        for rule in entry["rules"]:
            match = re.match(r"Ant\.b_(\w+)$", rule)
            if not match or match.group(1) not in METAL_SUMS or METAL_SUMS[match.group(1)] not in ratios:
                judged = None
                break
            judged.append(ratios[METAL_SUMS[match.group(1)]])
        worst = max(judged) if judged else max(ratios.values())
        line = f"gate {shape} in {cell}: {entry['rules'][0]} first, worst {worst:.1f}"
        if judged is not None and worst <= args.stand:
            standing.append((worst, line))
        else:
            failing.append((worst, line))
    for title, group in (("over the limit", failing), (f"standing (at most {args.stand:g})", standing)):
        if not group:
            continue
        print(f"{TAG}: {len(group)} gates {title}")
        for number, (_, line) in enumerate(sorted(group, reverse=True)):
            if number == 100:
                print(f"  ... {len(group) - number} more in {report}")
                break
            print(f"  {line}")
    if failing:
        fail(f"{len(failing)} gates over the antenna limits on {args.gds}"
             f" ({len(standing)} more stand at most {args.stand:g})")
    print(f"{TAG} PASS: no gate over the antenna limits on {args.gds}"
          f" ({len(standing)} stand at most {args.stand:g}: a cumulative metal ratio over 200)")


if __name__ == "__main__":
    main()
