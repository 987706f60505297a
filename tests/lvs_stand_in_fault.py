#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

import klayout.db as db

PORT = "map_valid"
METAL2 = (10, 0)
METAL2_PIN = (10, 2)
METAL2_LABEL = (10, 25)

if len(sys.argv) != 4:
    print("lvs_stand_in_fault FAIL: usage: lvs_stand_in_fault.py LAYOUT.gds DATABASE.odb WORK_DIR")
    sys.exit(1)
gds, odb, work = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]).resolve()
work.mkdir(parents=True, exist_ok=True)

# CUT COPY
# The port's Metal2 wire is cut 0.1 to 0.4 um outside its pin, so the label stays on a stub
# and the logic behind the port loses it. Only shapes overlapping the pin are cut, which
# keeps the neighbouring tracks whole.
layout = db.Layout()
layout.read(str(gds))
top = layout.cell("tbd")
metal, pin, label = (layout.find_layer(*layer) for layer in (METAL2, METAL2_PIN, METAL2_LABEL))
points = [shape.text.trans.disp for shape in top.shapes(label).each(db.Shapes.STexts)
          if shape.text_string == PORT]
pins = [shape.bbox() for shape in top.shapes(pin).each() if points and shape.bbox().contains(points[0])]
if not pins:
    print(f"lvs_stand_in_fault FAIL: no Metal2 pin labelled {PORT}")
    sys.exit(1)
wire_shapes = list(top.shapes(metal).each_overlapping(pins[0]))
wire = db.Region([shape.polygon for shape in wire_shapes])
gap = db.Region(pins[0].enlarged(400, 400)) - db.Region(pins[0].enlarged(100, 100))
cut = wire & gap
if cut.area() == 0:
    print(f"lvs_stand_in_fault FAIL: the wire of {PORT} does not leave its pin on Metal2")
    sys.exit(1)
for shape in wire_shapes:
    top.shapes(metal).erase(shape)
top.shapes(metal).insert(wire - cut)
cut_gds = work / "cut.gds"
layout.write(str(cut_gds))
print(f"cut {cut.area() / 1e6:.3f} um2 of Metal2 from the wire of {PORT} at {cut.bbox().to_dtype(layout.dbu)}")

# STAND-IN ON THE CUT COPY
stand_in = Path(__file__).resolve().parent.parent / "scripts" / "lvs_stand_in.py"
run = subprocess.run([sys.executable, str(stand_in), str(cut_gds), str(odb), str(work / "lvs")],
                     capture_output=True, text=True)
print(run.stdout, end="")
lines = run.stdout.splitlines()
verdict = lines[-1] if lines else ""
named = any("net not matched" in line and PORT in line for line in lines)
if run.returncode != 0 and verdict.startswith("LVS STAND-IN FAIL netlists don't match") and named:
    print(f"lvs_stand_in_fault PASS: the cut wire of {PORT} fails the stand-in as a net mismatch")
    sys.exit(0)
print(f"lvs_stand_in_fault FAIL: exit {run.returncode}, verdict '{verdict}', {PORT} named: {named}")
sys.exit(1)
