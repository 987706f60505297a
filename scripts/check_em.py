#!/usr/bin/env python3
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

MARGIN = 1.25
SHARE = 0.70
TILE_UM = 20.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
MARK = "EM| "
USAGE = "usage: check_em.py DATABASE.odb|DATABASE.def CURRENTS.csv|IR_FOLDER ..."


def fail(text):
    print(f"{MARK}check_em FAIL: {text}", flush=True)
    sys.exit(1)


def tech_lef():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set, so the technology LEF cannot be found")
    return Path(flow) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        body = re.sub(r"#.*", "", body)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT") or not density:
            continue
        try:
            limits[name] = (kind.group(1), float(density.group(1)))
        except ValueError:
            fail(f"{path}: DCCURRENTDENSITY of {name} is a table ({density.group(1).strip()[:40]}), which is not read")
    if not limits:
        fail(f"{path} gives no DCCURRENTDENSITY")
    if re.search(r"^[^#]*\bTEMPERATURE\b", text, re.M):
        fail(f"{path} gives limits by temperature, which are not read")
    return limits


def current_files(arguments):
    files = []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            found = sorted(path.glob("*.current.csv"))
            if not found:
                fail(f"{path} holds no *.current.csv")
            files += found
        elif path.is_file():
            files.append(path)
        else:
            fail(f"missing {path}")
    return files


# OUTSIDE OPENROAD
# The database is read in openroad's Python, and only the marked lines of that run are shown.
if os.environ.get("CHECK_EM_INSIDE") != "1":
    if len(sys.argv) < 3:
        print(f"check_em FAIL: {USAGE}")
        sys.exit(1)
    try:
        run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
                              str(Path(__file__).resolve()), *sys.argv[1:]],
                             env=dict(os.environ, CHECK_EM_INSIDE="1"), capture_output=True, text=True)
    except OSError as error:
        print(f"check_em FAIL: openroad cannot start ({error})")
        sys.exit(1)
    shown = [line[len(MARK):] for line in run.stdout.splitlines() if line.startswith(MARK)]
    for line in shown:
        print(line)
    if not shown or not shown[-1].startswith("check_em "):
        last = (run.stderr.strip().splitlines() or run.stdout.strip().splitlines() or ["no output"])[-1]
        print(f"check_em FAIL: openroad stopped (exit {run.returncode}): {last}")
        sys.exit(1)
    sys.exit(0 if run.returncode == 0 and shown[-1].startswith("check_em PASS") else 1)

# INSIDE OPENROAD
from openroad import Design, Tech  # noqa: E402

database, *current_arguments = sys.argv[1:]
limits = read_limits(tech_lef())
files = current_files(current_arguments)

tech = Tech()
if database.endswith(".def"):
    flow = Path(os.environ.get("FLOW_HOME", ""))
    pdk = Path(os.environ.get("PDK_ROOT", ""))
    lefs = [tech_lef(), flow / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
            pdk / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
    for lef in lefs:
        if not lef.is_file():
            fail(f"missing {lef}")
        tech.readLef(str(lef))
design = Design(tech)
if not Path(database).is_file():
    fail(f"missing {database}")
if database.endswith(".def"):
    design.readDef(database)
else:
    design.readDb(database)
block = design.getBlock()
if block is None:
    fail(f"{database} holds no design")
units = block.getDefUnits()


# SHAPES OF EACH SUPPLY NET
class Shapes:
    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, layer, box, item):
        tile = round(TILE_UM * units)
        for column in range(box[0] // tile, box[2] // tile + 1):
            for row in range(box[1] // tile, box[3] // tile + 1):
                self.tiles[layer, column, row].append((box, item))

    def around(self, layer, x, y):
        tile = round(TILE_UM * units)
        return self.tiles.get((layer, x // tile, y // tile), [])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def supply_shapes(net):
    wires, vias, cells = Shapes(), Shapes(), Shapes()
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            metals, cuts, cut_layer = [], 0, None
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                absolute = (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                if layer.getType() == "CUT":
                    cuts += 1
                    cut_layer = layer.getName()
                else:
                    metals.append((layer.getName(), absolute))
            for layer, absolute in metals:
                wires.add(layer, absolute, None)
            if cuts and len(metals) >= 2:
                pair = tuple(sorted(layer for layer, _ in metals[:2]))
                area = (min(b[0] for _, b in metals), min(b[1] for _, b in metals),
                        max(b[2] for _, b in metals), max(b[3] for _, b in metals))
                vias.add(pair, area, {"cuts": cuts, "layer": cut_layer, "at": (x, y), "amperes": 0.0})
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                wires.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)
    # Macro supply pins carry grid current. A cell's own pin only feeds that cell, so it is not judged.
    for terminal in net.getITerms():
        instance = terminal.getInst()
        for pin in terminal.getMTerm().getMPins():
            for shape in pin.getGeometry():
                if shape.getTechLayer() is None or shape.getTechLayer().getType() != "ROUTING":
                    continue
                if instance.getMaster().isBlock():
                    wires.add(shape.getTechLayer().getName(), placed(instance, shape), "macro pins")
                else:
                    cells.add(shape.getTechLayer().getName(), placed(instance, shape), None)
    return wires, vias, cells


# x and y of a master's point after each orientation, before the shift to the instance
TURNS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
         "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0)}


def placed(instance, shape):
    """A master's shape where the instance puts it (odb's own transform is not callable from Python here)."""
    a, b, c, d = TURNS[instance.getOrient()]
    master = instance.getMaster()

    def turn(x, y):
        return a * x + b * y, c * x + d * y

    corners = [turn(x, y) for x in (0, master.getWidth()) for y in (0, master.getHeight())]
    outline = instance.getBBox()
    shift_x = outline.xMin() - min(x for x, _ in corners)
    shift_y = outline.yMin() - min(y for _, y in corners)
    points = [turn(x, y) for x in (shape.xMin(), shape.xMax()) for y in (shape.yMin(), shape.yMax())]
    return (min(x for x, _ in points) + shift_x, min(y for _, y in points) + shift_y,
            max(x for x, _ in points) + shift_x, max(y for _, y in points) + shift_y)


def net_for(path):
    stem = path.name[:-len(".current.csv")] if path.name.endswith(".current.csv") else path.stem
    for net in block.getNets():
        if re.sub(r"[^\w.!-]", "_", net.getName()) == stem:
            return net
    fail(f"{path.name} names no net of {database}")


# SEGMENTS
worst = {}
taps = []
segments = 0
in_cells = 0
lost = []
nets_read = set()

for path in files:
    net = net_for(path)
    nets_read.add(net.getName())
    wires, vias, cells = supply_shapes(net)
    net_vias = []
    # the net's pins are its taps: a tap's current is that of the segments that leave its pin
    net_taps = [{"net": net.getName(), "layer": box.getTechLayer().getName(),
                 "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "amperes": 0.0}
                for port in net.getBTerms() for pin in port.getBPins() for box in pin.getBoxes()]
    if not net_taps:
        fail(f"{net.getName()} has no pins, so no tap feeds it")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [column.strip() for column in header] != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                first, second = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = (round(float(row[i]) * units) for i in (1, 2, 4, 5))
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unread line {','.join(row)[:80]}")
            segments += 1
            for tap in net_taps:
                if (first == tap["layer"] and inside((x0, y0), tap["box"])) != \
                        (second == tap["layer"] and inside((x1, y1), tap["box"])):
                    tap["amperes"] += amperes
            if first == second:
                if first not in limits:
                    fail(f"{path}:{number}: {first} has no DCCURRENTDENSITY in the LEF")
                middle = ((x0 + x1) // 2, (y0 + y1) // 2)
                widths, owners = [], set()
                for box, owner in wires.around(first, *middle):
                    if inside((x0, y0), box) and inside((x1, y1), box):
                        dx, dy = box[2] - box[0], box[3] - box[1]
                        widths.append(dy if y0 == y1 and x0 != x1 else dx if x0 == x1 and y0 != y1 else min(dx, dy))
                        owners.add(owner)
                if not widths:
                    if any(inside((x0, y0), box) or inside((x1, y1), box)
                           for box, _ in cells.around(first, x0, y0) + cells.around(first, x1, y1)):
                        in_cells += 1
                    else:
                        lost.append(f"{path.name}:{number} {first}")
                    continue
                width_um = max(widths) / units
                ratio = MARGIN * amperes * 1e3 / (limits[first][1] * width_um)
                where = f"{x0 / units:.2f},{y0 / units:.2f} to {x1 / units:.2f},{y1 / units:.2f}, {width_um:g} um wide"
                key = first if None in owners else f"{first} (macro pins)"
                if ratio > worst.get(key, (-1,))[0]:
                    worst[key] = (ratio, where, net.getName(), amperes)
            else:
                pair = tuple(sorted((first, second)))
                # The solver joins a via to nearby nodes of both layers, which need not lie inside it.
                # A via counts when it meets the box spanned by the two nodes, those with more nodes inside first.
                span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                middle = ((x0 + x1) // 2, (y0 + y1) // 2)
                found = {}
                for box, item in vias.around(pair, x0, y0) + vias.around(pair, x1, y1) + vias.around(pair, *middle):
                    if box[0] <= span[2] and span[0] <= box[2] and box[1] <= span[3] and span[1] <= box[3]:
                        ends = inside((x0, y0), box) + inside((x1, y1), box)
                        distance = abs(item["at"][0] - middle[0]) + abs(item["at"][1] - middle[1])
                        found[id(item)] = ((-ends, distance, item["cuts"]), item)
                if not found:
                    lost.append(f"{path.name}:{number} {first}-{second}")
                    continue
                via = min(found.values(), key=lambda entry: entry[0])[1]
                via["amperes"] += amperes
                net_vias.append(via)
    for tap in net_taps:
        if tap["amperes"] <= 0:
            fail(f"no current leaves the {net.getName()} tap at {tap['box'][0] / units:.2f},{tap['box'][1] / units:.2f}")
    taps += net_taps
    for via in net_vias:
        layer = via["layer"]
        if layer not in limits:
            fail(f"{layer} has no DCCURRENTDENSITY in the LEF")
        ratio = MARGIN * via["amperes"] * 1e3 / (limits[layer][1] * via["cuts"])
        where = f"{via['at'][0] / units:.2f},{via['at'][1] / units:.2f}, {via['cuts']} cuts"
        if ratio > worst.get(layer, (-1,))[0]:
            worst[layer] = (ratio, where, net.getName(), via["amperes"])

# VERDICT
supplies = {net.getName() for net in block.getNets()
            if net.getSigType() in ("POWER", "GROUND") and net.getSWires()}
if supplies - nets_read:
    fail(f"no currents for {', '.join(sorted(supplies - nets_read))}")
if lost:
    fail(f"{len(lost)} segments lie on no shape of their net, first {lost[0]}")
if not segments:
    fail("the current files hold no segment")

print(f"{MARK}limits: DCCURRENTDENSITY AVERAGE of {tech_lef().name}, per um of width and per cut; "
      "the LEF names no temperature, so its figures are taken as the 125 C limits")
order = {layer.getName(): layer.getNumber() for layer in tech.getDB().getTech().getLayers()}
for tap in sorted(taps, key=lambda tap: (tap["net"], tap["box"][1], tap["box"][0])):
    box = tap["box"]
    print(f"{MARK}tap {tap['net']:4s} {tap['layer']} x {box[0] / units:8.2f} to {box[2] / units:8.2f}, "
          f"y {box[1] / units:8.2f} to {box[3] / units:8.2f} um: {1e3 * tap['amperes']:7.2f} mA "
          f"({1e3 * MARGIN * tap['amperes']:.2f} mA at {MARGIN} times)")
for net_name in sorted(nets_read):
    print(f"{MARK}{net_name}: {1e3 * sum(t['amperes'] for t in taps if t['net'] == net_name):.2f} mA from its taps")
over = []
for key in sorted(worst, key=lambda name: (order.get(name.split()[0], 0), name)):
    ratio, where, net_name, amperes = worst[key]
    kind, limit = limits[key.split()[0]]
    unit = "mA/um" if kind == "ROUTING" else "mA/cut"
    print(f"{MARK}{key:20s} {100 * ratio:7.2f}% of {limit:g} {unit}  {net_name} {1e3 * MARGIN * amperes:7.3f} mA at {where}")
    if ratio > SHARE:
        over.append((ratio, key))

summary = f"{segments - in_cells:,} grid segments ({in_cells:,} into cell pins not judged) of {', '.join(sorted(nets_read))} at {MARGIN} times the current"
if over:
    ratio, layer = max(over)
    fail(f"{layer} reaches {100 * ratio:.1f}% of the LEF limit, above {100 * SHARE:.0f}% ({summary})")
ratio, layer = max((entry[0], name) for name, entry in worst.items())
print(f"{MARK}check_em PASS: worst {layer} at {100 * ratio:.1f}% of the LEF limit, "
      f"within {100 * SHARE:.0f}% ({summary})")
