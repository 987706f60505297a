#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIM_TIMEOUT_S = 7200
MIN_ANNOTATED = 0.90


def fail(text):
    print(f"power_breakdown FAIL: {text}", flush=True)
    sys.exit(1)


def step(text):
    print(f"{time.strftime('%H:%M:%S')} {text}", flush=True)


# LIBERTY
def liberty_groups(path):
    """The library's cells as nested groups: (kind, arguments, attributes, children)."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";" and tokens[position + 1] not in (":", "("):
                    value.append(tokens[position])
                    position += 1
                    if tokens[position] == "}":
                        break
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                fail(f"{path}: unread Liberty near token {position} '{name}'")
        return (kind, arguments, attributes, children)

    library = group("file", [])
    for child in library[3]:
        if child[0] == "library":
            return child
    fail(f"{path}: no library group")


def liberty_expression(text):
    """A Liberty function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        nonlocal position
        token = peek()
        if token is None:
            fail(f"unread function '{text}'")
        position += 1
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({either()})"
            if peek() != ")":
                fail(f"unread function '{text}'")
            position += 1
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            result = token
        else:
            fail(f"unread function '{text}'")
        while peek() == "'":
            position += 1
            result = f"~{result}"
        return result

    def both():
        nonlocal position
        terms = [primary()]
        while peek() in ("*", "&", "!", "(") or (peek() and re.fullmatch(r"[A-Za-z_]\w*|[01]", peek())):
            if peek() in ("*", "&"):
                position += 1
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        nonlocal position
        terms = [both()]
        while peek() == "^":
            position += 1
            terms.append(both())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def either():
        nonlocal position
        terms = [exclusive()]
        while peek() in ("+", "|"):
            position += 1
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    result = either()
    if position != len(tokens):
        fail(f"unread function '{text}'")
    return result


# Latch-based clock gate: the enable is taken while CLK is low, and the gated clock is CLK
# and that latch. The statetable of the Liberty cell is not translated.
CLOCK_GATE_MODELS = {
    "sg13g2_slgcp_1": """// verilator tracing_on
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  // verilator tracing_off
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
""",
    "sg13g2_lgcp_1": """// verilator tracing_on
module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;
  // verilator tracing_off
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = GATE;
  assign GCLK = CLK & enable_latched;
endmodule
""",
}


def cell_model(cell):
    """One zero-delay Verilog module from a Liberty cell; the pins alone are traced."""
    _, (name,), _, children = cell
    if name in CLOCK_GATE_MODELS:
        return CLOCK_GATE_MODELS[name]
    pins = [child for child in children if child[0] == "pin"]
    if any(child[0] == "statetable" for child in children):
        fail(f"{name} has a state table and no hand-written model")
    if any(child[0] == "bus" or child[0] == "bundle" for child in children):
        fail(f"{name} has a bus pin, which the models do not handle")
    ports = []
    lines = []
    for _, (pin,), attributes, _ in pins:
        direction = attributes.get("direction", "").strip('"')
        if direction == "internal":
            continue
        if direction not in ("input", "output", "inout"):
            fail(f"{name}/{pin} has direction '{direction}'")
        ports.append(pin)
        lines.append(f"  {direction} {pin};")
    lines.append("  // verilator tracing_off")
    for child in children:
        kind, arguments, attributes, _ = child
        if kind not in ("ff", "latch"):
            continue
        state, inverse = arguments
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clear = liberty_expression(attributes["clear"]) if "clear" in attributes else None
        preset = liberty_expression(attributes["preset"]) if "preset" in attributes else None
        if clear:
            lines.append(f"  wire {state}_clear = {clear};")
        if preset:
            lines.append(f"  wire {state}_preset = {preset};")
        if kind == "ff":
            lines.append(f"  wire {state}_clock = {liberty_expression(attributes['clocked_on'])};")
            events = [f"posedge {state}_clock"] + [f"posedge {state}_{what}" for what, used in
                                                    (("clear", clear), ("preset", preset)) if used]
            lines.append(f"  always @({' or '.join(events)})")
            assign = "<="
            load = liberty_expression(attributes["next_state"])
            condition = None
        else:
            lines.append("  always_latch")
            assign = "="
            load = liberty_expression(attributes["data_in"])
            condition = liberty_expression(attributes["enable"])
        branches = []
        if clear:
            branches.append((f"{state}_clear", "1'b0"))
        if preset:
            branches.append((f"{state}_preset", "1'b1"))
        branches.append((condition, load))
        for index, (test, value) in enumerate(branches):
            keyword = "if" if index == 0 else "else if"
            if test is None:
                lines.append(f"    {'else ' if index else ''}{state} {assign} {value};")
            else:
                lines.append(f"    {keyword} ({test}) {state} {assign} {value};")
    for _, (pin,), attributes, _ in pins:
        function = attributes.get("function")
        if not function or attributes.get("direction", "").strip('"') == "internal":
            continue
        value = liberty_expression(function)
        if "three_state" in attributes:
            value = f"({liberty_expression(attributes['three_state'])}) ? 1'bz : {value}"
        lines.append(f"  assign {pin} = {value};")
    return "\n".join(["// verilator tracing_on", f"module {name} ({', '.join(ports)});"] + lines +
                     ["endmodule", ""])


def netlist_cells(netlist):
    """Names of the masters instantiated in a flat netlist."""
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    text = netlist.read_text(errors="replace")
    for master, _ in pattern.findall(text):
        if master not in ("module", "input", "output", "wire", "inout", "assign"):
            masters.add(master)
    return masters


# RUNS
def run_logged(command, log, cwd=ROOT, env=None, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s; see {log}")
    return result.returncode


def bench_verdict(log, where):
    lines = Path(log).read_text(errors="replace").splitlines()
    # Verilator's own closing lines start with "- "
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    if any("BENCH FAIL" in line or re.search(r"%Error|\$error|Assertion failed", line) for line in lines):
        wrong = next(line for line in lines if "BENCH FAIL" in line or re.search(r"%Error|Assertion", line))
        fail(f"{where}: {wrong.strip()}")
    return printed


def figures(lines):
    found = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\S+) (\S+)", line.strip())
        if match:
            found[match.group(1)] = match.group(2)
    return found


def escape_scopes(vcd):
    """Brackets in the scope names escaped, as the timer finds the cells by those names.

    The clock tree builder's names hold the / of the nets they are named after, and the timer
    finds such a cell only by its name with escaped brackets. Names from synthesis are found
    either way.
    """
    escaped = vcd.with_suffix(".escaped.vcd")
    with open(vcd, "rb") as source, open(escaped, "wb") as target:
        for line in source:
            if line.lstrip().startswith(b"$scope module "):
                line = line.replace(b"[", b"\\[").replace(b"]", b"\\]")
            target.write(line)
            if line.startswith(b"$enddefinitions"):
                break
        shutil.copyfileobj(source, target, 1 << 24)
    escaped.replace(vcd)


# CLASSES
KINDS = ("clock_tree", "clock_gate", "flop", "combinational", "fanout_tree", "repair", "hold", "sample", "macro",
         "tie", "physical", "unclassified")
# names that repair_design, repair_timing and the port buffering give; fanout_ with the
# underscore is the project's own fanout trees
REPAIR_NAMES = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|input|output|fanout|load_slew)\d+$")
HOLD_NAMES = re.compile(r"^hold\d+$")
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf_|clkload|clkinv|clktrunk_|clktap_|clkfan_|clkdelay_)")
GENERATE_INDEX = re.compile(r"^gen_\w+\[\d+\]\.")
SAMPLE_PORTS = ("smp_in", "smp_out")


def unit_of_name(name):
    """Unit from the name under tbd, generate indices dropped."""
    head = GENERATE_INDEX.sub("", name.split("/")[0])
    return re.sub(r"^(u_stage|u_reset_sync|u_sample)_\w+$", r"\1", head)


def cell_classes(library):
    """What each cell is, from the Liberty: clock gate, sequential, buffer, tie, logic or physical."""
    classes = {}
    for cell in library[3]:
        if cell[0] != "cell":
            continue
        attributes, children = cell[2], cell[3]
        pins = [child for child in children if child[0] == "pin"]
        directions = {child[1][0]: child[2].get("direction", "").strip('"') for child in pins}
        outputs = [child for child in pins if directions[child[1][0]] == "output"]
        inputs = [name for name, direction in directions.items() if direction == "input"]
        functions = [child[2].get("function", "").replace(" ", "") for child in outputs]
        if any(child[0] in ("bus", "memory") for child in children):
            kind = "macro"
        elif "clock_gating_integrated_cell" in attributes:
            kind = "clock_gate"
        elif any(child[0] in ("ff", "latch") for child in children):
            kind = "sequential"
        elif not outputs:
            kind = "physical"
        elif all(function in ("0", "1") for function in functions):
            kind = "tie"
        elif len(inputs) == 1 and len(outputs) == 1 and \
                re.fullmatch(rf"!?{inputs[0]}'?", re.sub(r"[()]", "", functions[0])):
            kind = "buffer"
        else:
            kind = "logic"
        classes[cell[1][0]] = kind
    return classes


def classify(instances, nets, classes):
    """Kind and unit of every instance."""
    loads = {}
    clocked = set()
    for _, driver, clock, pins in nets:
        loads.setdefault(driver, []).extend(pins)
        if clock == "1":
            clocked.add(driver)

    unit_cache = {}

    def resolved_unit(name, trail=()):
        """A cell at the top takes the unit that most of its loads have, through further such cells."""
        if name in instances and not instances[name]["top"]:
            return unit_of_name(name)
        if name in unit_cache:
            return unit_cache[name]
        if name in trail:
            return None
        votes = {}
        for pin in loads.get(name, []):
            load = pin.rsplit("/", 1)[0]
            if load in instances:
                unit = resolved_unit(load, trail + (name,))
            else:
                unit = "u_sample" if pin.startswith(SAMPLE_PORTS) else None
            if unit:
                votes[unit] = votes.get(unit, 0) + 1
        unit = max(sorted(votes), key=lambda key: votes[key]) if votes else None
        unit_cache[name] = unit
        return unit

    sys.setrecursionlimit(100000)
    for name, row in instances.items():
        master = row["master"]
        cell = classes.get(master)
        unit = resolved_unit(name)
        top = row["top"]
        leaf = name.rsplit("/", 1)[-1]
        if cell == "macro":
            kind = "macro"
        elif cell == "physical":
            kind = "physical"
        elif cell == "tie":
            kind = "tie"
        elif cell == "clock_gate":
            kind = "clock_gate"
        elif cell == "buffer" and top and (CLOCK_TREE_NAMES.match(name) or name in clocked):
            kind = "clock_tree"
        elif unit == "u_sample":
            kind = "sample"
        elif cell == "sequential":
            kind = "flop"
        elif cell == "buffer" and top and name.startswith("fanout_"):
            kind = "fanout_tree"
        elif cell == "buffer" and (master.startswith("sg13g2_dlygate") or HOLD_NAMES.match(leaf)):
            kind = "hold"
        elif cell == "buffer" and (REPAIR_NAMES.match(leaf) or (top and name.startswith("port_buffer_"))):
            kind = "repair"
        elif cell in ("logic", "buffer") and not top:
            kind = "combinational"
        else:
            kind = "unclassified"
        if unit is None:
            unit = "repair" if kind in ("repair", "hold", "fanout_tree") else "top"
        row["kind"] = kind
        row["unit"] = unit


# SUMMARY
COLUMNS = ("internal_mw", "switching_mw", "leakage_mw", "total_mw")


def table(title, groups, order=None):
    lines = [title, f"{'':36s} {'count':>8s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total mW':>10s} {'share':>7s}"]
    total = sum(group["total_mw"] for group in groups.values()) or 1.0
    keys = order or sorted(groups, key=lambda key: -groups[key]["total_mw"])
    for key in keys:
        group = groups.get(key)
        if not group:
            continue
        # no minus sign on a sum that rounds to zero
        group = {name: round(value, 4) + 0.0 if isinstance(value, float) else value for name, value in group.items()}
        count = "" if group["count"] is None else group["count"]
        lines.append(f"{key:36s} {count:>8} {group['internal_mw']:10.3f} {group['switching_mw']:10.3f} "
                     f"{group['leakage_mw']:10.4f} {group['total_mw']:10.3f} {100 * group['total_mw'] / total:6.1f}%")
    return lines


def grouped(rows, key):
    groups = {}
    for row in rows:
        group = groups.setdefault(key(row), {"count": 0, **{column: 0.0 for column in COLUMNS}})
        group["count"] += 1
        for column in COLUMNS:
            group[column] += row[column]
    return groups


def breakdown(out, database, liberty, report, activity, started):
    """instances.tsv and the summary from the tool's report, and the verdict."""
    # ANNOTATION
    annotation = re.search(r"^POWER PINS annotated (\d+) of (\d+)$", report, re.M)
    parasitics = re.search(r"^POWER PARASITICS (.+)$", report, re.M)
    design_total = re.search(r"^POWER DESIGN internal (\S+) switching (\S+) leakage (\S+) total (\S+)$", report, re.M)
    if not annotation or not parasitics or not design_total:
        fail(f"a section of the power report is missing; see {out / 'power.log'}")
    ports = re.search(r"^POWER PORTS clock (\S+) data (\S+)$", report, re.M)
    if not ports:
        fail(f"the power report has no figure for the nets from the ports; see {out / 'power.log'}")
    voltage = float(liberty_groups(liberty[0])[2]["nom_voltage"])
    clock_ports, data_ports = (0.5 * float(value) * voltage ** 2 * 1e3 for value in ports.groups())
    annotated, pin_count = int(annotation.group(1)), int(annotation.group(2))
    share = annotated / pin_count if pin_count else 0.0

    # INSTANCES
    rows = {}
    with open(out / "power_instances.tsv") as handle:
        for line in csv.DictReader(handle, delimiter="\t"):
            rows[line["instance"]] = {"master": line["master"], "top": line["top"] == "1",
                                      **{column: float(line[column.replace("_mw", "_w")]) * 1e3
                                         for column in COLUMNS}}
    nets = []
    with open(out / "power_nets.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            # the database escapes brackets and some slashes in names, the timer does not
            fields = [re.sub(r"\\(.)", r"\1", field) for field in fields]
            nets.append((fields[0], fields[1], fields[2], fields[3:]))
    if not rows:
        fail("the power report lists no instance")
    classes = {}
    for path in liberty:
        classes.update(cell_classes(liberty_groups(path)))
    classify(rows, nets, classes)
    ordered = sorted(rows.items(), key=lambda item: -item[1]["total_mw"])
    with open(out / "instances.tsv", "w") as handle:
        handle.write("instance\tmaster\tkind\tunit\t" + "\t".join(COLUMNS) + "\n")
        for name, row in ordered:
            handle.write(f"{name}\t{row['master']}\t{row['kind']}\t{row['unit']}\t" +
                         "\t".join(f"{row[column]:.6g}" for column in COLUMNS) + "\n")

    # SUMMARY
    values = list(rows.values())
    total = sum(row["total_mw"] for row in values)
    unclassified = [row for row in values if row["kind"] == "unclassified"]
    kinds = grouped(values, lambda row: row["kind"])
    kind_order = sorted(kinds, key=lambda key: KINDS.index(key))
    units = grouped(values, lambda row: row["unit"])
    within = grouped(values, lambda row: f"{row['unit']} {row['kind']}")
    lines = [f"database    {database}",
             f"parasitics  {parasitics.group(1)}",
             f"activity    {activity}",
             f"pins        {annotated} of {pin_count} annotated from the VCD ({100 * share:.1f}%), "
             f"{pin_count - annotated} with no activity from it (listed in annotation.txt)",
             f"total       {total:.3f} mW ({len(values)} instances; the tool's design total "
             f"{float(design_total.group(4)) * 1e3:.3f} mW)",
             f"unclassified {len(unclassified)} instances, {sum(row['total_mw'] for row in unclassified):.3f} mW",
             f"ports       {clock_ports + data_ports:.3f} mW switching on the nets that input ports drive "
             f"({clock_ports:.3f} mW on the clock ports), not in the total: no cell drives them",
             ""]
    tool_groups = {}
    for group in ("sequential", "combinational", "clock", "macro", "pad"):
        found = re.search(rf"^POWER {group.upper()} internal (\S+) switching (\S+) leakage (\S+) total (\S+)$",
                          report, re.M)
        if not found:
            fail(f"the power report has no {group} group; see {out / 'power.log'}")
        tool_groups[group] = {"count": None, **{column: float(value) * 1e3 for column, value in
                                              zip(COLUMNS, found.groups())}}
    lines += table("BY KIND", kinds, kind_order) + [""]
    lines += table("THE TOOL'S GROUPS (clock: the cells in clock networks)", tool_groups,
                   list(tool_groups)) + [""]
    lines += table("BY UNIT (top: cells at the top whose loads reach no unit; repair: such repair buffers)",
                   units) + [""]
    lines += table("BY KIND WITHIN UNIT", within) + [""]
    lines.append(f"run time {time.time() - started:.0f} s")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # VERDICT
    if share < MIN_ANNOTATED:
        fail(f"the activity covers {100 * share:.1f}% of the pins, under {100 * MIN_ANNOTATED:.0f}%")
    if abs(total - float(design_total.group(4)) * 1e3) > 0.01 * max(total, 1e-9):
        fail(f"the instances add up to {total:.3f} mW, the design total is {float(design_total.group(4)) * 1e3:.3f} mW")
    print(f"power_breakdown PASS: {total:.3f} mW, {100 * share:.1f}% of pins annotated")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="power by kind and unit of a placed, routed or final database")
    parser.add_argument("db")
    parser.add_argument("out")
    parser.add_argument("--spef", default="")
    parser.add_argument("--cores", type=int, default=4)
    arguments = parser.parse_args()

    database = Path(arguments.db).resolve()
    out = Path(arguments.out).resolve()
    if not database.is_file():
        fail(f"missing {database}")
    if arguments.spef and not Path(arguments.spef).is_file():
        fail(f"missing {arguments.spef}")
    for variable in ("POWER_LIBERTY", "POWER_LIBERTY_FAST", "POWER_SRAM_MODELS", "POWER_LAYER_RC"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set (run it as make power-breakdown)")
    liberty = os.environ["POWER_LIBERTY"].split()
    sram_models = [Path(path) for path in os.environ["POWER_SRAM_MODELS"].split()]
    for path in liberty + os.environ["POWER_LIBERTY_FAST"].split() + sram_models:
        if not Path(path).is_file():
            fail(f"missing {path}")
    shutil.rmtree(out, ignore_errors=True)
    (out / "sim").mkdir(parents=True)
    started = time.time()

    # NETLIST
    step(f"netlist of {database}")
    netlist = out / "sim" / "netlist.v"
    environment = dict(os.environ, POWER_DB=str(database), POWER_NETLIST=str(netlist))
    if run_logged(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "power_netlist.tcl")],
                  out / "netlist.log", env=environment) != 0 or not netlist.is_file():
        fail(f"no netlist written; see {out / 'netlist.log'}")

    # CELL MODELS
    step("cell models from the Liberty")
    library = liberty_groups(liberty[0])
    cells = {cell[1][0]: cell for cell in library[3] if cell[0] == "cell"}
    used = netlist_cells(netlist)
    macros = {path.stem for path in sram_models}
    missing = sorted(used - set(cells) - macros - {"tbd"})
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    models = out / "sim" / "cells.v"
    models.write_text("// generated by scripts/power_breakdown.py from " + Path(liberty[0]).name + "\n" +
                      "\n".join(cell_model(cells[name]) for name in sorted(used & set(cells))))

    # HARNESS
    # The bench stays as it is, one level down; the dump starts and ends at times given on the
    # second run's command line, which the first run's FIGURE lines give.
    config = tomllib.loads((ROOT / "signoff" / "tbd.toml").read_text())
    held = {}
    for entry in config.get("inserted", []):
        held.update(entry.get("hold", {}))
        for pattern in entry.get("ports", []):
            held.setdefault(pattern, 0)
    ports = re.search(r"\bmodule\s+tbd\s*\((.*?)\);(.*?)\n\s*wire", netlist.read_text(errors="replace")[:200000], re.S)
    if not ports:
        fail(f"no port list of tbd in {netlist}")
    inputs = re.findall(r"^\s*input\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*;", ports.group(2), re.M)
    forces = []
    for left, right, name in inputs:
        for pattern, value in held.items():
            if re.fullmatch(pattern.replace("*", ".*"), name):
                width = abs(int(left) - int(right)) + 1 if left else 1
                forces.append(f"      force power_top.bench.{name} = {width}'d{value};")
    harness = out / "sim" / "power_top.v"
    harness.write_text("\n".join([
        "`timescale 1ns/1ps",
        "module power_top;",
        "  tbd_tb bench ();",
        "  real from_ns;",
        "  real to_ns;",
        "  reg window_end = 1'b0;",
        "  initial begin",
        *forces,
        "    if ($value$plusargs(\"power_from_ns=%f\", from_ns) && $value$plusargs(\"power_to_ns=%f\", to_ns)) begin",
        "      #(from_ns);",
        f"      $dumpfile(\"{out / 'sim' / 'activity.vcd'}\");",
        "      $dumpvars(0, power_top.bench.dut);",
        "      $dumpvars(1, power_top.window_end);",
        "      #(to_ns - from_ns);",
        "      window_end = 1'b1;",
        "      #0.001;",
        "      $dumpflush;",
        "      $display(\"POWER WINDOW DONE\");",
        "      $finish;",
        "    end",
        "  end",
        "endmodule",
        ""]))
    control = out / "sim" / "trace.vlt"
    control.write_text("`verilator_config\n" +
                       "".join(f"tracing_off -file \"{path}\"\n" for path in sram_models[1:]))

    # BUILD
    step(f"Verilator build on {arguments.cores} jobs")
    design = json.loads((ROOT / "design.json").read_text())
    bench_files = [str(ROOT / path) for path in design["bench"]["files"]]
    build_dir = out / "sim" / "obj"
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_top", "-Mdir", str(build_dir),
               "-j", str(arguments.cores), "--output-split", "20000", "--output-split-cfuncs", "1000", "--x-assign", "0", "--x-initial", "0",
               str(control), str(models), *map(str, sram_models), str(netlist), *bench_files, str(harness)]
    if run_logged(command, out / "build.log") != 0 or not (build_dir / "Vpower_top").is_file():
        errors = [line for line in (out / "build.log").read_text(errors="replace").splitlines() if "%Error" in line]
        fail(f"Verilator stopped: {(errors or ['no message'])[0]}")

    # BENCH RUN
    # sign-off's workload run: its entry of the bench's runs, with the first clock's period last
    power = config.get("power", {})
    runs = {entry.replace("+", "").replace(" ", ","): entry for entry in design["bench"]["plusargs"]}
    if power.get("workload") not in runs:
        fail(f"signoff/tbd.toml names the workload '{power.get('workload')}', which is no run of the bench")
    plusargs = runs[power["workload"]].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    binary = str(build_dir / "Vpower_top")
    step(f"bench run {' '.join(plusargs)}")
    code = run_logged([binary, *plusargs], out / "bench.log", timeout=SIM_TIMEOUT_S)
    printed = bench_verdict(out / "bench.log", "bench run")
    if code != 0 or not printed or printed[-1].strip() != "BENCH PASS":
        fail(f"the bench run on the netlist did not end in BENCH PASS (exit {code}); see {out / 'bench.log'}")
    found = figures(printed)
    for figure in (power.get("from_ns"), power.get("to_ns")):
        if figure not in found:
            fail(f"the bench printed no FIGURE {figure}")
    from_ns, to_ns = float(found[power["from_ns"]]), float(found[power["to_ns"]])
    if not to_ns > from_ns:
        fail(f"empty window {from_ns} to {to_ns} ns")

    # WINDOW RUN
    step(f"activity from {from_ns} to {to_ns} ns")
    code = run_logged([binary, *plusargs, f"+power_from_ns={from_ns}", f"+power_to_ns={to_ns}"],
                      out / "window.log", timeout=SIM_TIMEOUT_S)
    # The second run must repeat the first up to the window's end.
    repeated = [line for line in bench_verdict(out / "window.log", "window run") if line != "POWER WINDOW DONE"]
    if repeated != printed[:len(repeated)]:
        fail("the window run printed other lines than the bench run")
    vcd = out / "sim" / "activity.vcd"
    if "POWER WINDOW DONE" not in (out / "window.log").read_text(errors="replace") or not vcd.is_file():
        fail(f"the window run did not reach {to_ns} ns (exit {code}); see {out / 'window.log'}")

    shutil.rmtree(build_dir)
    escape_scopes(vcd)

    # POWER
    step("power in OpenROAD")
    environment = dict(os.environ, POWER_DB=str(database), POWER_VCD=str(vcd), POWER_SCOPE="power_top/bench/dut",
                       POWER_SDC=str(ROOT / "constraints" / "tbd_func.sdc"), POWER_SPEF=arguments.spef,
                       POWER_OUT=str(out))
    code = run_logged(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.cores), "-exit",
                       str(ROOT / "scripts" / "power_report.tcl")], out / "power.log", env=environment)
    report = (out / "power.log").read_text(errors="replace")
    if code != 0 or "POWER REPORT DONE" not in report:
        errors = [line for line in report.splitlines() if "Error" in line or "ERROR" in line]
        fail(f"openroad stopped: {(errors or ['no message'])[0]}; see {out / 'power.log'}")

    breakdown(out, database, liberty, report, f"{' '.join(plusargs)}, {from_ns} to {to_ns} ns ({to_ns - from_ns:.1f} ns)", started)

if __name__ == "__main__":
    main()
