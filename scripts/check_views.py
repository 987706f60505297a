#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TOP = "tbd"


class Unreadable(Exception):
    pass


# RTL

def rtl_ports(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(r"\bmodule\s+%s\b" % TOP, text)
    if not found:
        raise Unreadable(f"no module {TOP}")
    position = found.end()
    parameters = re.match(r"\s*#\s*\(", text[position:])
    if parameters:
        position = closing(text, position + parameters.end() - 1) + 1
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise Unreadable(f"module {TOP} has no port list")
    start = position + opening.end() - 1
    header = text[start + 1:closing(text, start)]

    ports = {}
    direction = None
    width = None
    for entry in header.split(","):
        words = entry.replace("[", " [").split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
            width = None
            words = [word for word in words[1:] if word not in ("wire", "reg", "logic", "tri", "signed")]
            if words and words[0].startswith("["):
                bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", "".join(words[:-1]))
                if not bounds:
                    raise Unreadable(f"can't read the range of {words[-1]}")
                width = (int(bounds.group(1)), int(bounds.group(2)))
                words = words[-1:]
        if direction is None or len(words) != 1:
            raise Unreadable(f"can't read port '{entry.strip()}' of {TOP} (ANSI port list expected)")
        name = words[0]
        if width is None:
            ports[name] = direction
        else:
            low, high = sorted(width)
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Unreadable("unbalanced parentheses")


# LEF

def read_lef(path):
    words = re.sub(r"#[^\n]*", " ", Path(path).read_text()).replace(";", " ; ").split()
    try:
        start = next(index for index in range(len(words) - 1)
                     if words[index] == "MACRO" and words[index + 1] == TOP)
    except StopIteration:
        raise Unreadable(f"no MACRO {TOP}") from None
    macro = {"size": None, "pins": {}, "supplies": {}, "pin_shapes": [], "obstructions": []}
    index = start + 2
    while not (words[index] == "END" and words[index + 1] == TOP):
        word = words[index]
        if word == "SIZE":
            macro["size"] = (float(words[index + 1]), float(words[index + 3]))
            index = words.index(";", index) + 1
        elif word == "PIN":
            index = read_lef_pin(words, index + 1, macro)
        elif word == "OBS":
            index = read_shapes(words, index + 1, None, macro["obstructions"])
        else:
            index = words.index(";", index) + 1
    if macro["size"] is None:
        raise Unreadable("no SIZE")
    return macro


def read_lef_pin(words, index, macro):
    name = words[index]
    direction = "without direction"
    use = "SIGNAL"
    index += 1
    while not (words[index] == "END" and words[index + 1] == name):
        if words[index] == "DIRECTION":
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(words[index + 1], words[index + 1])
        elif words[index] == "USE":
            use = words[index + 1]
        elif words[index] == "PORT":
            index = read_shapes(words, index + 1, name, macro["pin_shapes"])
            continue
        index = words.index(";", index) + 1
    if use in ("POWER", "GROUND"):
        macro["supplies"][name] = use
    else:
        macro["pins"][name] = direction
    return index + 2


# shapes of a PORT or OBS up to its END: (owner, layer, x1, y1, x2, y2)
def read_shapes(words, index, owner, shapes):
    layer = None
    while words[index] != "END":
        if words[index] == "LAYER":
            layer = words[index + 1]
        elif words[index] in ("RECT", "POLYGON"):
            values = [word for word in words[index + 1:words.index(";", index)] if word != "MASK"]
            if words[index] == "RECT":
                values = values[-4:]
            else:
                values = values[len(values) % 2:]
            xs = [float(value) for value in values[0::2]]
            ys = [float(value) for value in values[1::2]]
            shapes.append((owner, layer, min(xs), min(ys), max(xs), max(ys)))
        index = words.index(";", index) + 1
    return index + 1


# LIBERTY

class Group:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def read_liberty(path):
    text = Path(path).read_text().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+!\[\]]+|[(){};:,]', text)
    tokens = [token.strip('"') if token.startswith('"') else token for token in tokens]
    root = Group("", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable("unbalanced braces")
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1].attributes[token] = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [word for word in tokens[index + 2:end] if word != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        elif token == ";":
            index += 1
        else:
            raise Unreadable(f"unexpected '{token}'")
    if len(stack) != 1:
        raise Unreadable("unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable("not one library group")
    library = libraries[0]
    cells = [cell for cell in library.children("cell") if cell.arguments == [TOP]]
    if len(cells) != 1:
        raise Unreadable(f"no cell {TOP}")
    cell = cells[0]
    if "area" not in cell.attributes:
        raise Unreadable(f"cell {TOP} has no area")

    pins = {}
    for pin in cell.children("pin"):
        for name in pin.arguments:
            pins.update(dict.fromkeys(expand(name), pin.attributes.get("direction")))
    types = {group.arguments[0]: group for group in library.children("type")}
    for bus in cell.children("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise Unreadable(f"bus {bus.arguments[0]} has no type")
        first = int(bus_type.attributes["bit_from"])
        last = int(bus_type.attributes["bit_to"])
        for bit in range(min(first, last), max(first, last) + 1):
            pins[f"{bus.arguments[0]}[{bit}]"] = bus.attributes.get("direction")
        for pin in bus.children("pin"):
            for name in pin.arguments:
                if "direction" in pin.attributes:
                    pins.update(dict.fromkeys(expand(name), pin.attributes["direction"]))
    supplies = {pin.arguments[0]: pin.attributes.get("pg_type") for pin in cell.children("pg_pin")}
    # the library's comment gives the database and the parasitics (DATABASE with PARASITICS)
    name = library.arguments[0] if library.arguments else ""
    source = re.sub(r"^\S+ with ", "", library.attributes.get("comment", ""))
    return {"area": float(cell.attributes["area"]), "pins": pins, "supplies": supplies,
            "library": name, "source": source}


def expand(name):
    bits = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not bits:
        return [name]
    first, last = int(bits.group(2)), int(bits.group(3))
    return [f"{bits.group(1)}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]


# PARASITICS

# sign-off's capacitance scale for each corner, as the flow's Tcl sets it
def read_scales(path):
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    found = re.search(r"\bc_scale\s+\[dict create ([^\]]*)\]", text)
    if not found:
        raise Unreadable(f"no c_scale dictionary in {path}")
    words = found.group(1).split()
    if not words or len(words) % 2:
        raise Unreadable(f"c_scale in {path} does not pair each corner with a scale")
    return {corner: float(scale) for corner, scale in zip(words[0::2], words[1::2])}


# the corner and the parasitics that a boundary SDC names in its first line
def read_boundary_source(path):
    with open(path) as file:
        first = file.readline()
    found = re.match(r"# \S+ against the clock ports at the (\S+) corner, \S+ with (.+)$", first)
    if not found:
        raise Unreadable(f"{Path(path).name} does not name its corner and parasitics in its first line")
    return found.group(1), found.group(2)


# *C_UNIT of a SPEF's header, the scale over the nominal extraction's 1 PF
def spef_capacitance_unit(path):
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3:
                    raise Unreadable(f"{Path(path).name}: can't read '{line.strip()}'")
                return float(words[1]), words[2]
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
    raise Unreadable(f"{Path(path).name} has no *C_UNIT in its header")


def check_parasitics(view, corner, source, folder, scales, units, failures):
    if corner not in scales:
        failures.append(f"{view}: sign-off gives no capacitance scale for a corner '{corner}' "
                        f"(only {', '.join(scales)})")
        return
    expected = scales[corner]
    found = re.search(r"\bparasitics from (\S+\.spef)$", source)
    if not found:
        failures.append(f"{view}: the {corner} corner is built on '{source or 'parasitics it does not name'}', "
                        f"not on a SPEF at sign-off's scale of {expected:g}")
        return
    spef = folder / found.group(1)
    if spef not in units:
        units[spef] = spef_capacitance_unit(spef)
    value, unit = units[spef]
    if unit.upper() != "PF" or abs(value - expected) > 1e-6:
        failures.append(f"{view}: the {corner} corner is built on {spef.name} at *C_UNIT {value:g} {unit}, "
                        f"where sign-off scales it to {expected:g} PF")


# CHECKS

def compare_pins(view, pins, ports, failures):
    missing = [name for name in ports if name not in pins]
    extra = [name for name in pins if name not in ports]
    turned = [name for name in ports if name in pins and pins[name] != ports[name]]
    for name in missing[:5]:
        failures.append(f"{view} lacks pin {name} ({ports[name]})")
    for name in extra[:5]:
        failures.append(f"{view} has pin {name}, which {TOP} lacks")
    for name in turned[:5]:
        failures.append(f"{view}: {name} is {pins[name]}, the RTL has {ports[name]}")
    for kind, names in (("pins lacking", missing), ("extra pins", extra), ("pins turned", turned)):
        if len(names) > 5:
            failures.append(f"{view}: and {len(names) - 5} more {kind}")


def main():
    if len(sys.argv) < 5:
        print("usage: check_views.py RTL SCALES LEF LIBERTY... [BOUNDARY_SDC...]")
        return 1
    rtl, scale_file, lef = sys.argv[1:4]
    libraries = [path for path in sys.argv[4:] if not path.endswith(".sdc")]
    boundaries = [path for path in sys.argv[4:] if path.endswith(".sdc")]
    failures = []
    try:
        ports = rtl_ports(rtl)
        scales = read_scales(scale_file)
        macro = read_lef(lef)
        models = {path: read_liberty(path) for path in libraries}
        sources = {path: read_boundary_source(path) for path in boundaries}
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"FAIL can't read the views: {error}")
        print("check_views FAIL")
        return 1

    lef_name = Path(lef).name
    compare_pins(lef_name, macro["pins"], ports, failures)
    width, height = macro["size"]
    outline = width * height

    # every pin must stay open on its layer, the supply taps too
    pin_names = dict(macro["pins"], **macro["supplies"])
    covered = {}
    for owner, layer, x1, y1, x2, y2 in macro["pin_shapes"]:
        if owner not in pin_names or owner in covered:
            continue
        for _, obstruction_layer, ox1, oy1, ox2, oy2 in macro["obstructions"]:
            if obstruction_layer == layer and ox1 < x2 and x1 < ox2 and oy1 < y2 and y1 < oy2:
                covered[owner] = f"{lef_name}: the obstruction on {layer} covers pin {owner}"
                break
    failures += list(covered.values())[:5]
    if len(covered) > 5:
        failures.append(f"{lef_name}: and {len(covered) - 5} more covered pins")

    supply_types = {"POWER": "primary_power", "GROUND": "primary_ground"}
    lef_supplies = {name: supply_types[use] for name, use in macro["supplies"].items()}
    for path, model in models.items():
        name = Path(path).name
        compare_pins(name, model["pins"], ports, failures)
        if abs(model["area"] - outline) > 0.01:
            failures.append(f"{name}: area {model['area']:.3f} um2 against the LEF's outline "
                            f"{width:.10g} x {height:.10g} = {outline:.3f} um2")
        if model["supplies"] != lef_supplies:
            failures.append(f"{name}: supply pins {sorted(model['supplies'].items())} "
                            f"against the LEF's {sorted(lef_supplies.items())}")

    # each corner's model and boundary SDC on that corner's parasitics
    units = {}
    try:
        for path, model in models.items():
            corner = model["library"].removeprefix(f"{TOP}_")
            check_parasitics(Path(path).name, corner, model["source"], Path(path).parent, scales, units, failures)
        for path, (corner, source) in sources.items():
            check_parasitics(Path(path).name, corner, source, Path(path).parent, scales, units, failures)
    except (OSError, ValueError, Unreadable) as error:
        failures.append(f"can't read the parasitics of the views: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    views = [lef_name] + [Path(path).name for path in libraries + boundaries]
    if failures:
        noun = "disagreement" if len(failures) == 1 else "disagreements"
        print(f"check_views FAIL: {len(failures)} {noun} among {', '.join(views)}")
        return 1
    spefs = ", ".join(f"{spef.name} {value:g} {unit}" for spef, (value, unit) in sorted(units.items()))
    print(f"check_views PASS: {', '.join(views)} agree with the {len(ports)} ports of {TOP} in {rtl}, "
          f"outline {width:.10g} x {height:.10g} um, {len(lef_supplies)} supply pins, "
          f"parasitics at sign-off's scale ({spefs})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
