#!/usr/bin/env python3
"""Small layouts for the strict antenna check (scripts/antenna_strict.py).

    antenna_cases.py OUTDIR

Each case is one gate (0.25 um2 of GatPoly over Activ) whose poly runs to a contact and up
through Metal1 and Metal2 to a Metal3 plate of 2,000 um2 (a ratio of 8,000 on Metal3):

  bare.gds   no diode: over the limit in the kit's deck too;
  late.gds   a diode of 1 um2 joined to the plate only through Metal4, so it does not protect
             the gate while Metal3 is etched: the kit's deck counts it, the strict check must not;
  early.gds  the same diode joined to the gate's Metal1: the strict check must pass it;
  stands.gds no diode and a plate of 100 x 0.53 um (a cumulative 213 on Metal3), which the
             check lets stand at its allowance of 220;
  over.gds   no diode and a plate of 100 x 0.58 um (233 on Metal3), which it must fail.
"""

import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
    "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
}


def build(kind, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tbd")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, left, bottom, right, top_edge):
        top.shapes(index[name]).insert(db.DBox(left, bottom, right, top_edge))

    # the gate, and its poly up to a contact stack at y = 2.5 um
    box("Activ", 0.0, 0.0, 0.5, 0.5)
    box("GatPoly", 0.0, -0.2, 0.5, 3.0)
    box("Cont", 0.17, 2.5, 0.33, 2.66)
    box("Metal1", 0.0, 2.4, 0.5, 2.76)
    box("Via1", 0.16, 2.48, 0.35, 2.67)
    box("Metal2", 0.0, 2.4, 0.5, 2.76)
    box("Via2", 0.16, 2.48, 0.35, 2.67)
    # the plate: 100 x 20 um of Metal3, or narrower near the allowance
    width = {"stands": 0.53, "over": 0.58}.get(kind, 20.0)
    box("Metal3", 0.0, 2.4, 100.0, 2.4 + width)
    if kind in ("late", "early"):
        # a diode: 1 um2 of N+ Activ with a contact, 10 um west of the gate
        box("Activ", -10.0, 2.0, -9.0, 3.0)
        box("Cont", -9.58, 2.42, -9.42, 2.58)
        box("Metal1", -9.7, 2.3, -9.3, 2.7)
    if kind == "early":
        # joined to the gate's Metal1
        box("Metal1", -9.7, 2.4, 0.5, 2.7)
    if kind == "late":
        # up to its own Metal3 pad, then over Metal4 onto the plate
        box("Via1", -9.6, 2.4, -9.41, 2.59)
        box("Metal2", -9.7, 2.3, -9.3, 2.7)
        box("Via2", -9.6, 2.4, -9.41, 2.59)
        box("Metal3", -9.7, 2.3, -9.3, 2.7)
        box("Via3", -9.6, 2.4, -9.41, 2.59)
        box("Metal4", -9.7, 2.3, 5.0, 2.8)
        box("Via3", 4.0, 2.45, 4.19, 2.64)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    os.makedirs(sys.argv[1], exist_ok=True)
    for kind in ("bare", "late", "early", "stands", "over"):
        build(kind, os.path.join(sys.argv[1], f"{kind}.gds"))


if __name__ == "__main__":
    main()
