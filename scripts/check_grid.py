#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# pdngen's fill on via-stack landings, which may sit on any layer
PATCH_UM = 5.0
MARK = "GRID| "
USAGE = "usage: check_grid.py DATABASE.odb|DATABASE.def [SPEC.rst]"


class Unread(Exception):
    pass


def section(path, title):
    """The text of one section of a reStructuredText file, headings below it included."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unread(f"cannot read {path} ({error})")
    underline = re.compile(r"^([=\-~^+*#])\1{2,}\s*$")
    for start, line in enumerate(lines[:-1]):
        if line.strip() == title and underline.match(lines[start + 1]):
            level = lines[start + 1][0]
            body = []
            for index in range(start + 2, len(lines)):
                if index + 1 < len(lines) and underline.match(lines[index + 1]) and lines[index + 1][0] == level \
                        and lines[index].strip():
                    break
                body.append(lines[index])
            return "\n".join(body)
    raise Unread(f"{path} has no section '{title}'")


def read_taps(path):
    """Layer, supply layers and the taps (edge, fraction, net) as the specification's power grid gives them."""
    text = " ".join(section(path, "Power grid").split())
    layer = re.search(r"supply pins are \w+ taps on (\w+)", text)
    if not layer:
        raise Unread(f"{path}, Power grid: the layer of the taps is not stated as 'taps on LAYER'")
    lists = re.findall(r"((?:VDD|VSS)(?:\s*,\s*(?:and\s+)?(?:VDD|VSS))*)\s+on the (north|south) edge", text)
    places = re.search(r"at ((?:\d+/\d+)(?:\s*(?:,|,?\s*and)\s*\d+/\d+)*) of the width", text)
    if len(lists) != 2 or not places:
        raise Unread(f"{path}, Power grid: the tap order by edge and the fractions of the width are not read")
    fractions = [Fraction(value) for value in re.findall(r"\d+/\d+", places.group(1))]
    taps = []
    for names, edge in lists:
        nets = re.findall(r"VDD|VSS", names)
        if len(nets) != len(fractions):
            raise Unread(f"{path}, Power grid: {len(nets)} taps on the {edge} edge for {len(fractions)} places")
        taps += [(edge, fraction, net) for fraction, net in zip(fractions, nets)]
    first = text.split(". ")[0]
    grid_layers = set(re.findall(r"\b((?:Top)?Metal\d) (?:follow-pin|straps|vertical|horizontal)\b", first))
    followpin = set(re.findall(r"\b((?:Top)?Metal\d) follow-pin", first))
    directions = dict(re.findall(r"\b((?:Top)?Metal\d) (vertical|horizontal)\b", first))
    if not grid_layers:
        raise Unread(f"{path}, Power grid: the first sentence names no grid layer")
    return layer.group(1), grid_layers, followpin, directions, taps


def fail(text):
    print(f"{MARK}check_grid FAIL: {text}", flush=True)
    sys.exit(1)


# OUTSIDE OPENROAD
# The database is read in openroad's Python, and only the marked lines of that run are shown.
if __name__ == "__main__" and os.environ.get("CHECK_GRID_INSIDE") != "1":
    if len(sys.argv) not in (2, 3):
        print(f"check_grid FAIL: {USAGE}")
        sys.exit(1)
    try:
        run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
                              str(Path(__file__).resolve()), *sys.argv[1:]],
                             env=dict(os.environ, CHECK_GRID_INSIDE="1"), capture_output=True, text=True)
    except OSError as error:
        print(f"check_grid FAIL: openroad cannot start ({error})")
        sys.exit(1)
    shown = [line[len(MARK):] for line in run.stdout.splitlines() if line.startswith(MARK)]
    for line in shown:
        print(line)
    if not shown or not shown[-1].startswith("check_grid "):
        last = (run.stderr.strip().splitlines() or run.stdout.strip().splitlines() or ["no output"])[-1]
        print(f"check_grid FAIL: openroad stopped (exit {run.returncode}): {last}")
        sys.exit(1)
    sys.exit(0 if run.returncode == 0 and shown[-1].startswith("check_grid PASS") else 1)

if __name__ == "__main__":
    # INSIDE OPENROAD
    from openroad import Design, Tech

    database = sys.argv[1]
    spec = sys.argv[2] if len(sys.argv) == 3 else ROOT / "doc" / "spec.rst"
    try:
        tap_layer, grid_layers, followpin, directions, taps = read_taps(spec)
    except Unread as error:
        fail(str(error))

    tech = Tech()
    if not Path(database).is_file():
        fail(f"missing {database}")
    if database.endswith(".def"):
        flow = Path(os.environ.get("FLOW_HOME", ""))
        pdk = Path(os.environ.get("PDK_ROOT", ""))
        for lef in (flow / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
                    flow / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
                    pdk / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"):
            if not lef.is_file():
                fail(f"missing {lef}")
            tech.readLef(str(lef))
    design = Design(tech)
    if database.endswith(".def"):
        design.readDef(database)
    else:
        design.readDb(database)
    block = design.getBlock()
    if block is None:
        fail(f"{database} holds no design")
    units = block.getDefUnits()
    die = block.getDieArea()
    problems = []

    # GRID LAYERS
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        fail("no supply net")
    strap_widths = Counter()
    shapes = 0
    patches = 0
    for net in supplies:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                shapes += 1
                layer = box.getTechLayer().getName()
                kind = box.getWireShapeType()
                where = f"{net.getName()} {layer} {kind} at {box.xMin() / units:.2f},{box.yMin() / units:.2f}"
                if kind == "DRCFILL" and max(box.getDX(), box.getDY()) <= PATCH_UM * units:
                    patches += 1
                elif layer not in grid_layers:
                    problems.append(f"{where}: the grid is on {', '.join(sorted(grid_layers))} only")
                elif layer in followpin and kind != "FOLLOWPIN":
                    problems.append(f"{where}: {layer} holds follow-pin rails only")
                elif kind == "STRIPE" and layer in directions:
                    upright = box.getDY() > box.getDX()
                    if upright != (directions[layer] == "vertical"):
                        problems.append(f"{where}: {layer} straps run {directions[layer]}")
                if layer == tap_layer and kind == "STRIPE":
                    strap_widths[min(box.getDX(), box.getDY())] += 1
    if not shapes:
        fail("the supply nets have no special wires")
    if not strap_widths:
        fail(f"no {tap_layer} strap to take the strap width from")
    strap = strap_widths.most_common(1)[0][0] / units
    print(f"{MARK}grid on {', '.join(sorted(grid_layers))}, {shapes} supply shapes ({patches} via-stack fill patches), "
          f"{tap_layer} straps {strap:g} um")

    # SUPPLY TAPS
    expected = {(edge, fraction): net for edge, fraction, net in taps}
    found = {}
    for net in supplies:
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    centre = (box.xMin() + box.xMax()) / 2
                    edge = "north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin() else None
                    where = f"{net.getName()} pin {port.getName()} on {layer} at " \
                            f"{(centre - die.xMin()) / units:.2f} um"
                    if layer != tap_layer:
                        problems.append(f"{where}: supply pins are on {tap_layer} only")
                        continue
                    if edge is None:
                        problems.append(f"{where}: on neither the north nor the south edge")
                        continue
                    place = min((key for key in expected if key[0] == edge),
                                key=lambda key: abs(centre - die.xMin() - float(key[1]) * die.dx()))
                    offset = abs(centre - die.xMin() - float(place[1]) * die.dx()) / units
                    if offset > strap:
                        problems.append(f"{where}: {offset:.2f} um from the nearest tap place, "
                                        f"more than one strap ({strap:g} um)")
                        continue
                    if place in found:
                        problems.append(f"{where}: a second pin at {edge} {place[1]}")
                        continue
                    found[place] = net.getName()
                    if net.getName() != expected[place]:
                        problems.append(f"{where}: the tap at {edge} {place[1]} is {expected[place]}")
    for place in sorted(expected):
        if place not in found:
            problems.append(f"no {expected[place]} tap at {place[0]} {place[1]} of the width")
    print(f"{MARK}{len(found)} of {len(expected)} supply taps in place on {tap_layer}")

    # VERDICT
    if problems:
        for problem in problems[:10]:
            print(f"{MARK}  {problem}")
        fail(f"{problems[0]} ({len(problems)} in all)")
    print(f"{MARK}check_grid PASS: {len(found)} taps on {tap_layer} as specified and no other supply pin, "
          f"grid on {', '.join(sorted(grid_layers))}")
