#!/usr/bin/env python3
import csv
import heapq
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LANES = re.compile(r"gen_lane|u_line_buffer")
TILE_UM = 5.0
# The solver's node pitch on a layer is the lesser of 10 um and ten routing pitches.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10
# The rebuilt drop at a reported point must agree with the solver's own voltage there.
AGREEMENT = 0.10
PARTS = ["TopMetal2", "TopVia2", "TopMetal1", "Metal5", "stack", "Metal1"]
MARK = "SPLIT| "
USAGE = "usage: ir_split.py DATABASE.odb IR_FOLDER"


def fail(text):
    print(f"{MARK}ir_split FAIL: {text}", flush=True)
    sys.exit(1)


# OUTSIDE OPENROAD
# The database is read in openroad's Python, and only the marked lines of that run are shown.
if os.environ.get("IR_SPLIT_INSIDE") != "1":
    if len(sys.argv) != 3:
        print(f"ir_split FAIL: {USAGE}")
        sys.exit(1)
    try:
        run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
                              str(Path(__file__).resolve()), *sys.argv[1:]],
                             env=dict(os.environ, IR_SPLIT_INSIDE="1"), capture_output=True, text=True)
    except OSError as error:
        print(f"ir_split FAIL: openroad cannot start ({error})")
        sys.exit(1)
    shown = [line[len(MARK):] for line in run.stdout.splitlines() if line.startswith(MARK)]
    for line in shown:
        print(line)
    if not shown or not shown[-1].startswith("ir_split "):
        last = (run.stderr.strip().splitlines() or run.stdout.strip().splitlines() or ["no output"])[-1]
        print(f"ir_split FAIL: openroad stopped (exit {run.returncode}): {last}")
        sys.exit(1)
    sys.exit(0 if run.returncode == 0 and shown[-1].startswith("ir_split PASS") else 1)


# INSIDE OPENROAD
from openroad import Design, Tech  # noqa: E402


def say(text):
    print(f"{MARK}{text}", flush=True)


def kit_lef():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set, so the kit's technology LEF cannot be found")
    return Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"


def read_resistances(path):
    """Ohms a square of each routing layer and ohms a cut of each cut layer."""
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    ohms = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        body = re.sub(r"#.*", "", body)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind:
            continue
        if kind.group(1) == "ROUTING":
            value = re.search(r"\bRESISTANCE\s+RPERSQ\s+([\d.eE+-]+)\s*;", body)
        elif kind.group(1) == "CUT":
            value = re.search(r"\bRESISTANCE\s+([\d.eE+-]+)\s*;", body)
        else:
            continue
        if value:
            ohms[name] = float(value.group(1))
    if not ohms:
        fail(f"{path} gives no resistances")
    return ohms


def supply_volts(folder, net):
    path = folder / f"{net}.log"
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    found = re.search(r"^Supply voltage\s*:\s*([\d.eE+-]+)\s*V", text, re.M)
    if not found:
        fail(f"{path} gives no supply voltage")
    return float(found.group(1))


def read_currents(path):
    """Segments as (node, node, amperes); a node is (layer, x, y) in tenths of a nanometre."""
    segments = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [column.strip() for column in header] != CURRENT_HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                first = (row[0].strip(), round(float(row[1]) * 1e4), round(float(row[2]) * 1e4))
                second = (row[3].strip(), round(float(row[4]) * 1e4), round(float(row[5]) * 1e4))
                amperes = abs(float(row[6]))
                if not (first[0] and second[0]) or not math.isfinite(amperes):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unread line {','.join(row)[:80]}")
            segments.append((first, second, amperes))
    if not segments:
        fail(f"{path} holds no segment")
    return segments


def read_voltages(path):
    points = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [column.strip() for column in header] != VOLTAGE_HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                volts = float(row[5])
                if not math.isfinite(volts):
                    raise ValueError
                points.append((row[0].replace("\\", ""), row[2].strip(),
                               round(float(row[3]) * 1e4), round(float(row[4]) * 1e4), volts))
            except ValueError:
                fail(f"{path}:{number}: unread line {','.join(row)[:80]}")
    if not points:
        fail(f"{path} holds no pin")
    return points


# x and y of a master's point after each orientation, before the shift to the instance
TURNS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
         "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0)}


def placed(instance, shape):
    a, b, c, d = TURNS[instance.getOrient()]
    master = instance.getMaster()
    corners = [(a * x + b * y, c * x + d * y) for x in (0, master.getWidth()) for y in (0, master.getHeight())]
    outline = instance.getBBox()
    shift_x = outline.xMin() - min(x for x, _ in corners)
    shift_y = outline.yMin() - min(y for _, y in corners)
    points = [(a * x + b * y, c * x + d * y) for x in (shape.xMin(), shape.xMax()) for y in (shape.yMin(), shape.yMax())]
    return (min(x for x, _ in points) + shift_x, min(y for _, y in points) + shift_y,
            max(x for x, _ in points) + shift_x, max(y for _, y in points) + shift_y)


class Tiles:
    def __init__(self, size):
        self.size = size
        self.items = defaultdict(list)

    def add(self, key, box, item):
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                self.items[key, column, row].append(item)

    def near(self, key, x, y, reach=0):
        found = []
        for column in range((x - reach) // self.size, (x + reach) // self.size + 1):
            for row in range((y - reach) // self.size, (y + reach) // self.size + 1):
                found += self.items.get((key, column, row), [])
        return found


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# SHAPES AND CUTS OF A SUPPLY NET
def net_geometry(net, scale):
    """Metal boxes by layer and vias, in tenths of a nanometre."""
    boxes = defaultdict(list)
    vias = []
    cut_count = 0

    def box_of(rect):
        return tuple(value * scale for value in rect)

    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                boxes[box.getTechLayer().getName()].append(box_of((box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            metals, holes = set(), []
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer.getType() == "CUT":
                    holes.append((layer.getName(), (x + (shape.xMin() + shape.xMax()) // 2) * scale,
                                  (y + (shape.yMin() + shape.yMax()) // 2) * scale))
                else:
                    metals.add(layer.getName())
                    boxes[layer.getName()].append(box_of((x + shape.xMin(), y + shape.yMin(),
                                                          x + shape.xMax(), y + shape.yMax())))
            if not holes or len(metals) != 2:
                continue
            pair = tuple(sorted(metals, key=layer_order.get))
            vias.append((pair, (x * scale, y * scale), box_of((box.xMin(), box.yMin(), box.xMax(), box.yMax())), holes))
            cut_count += len(holes)
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                boxes[box.getTechLayer().getName()].append(box_of((box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for terminal in net.getITerms():
        instance = terminal.getInst()
        for pin in terminal.getMTerm().getMPins():
            for shape in pin.getGeometry():
                layer = shape.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                boxes[layer.getName()].append(box_of(placed(instance, shape)))
    return boxes, vias, cut_count


def source_boxes(net, scale):
    boxes = []
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.getTechLayer().getName(),
                              (box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale)))
    if not boxes:
        fail(f"{net.getName()} has no pins to feed it")
    return boxes


# RESISTANCE OF EACH SEGMENT
def slices(boxes, along_x):
    """A layer's merged shapes cut across the layer's direction wherever their outline changes.

    These are the solver's rectangles, and a segment's width is that of the rectangle it lies in,
    so a rail is as narrow as the sliver between two pin edges a few nanometres apart."""
    if not along_x:
        boxes = [(box[1], box[0], box[3], box[2]) for box in boxes]
    rects = []

    # boxes in bands that do not touch across the layer never merge, so each band is cut alone
    bands = []
    for box in sorted(boxes, key=lambda box: box[1]):
        if bands and box[1] <= bands[-1][0]:
            bands[-1][0] = max(bands[-1][0], box[3])
            bands[-1][1].append(box)
        else:
            bands.append([box[3], [box]])

    for _, members in bands:
        starts = defaultdict(list)
        for box in members:
            starts[box[0]].append(box)
        active, opened = [], {}
        for x in sorted({box[0] for box in members} | {box[2] for box in members}):
            active = [box for box in active if box[2] > x] + starts.get(x, [])
            spans = []
            for low, high in sorted((box[1], box[3]) for box in active):
                if spans and low <= spans[-1][1]:
                    spans[-1][1] = max(spans[-1][1], high)
                else:
                    spans.append([low, high])
            now = {tuple(span) for span in spans}
            for span in [span for span in opened if span not in now]:
                rects.append((opened.pop(span), span[0], x, span[1]))
            for span in now - opened.keys():
                opened[span] = x
    if not along_x:
        rects = [(rect[1], rect[0], rect[3], rect[2]) for rect in rects]
    return rects


def segment_ohms(segments, boxes, vias, ohms, name):
    """Each segment's ohms, from the solver's pieces of metal and its count of cuts."""
    tile = round(TILE_UM * 1e4)
    pieces = {}
    for layer, members in boxes.items():
        pieces[layer] = Tiles(tile)
        for rect in slices(members, direction[layer] != "VERTICAL"):
            pieces[layer].add(layer, rect, rect)

    def pieces_at(layer, x, y):
        return [rect for rect in pieces[layer].near(layer, x, y) if inside(x, y, rect)] if layer in pieces else []

    # METAL
    resistance = [None] * len(segments)
    survivors = Tiles(tile)
    via_index = {}
    for index, (first, second, _) in enumerate(segments):
        survivors.add(first[0], (first[1], first[2], first[1], first[2]), first)
        survivors.add(second[0], (second[1], second[2], second[1], second[2]), second)
        if first[0] != second[0]:
            if first[0] not in layer_order or second[0] not in layer_order:
                fail(f"{name}: unknown layer in segment {first[0]}-{second[0]}")
            via_index[tuple(sorted((first, second), key=lambda node: layer_order[node[0]]))] = index
            continue
        layer, x0, y0 = first
        _, x1, y1 = second
        if layer not in ohms:
            fail(f"the kit's LEF gives no sheet resistance for {layer}")
        along_x = abs(x1 - x0) > abs(y1 - y0)
        length = max(abs(x1 - x0), abs(y1 - y0))
        # A segment on the edge that two pieces share is drawn in both, and the solver adds their widths.
        widths = [(rect[3] - rect[1]) if along_x else (rect[2] - rect[0])
                  for rect in pieces_at(layer, x0, y0) if inside(x1, y1, rect)]
        if not widths:
            fail(f"{name}: a {layer} segment from ({x0 / 1e4:.3f}, {y0 / 1e4:.3f}) to "
                 f"({x1 / 1e4:.3f}, {y1 / 1e4:.3f}) lies in no piece of the net's metal")
        resistance[index] = ohms[layer] * length / sum(widths) if length else 0.0

    # VIAS
    # The solver puts a node at every cut of a via wider than its node pitch, and at the centre
    # of a smaller one, then merges each into a surviving node of the same piece of metal within
    # half a node pitch. Nodes shared by two pieces take theirs first, then nodes on a piece's
    # centre lines, then the rest by x and y. The same rule finds which via segment holds a cut.
    node_set = {node for first, second, _ in segments for node in (first, second)}

    def survivor(layer, x, y):
        if (layer, x, y) in node_set:
            return (layer, x, y)
        home = pieces_at(layer, x, y)
        if len(home) != 1:
            return None
        rect = home[0]
        centre_x = (rect[0] + rect[2]) // (2 * scale) * scale
        centre_y = (rect[1] + rect[3]) // (2 * scale) * scale
        reach = node_pitch[layer] // 2
        best = None
        for node in survivors.near(layer, x, y, reach):
            if max(abs(node[1] - x), abs(node[2] - y)) > reach or not inside(node[1], node[2], rect):
                continue
            if len(pieces_at(layer, node[1], node[2])) > 1:
                rank = 0
            else:
                rank = 1 if node[1] == centre_x or node[2] == centre_y else 2
            if best is None or (rank, node[1], node[2]) < best[0]:
                best = ((rank, node[1], node[2]), node)
        return best[1] if best else None

    held = defaultdict(int)
    stray = 0
    for (low, high), centre, outline, holes in vias:
        if max(outline[2] - outline[0], outline[3] - outline[1]) < min(node_pitch[low], node_pitch[high]):
            points = [(centre[0], centre[1], len(holes))]
        else:
            points = [(x, y, 1) for _, x, y in holes]
        for x, y, count in points:
            index = via_index.get((survivor(low, x, y), survivor(high, x, y)))
            if index is None:
                stray += count
            else:
                held[index] += count
    unjoined = 0
    for (first, second), index in via_index.items():
        layer = cut_between.get((first[0], second[0]))
        if layer not in ohms:
            fail(f"the kit's LEF gives no cut resistance between {first[0]} and {second[0]}")
        if not held[index]:
            unjoined += 1
        resistance[index] = ohms[layer] / max(held[index], 1)
    return resistance, unjoined, stray


# DROP FROM THE TAPS
def drops_from_taps(segments, resistance, sources):
    """Least sum of amperes times ohms from a tap: the drop, since current only flows away from the taps."""
    neighbours = defaultdict(list)
    for index, (first, second, amperes) in enumerate(segments):
        volts = amperes * resistance[index]
        neighbours[first].append((second, volts, index))
        neighbours[second].append((first, volts, index))
    drop, through = {}, {}
    queue = []
    for node in neighbours:
        if any(node[0] == layer and inside(node[1], node[2], box) for layer, box in sources):
            drop[node] = 0.0
            through[node] = None
            queue.append((0.0, node))
    if not queue:
        fail("no node of the currents lies in a tap")
    heapq.heapify(queue)
    done = set()
    while queue:
        value, node = heapq.heappop(queue)
        if node in done:
            continue
        done.add(node)
        for other, volts, index in neighbours[node]:
            if other not in done and value + volts < drop.get(other, math.inf):
                drop[other] = value + volts
                through[other] = (node, index)
                heapq.heappush(queue, (value + volts, other))
    return drop, through


def part_of(first, second):
    if first[0] == second[0]:
        if first[0] in ("TopMetal2", "TopMetal1", "Metal5", "Metal1"):
            return first[0]
        return "stack"
    if {first[0], second[0]} == {"TopMetal1", "TopMetal2"}:
        return "TopVia2"
    return "stack"


def split(node, segments, resistance, through):
    parts = dict.fromkeys(PARTS, 0.0)
    tap = node
    while through[tap] is not None:
        previous, index = through[tap]
        parts[part_of(segments[index][0], segments[index][1])] += segments[index][2] * resistance[index]
        tap = previous
    return parts, tap


# MAIN
database, folder = sys.argv[1], Path(sys.argv[2])
ohms = read_resistances(kit_lef())
if not folder.is_dir():
    fail(f"missing {folder}")
current_files = sorted(folder.glob("*.current.csv"))
if not current_files:
    fail(f"{folder} holds no *.current.csv")

# every file is read once before the database, so a bad one fails at once
for current_path in current_files:
    name = current_path.name[:-len(".current.csv")]
    supply_volts(folder, name)
    read_currents(current_path)
    read_voltages(folder / f"{name}.voltage.csv")
if not Path(database).is_file():
    fail(f"missing {database}")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    fail(f"{database} holds no design")
scale = round(1e4 / block.getDefUnits())
layer_order = {layer.getName(): layer.getNumber() for layer in tech.getDB().getTech().getLayers()}
by_number = {layer.getNumber(): layer.getName() for layer in tech.getDB().getTech().getLayers()}
cut_between = {(by_number[number], by_number[number + 2]): by_number[number + 1]
               for number in by_number if number + 2 in by_number}
routing = [layer for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
direction = {layer.getName(): layer.getDirection() for layer in routing}
node_pitch = {layer.getName(): scale * min(round(NODE_PITCH_UM * block.getDefUnits()),
                                           NODE_PITCH_TRACKS * max(1, layer.getPitch()))
              for layer in routing}

# the central channel lies between the metric and the backpointer macro tiles
macros = [(instance.getName(), instance.getBBox()) for instance in block.getInsts() if instance.getMaster().isBlock()]
metric = [box for name, box in macros if "u_metric_store" in name]
backpointer = [box for name, box in macros if "u_bp_store" in name]
if not metric or not backpointer:
    fail("the database has no metric and backpointer macros to find the central channel by")
central = (min(box.xMin() for _, box in macros) * scale, max(box.yMax() for box in metric) * scale,
           max(box.xMax() for _, box in macros) * scale, min(box.yMin() for box in backpointer) * scale)
if central[1] >= central[3]:
    fail("the metric macros do not lie south of the backpointer macros")

say(f"split: drops of {database} from {folder}; each segment's current (the solver's, without direction) "
    f"times its resistance, rebuilt from the database's shapes and cuts and the sheet and cut resistances of "
    f"{kit_lef().name}; a node's drop is the least such sum from a tap, which follows the current")
say(f"central channel: x {central[0] / 1e4:.1f} to {central[2] / 1e4:.1f}, y {central[1] / 1e4:.1f} to "
    f"{central[3] / 1e4:.1f} um; lanes: cells of the lanes and line buffer east of the macro field")
say("")
columns = "".join(f"{part:>10s}" for part in PARTS)
say(f"{'net':4s} {'point':8s} {'instance':44s} {'x, y um':>16s} {'tap':>8s}{columns}{'sum':>9s}{'solver':>9s}  mV")

rows = []
worst_error = 0.0
reference = max(supply_volts(folder, path.name[:-len(".current.csv")]) for path in current_files)
if reference <= 0:
    fail(f"{folder} gives no supply above 0 V")
for current_path in current_files:
    name = current_path.name[:-len(".current.csv")]
    net = block.findNet(name)
    if net is None or not net.getSigType() in ("POWER", "GROUND"):
        fail(f"{current_path.name} names no supply net of {database}")
    volts = supply_volts(folder, name)
    segments = read_currents(current_path)
    pins = read_voltages(folder / f"{name}.voltage.csv")
    boxes, vias, cut_count = net_geometry(net, scale)
    resistance, unjoined, stray = segment_ohms(segments, boxes, vias, ohms, current_path.name)
    if unjoined > 0.01 * sum(1 for first, second, _ in segments if first[0] != second[0]):
        fail(f"{name}: {unjoined} via segments hold no cut of the database")
    if stray > 0.01 * cut_count:
        fail(f"{name}: {stray} cuts of the database land on no via segment")
    sources = source_boxes(net, scale)
    drop, through = drops_from_taps(segments, resistance, sources)

    # each pin's node: the nearest node of its layer
    nodes_near = Tiles(round(5.0 * 1e4))
    for node in drop:
        nodes_near.add(node[0], (node[1], node[2], node[1], node[2]), node)

    def node_of(layer, x, y):
        for reach in (0, round(5.0 * 1e4), round(20.0 * 1e4)):
            found = nodes_near.near(layer, x, y, reach)
            if found:
                return min(found, key=lambda node: math.hypot(node[1] - x, node[2] - y))
        return None

    def pin_drop(pin):
        return volts - pin[4] if net.getSigType() == "POWER" else pin[4] - volts

    groups = {"worst": pins,
              "channel": [pin for pin in pins if inside(pin[2], pin[3], central)],
              "lanes": [pin for pin in pins if LANES.search(pin[0]) and pin[2] > central[2]]}
    for label, members in groups.items():
        if not members:
            fail(f"{name}: no pins in the {label} group")
        pin = max(members, key=pin_drop)
        node = node_of(pin[1], pin[2], pin[3])
        if node is None or node not in through:
            fail(f"{name}: no node of the currents at {pin[0]} ({pin[2] / 1e4:.2f}, {pin[3] / 1e4:.2f})")
        parts, tap = split(node, segments, resistance, through)
        total = sum(parts.values())
        solver = pin_drop(pin)
        error = abs(total - solver) / solver if solver > 0 else 0.0
        worst_error = max(worst_error, error)
        cells = "".join(f"{1e3 * parts[part]:10.2f}" for part in PARTS)
        where = f"{pin[2] / 1e4:.1f}, {pin[3] / 1e4:.1f}"
        tap_at = f"{tap[1] / 1e4:.0f},{tap[2] / 1e4:.0f}"
        say(f"{name:4s} {label:8s} {pin[0][-44:]:44s} {where:>16s} {tap_at:>8s}{cells}{1e3 * total:9.2f}"
            f"{1e3 * solver:9.2f}  {100 * solver / reference:.2f}%")
        rows.append((name, label, error))

    # agreement over every pin, as a measure of the rebuilt resistances
    errors = []
    for pin in pins[::50]:
        node = node_of(pin[1], pin[2], pin[3])
        if node is not None and node in drop:
            errors.append(abs(drop[node] - pin_drop(pin)))
    errors.sort()
    if errors:
        say(f"{name}: {len(segments):,} segments, {cut_count:,} cuts, {unjoined} via segments holding no cut, "
            f"{stray} cuts on no via segment; "
            f"rebuilt against solver drop over {len(errors):,} sampled pins: median {1e3 * errors[len(errors) // 2]:.3f} mV, "
            f"worst {1e3 * errors[-1]:.3f} mV")

say("")
say("columns: TopMetal2 from the tap, TopVia2, TopMetal1, Metal5, stack (TopVia1 down to Via1 with Metal2 to Metal4 "
    "and macro pins), Metal1 rails; sum is the split's total, solver the voltage file's drop")
if worst_error > AGREEMENT:
    fail(f"the split's total is {100 * worst_error:.1f}% off the solver's drop at a reported point "
         f"(at most {100 * AGREEMENT:.0f}%), so the rebuilt resistances do not hold")
say(f"ir_split PASS: {len(rows)} points split, each within {100 * worst_error:.1f}% of the solver's drop")
