import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))

from check_grid import read_port_table, read_taps  # noqa: E402

UNITS = 1000
WIDTH_UM = 1500
HEIGHT_UM = 1000
STRAP_UM = 10
PAIR_UM = 20
TAP_WIDTH_UM = 32
TAP_DEPTH_UM = 10


def um(value):
    return round(value * UNITS)


def write_case(path, swap=None):
    """A die with every interface pin on its edge and the specified supply taps over a small grid.

    swap names one tap (edge, fraction) that is given the other supply net.
    """
    table = read_port_table(ROOT / "doc" / "interface.rst")
    _, _, _, _, taps = read_taps(ROOT / "doc" / "spec.rst")

    # SIGNAL PINS
    by_edge = {"north": [], "south": [], "east": [], "west": []}
    for entry in table:
        width = int(entry["Width"])
        names = [entry["Port"]] if width == 1 else [f"{entry['Port']}[{bit}]" for bit in range(width)]
        by_edge[entry["Edge"]] += [(name, entry["Dir"]) for name in names]
    pins = []
    for edge, names in by_edge.items():
        span = WIDTH_UM if edge in ("north", "south") else HEIGHT_UM
        step = span / (len(names) + 1)
        for index, (name, direction) in enumerate(names, 1):
            along = um(index * step)
            if edge == "north":
                place, rect = (along, um(HEIGHT_UM)), "( -100 -600 ) ( 100 0 )"
            elif edge == "south":
                place, rect = (along, 0), "( -100 0 ) ( 100 600 )"
            elif edge == "east":
                place, rect = (um(WIDTH_UM), along), "( -600 -100 ) ( 0 100 )"
            else:
                place, rect = (0, along), "( 0 -100 ) ( 600 100 )"
            way = "INPUT" if direction == "in" else "OUTPUT"
            pins.append(f"- {name} + NET {name} + DIRECTION {way} + USE SIGNAL "
                        f"+ LAYER Metal3 {rect} + FIXED ( {place[0]} {place[1]} ) N ;")

    # SUPPLY TAPS
    for edge, fraction, net in taps:
        if swap == (edge, fraction):
            net = "VSS" if net == "VDD" else "VDD"
        x = um(float(fraction) * WIDTH_UM)
        half = um(TAP_WIDTH_UM / 2)
        depth = um(TAP_DEPTH_UM)
        y, rect = (um(HEIGHT_UM), f"( -{half} -{depth} ) ( {half} 0 )") if edge == "north" else \
            (0, f"( -{half} 0 ) ( {half} {depth} )")
        use = "POWER" if net == "VDD" else "GROUND"
        pins.append(f"- {net}.{edge}_{round(fraction * 100)} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use} "
                    f"+ LAYER TopMetal2 {rect} + FIXED ( {x} {y} ) N ;")

    # GRID
    # TopMetal1 pairs under the taps, TopMetal2 pairs across, Metal5 straps and two Metal1 rails.
    routes = {"VDD": [], "VSS": []}
    fractions = sorted({fraction for _, fraction, _ in taps})
    for fraction in fractions:
        centre = float(fraction) * WIDTH_UM
        for net, x in (("VDD", centre - PAIR_UM / 2), ("VSS", centre + PAIR_UM / 2)):
            routes[net].append(f"TopMetal1 {um(STRAP_UM)} + SHAPE STRIPE ( {um(x)} 0 ) ( * {um(HEIGHT_UM)} )")
    for y in (250, 500, 750):
        for net, level in (("VDD", y - PAIR_UM / 2), ("VSS", y + PAIR_UM / 2)):
            routes[net].append(f"TopMetal2 {um(STRAP_UM)} + SHAPE STRIPE ( 0 {um(level)} ) ( {um(WIDTH_UM)} * )")
            routes[net].append(f"Metal5 {um(2)} + SHAPE STRIPE ( 0 {um(level + 30)} ) ( {um(WIDTH_UM)} * )")
    routes["VDD"].append(f"Metal1 440 + SHAPE FOLLOWPIN ( 0 {um(100.17)} ) ( {um(WIDTH_UM)} * )")
    routes["VSS"].append(f"Metal1 440 + SHAPE FOLLOWPIN ( 0 {um(103.95)} ) ( {um(WIDTH_UM)} * )")

    signal_nets = [line.split()[1] for line in pins if "USE SIGNAL" in line]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN grid_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(WIDTH_UM)} {um(HEIGHT_UM)} ) ;",
             f"PINS {len(pins)} ;", *pins, "END PINS", "SPECIALNETS 2 ;"]
    for net, wires in routes.items():
        lines.append(f"- {net} ( * {net} )")
        lines.append("  + ROUTED " + "\n    NEW ".join(wires))
        lines.append(f"  + USE {'POWER' if net == 'VDD' else 'GROUND'} ;")
    lines += ["END SPECIALNETS", f"NETS {len(signal_nets)} ;"]
    lines += [f"- {name} ( PIN {name} ) ;" for name in signal_nets]
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


# CASES
# Written from the interface's port table and the specification's taps, so they follow both.
folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write_case(folder / "grid_as_specified.def")
_, _, _, _, specified = read_taps(ROOT / "doc" / "spec.rst")
write_case(folder / "grid_swapped_tap.def", swap=specified[1][:2])
