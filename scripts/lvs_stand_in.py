#!/usr/bin/env python3
import argparse
import os
import resource
import subprocess
import sys
import time
from pathlib import Path

TOP = "tbd"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(reason):
    print(f"LVS STAND-IN FAIL {reason}", flush=True)
    sys.exit(1)


def run(command, log, limit):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[1]).name} passed its time limit of {limit} s (log {log})")
        except OSError as error:
            fail(f"cannot start {command[0]} ({error})")
    if done.returncode != 0:
        fail(f"{Path(command[1]).name} stopped with exit {done.returncode} (log {log})")


def mismatches(report):
    """Circuits and nets that the comparison did not match, from the LVS database."""
    import klayout.db as db
    lvs = db.LayoutVsSchematic()
    lvs.read(str(report))
    xref = lvs.xref()
    status = db.NetlistCrossReference
    good = (status.Match, status.MatchWithWarning)
    circuits, nets = [], []
    for pair in xref.each_circuit_pair():
        if pair.status() in good:
            continue
        layout, schematic = pair.first(), pair.second()
        circuits.append(f"{(layout or schematic).name} ({pair.status()})")
        for net in xref.each_net_pair(pair):
            if net.status() not in good:
                names = [side.expanded_name() if side else "-" for side in (net.first(), net.second())]
                nets.append("/".join(names))
    if xref.circuit_count() == 0:
        raise ValueError("no circuit pairs")
    return circuits, nets


parser = argparse.ArgumentParser(description="LVS of the routed layout with the kit's KLayout deck")
parser.add_argument("gds")
parser.add_argument("odb")
parser.add_argument("work")
parser.add_argument("--time-limit", type=int, default=4 * 3600, help="seconds for the comparison")
arguments = parser.parse_args()

# INPUTS
kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2"
deck = kit / "libs.tech/klayout/tech/lvs/run_lvs.py"
cells = kit / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"
sram_gds = kit / f"libs.ref/sg13g2_sram/gds/{SRAM}.gds"
for path in (Path(arguments.gds), Path(arguments.odb), deck, cells, sram_gds):
    if not path.is_file():
        fail(f"missing {path}")
work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)
start = time.time()

# MACRO REFERENCE
# The kit's schematic of the macro does not match the kit's layout of it under this deck
# (two of its leaf cells differ), so the macro's reference netlist is extracted by the same
# deck from the kit's own GDS. The macro in the routed layout must then match that layout
# device for device, and every top-level connection to its pins is compared.
sram_run = work / "sram"
run([sys.executable, str(deck), f"--layout={sram_gds}", f"--topcell={SRAM}", "--run_mode=deep",
     "--net_only", f"--run_dir={sram_run}"], work / "sram.log", 1800)
sram_netlist = sram_run / f"{SRAM}_extracted.cir"
if not sram_netlist.is_file():
    fail(f"no macro netlist {sram_netlist}")

# SCHEMATIC
# Antenna diodes and fill cells are only in the database, so the netlist is written from it.
netlist = work / f"{TOP}.cdl"
commands = (f"read_db {Path(arguments.odb).resolve()}\n"
            f"write_cdl -include_fillers -masters {{{cells} {sram_netlist}}} {netlist}\n")
with open(work / "write_cdl.log", "w") as out:
    written = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1"], input=commands,
                             text=True, stdout=out, stderr=subprocess.STDOUT)
if written.returncode != 0 or not netlist.is_file():
    fail(f"openroad could not write {netlist} (log {work / 'write_cdl.log'})")
schematic = work / f"{TOP}_schematic.cdl"
schematic.write_text(f"* {TOP} against the kit's cell and macro netlists\n"
                     f".INCLUDE \"{cells}\"\n.INCLUDE \"{sram_netlist}\"\n.INCLUDE \"{netlist}\"\n.END\n")

# COMPARISON
lvs_run = work / "lvs"
run([sys.executable, str(deck), f"--layout={Path(arguments.gds).resolve()}", f"--netlist={schematic}",
     f"--topcell={TOP}", "--run_mode=deep", f"--run_dir={lvs_run}"], work / "lvs.log", arguments.time_limit)
name = Path(arguments.gds).name.split(".")[0]
report = lvs_run / f"{name}.lvsdb"
deck_log = lvs_run / f"{name}.log"
if not report.is_file() or not deck_log.is_file():
    fail(f"no report {report} or log {deck_log}")
text = deck_log.read_text(errors="replace")
matched = "Congratulations! Netlists match." in text
unmatched = "ERROR : Netlists don't match" in text
try:
    circuits, nets = mismatches(report)
except Exception as error:
    fail(f"cannot read {report} ({error})")

# VERDICT
memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
print(f"lvs_stand_in: {time.time() - start:.0f} s, peak memory {memory:.1f} GB, report {report}")
for circuit in circuits:
    print(f"  circuit not matched: {circuit}")
for net in nets[:20]:
    print(f"  net not matched (layout/schematic): {net}")
if matched and not unmatched and not circuits:
    print("LVS STAND-IN PASS")
    sys.exit(0)
if unmatched and circuits:
    first = f", first net {nets[0]}" if nets else ""
    fail(f"netlists don't match: {len(circuits)} circuits, {len(nets)} nets{first}")
fail(f"undecided result in {deck_log}")
