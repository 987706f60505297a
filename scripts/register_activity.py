#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "scripts" / "register_activity_top.sv"
BENCH = ROOT / "tb" / "tbd_tb.sv"
CORE_PERIOD_NS = 8.333
MINIMUM_CYCLES = 1000
TIMEOUT_S = 1800
CLOCKS = ("clk_core", "clk_smp", "clk_reg")
TRACE_PREFIX = "register_activity_top.bench.dut."
FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}

# Port lists of the kit's clock gate and SRAM, so that yosys can read the RTL without their models.
KIT_PORTS = """(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
endmodule
"""


def fail(text):
    print(f"register_activity FAIL: {text}")
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set, so the kit's cell models cannot be found")
    reference = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = reference / "sg13g2_stdcell" / "verilog"
    memories = reference / "sg13g2_sram" / "verilog"
    return [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v",
            memories / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
            memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def run_logged(argv, log, timeout=TIMEOUT_S, cwd=ROOT):
    try:
        done = subprocess.run(argv, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{Path(argv[0]).name} ran past {timeout} s")
    except OSError as error:
        fail(f"{argv[0]} cannot run ({error})")
    log.write_text(done.stdout + done.stderr)
    return done


# ARGUMENTS
parser = argparse.ArgumentParser(description="share of window cycles in which each register of tbd loads new data")
parser.add_argument("--test", default="workload", help="the bench's run (default workload)")
parser.add_argument("--out", default=str(ROOT / "build" / "activity"), help="work and result folder")
parser.add_argument("--keep-trace", action="store_true", help="keep the VCD trace (about 350 MB)")
arguments = parser.parse_args()

started = time.monotonic()
work = Path(arguments.out).resolve()
work.mkdir(parents=True, exist_ok=True)
try:
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
except (OSError, ValueError, KeyError) as error:
    fail(f"design.json gives no file list ({error})")
models = kit_models()
missing = [str(path) for path in sources + models + [WRAPPER, BENCH] if not path.is_file()]
if missing:
    fail(f"missing file {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))

# REGISTERS
# Every flop that yosys infers from the RTL, named by slang after the register that it drives, kept
# even where nothing reads it. A second netlist after opt_dff gives each flop's load enable.
(work / "kit_ports.v").write_text(KIT_PORTS)
plain_json = work / "registers.json"
enable_json = work / "enables.json"
script = (f"read_slang --top tbd {' '.join(map(str, sources))} {work / 'kit_ports.v'}; hierarchy -top tbd; proc; flatten; "
          f"setattr -set keep 1 t:$*dff*; opt_clean; write_json {plain_json}; opt_expr; opt_clean; opt_dff -nosdff; write_json {enable_json}")
for stale in (plain_json, enable_json):
    stale.unlink(missing_ok=True)
done = run_logged(["yosys", "-q", "-p", script], work / "yosys.log")
if done.returncode != 0 or not plain_json.is_file() or not enable_json.is_file():
    first = next((line for line in (done.stdout + done.stderr).splitlines() if "ERROR" in line or "error" in line), "no message")
    fail(f"yosys stopped: {first}")
netlist = json.loads(plain_json.read_text())["modules"]["tbd"]
nets = netlist["netnames"]

# clock roots through the kit's clock gates
root_of = {}
for clock in CLOCKS:
    if clock not in nets:
        fail(f"tbd has no port {clock}")
    root_of[nets[clock]["bits"][0]] = (clock, None)
gate_input = {}
for name, cell in netlist["cells"].items():
    if cell["type"] == "sg13g2_slgcp_1":
        gate_input[cell["connections"]["GCLK"][0]] = (name.removesuffix(".u_gate"), cell["connections"]["CLK"][0])


def clock_of(bit):
    gate = None
    for _ in range(8):
        if bit in root_of:
            return root_of[bit][0], gate
        if bit not in gate_input:
            break
        gate, bit = gate_input[bit]
    return None, gate


registers = []
for name, cell in netlist["cells"].items():
    if cell["type"] not in FLOP_TYPES:
        continue
    path = name.removeprefix("$driver$")
    net = re.sub(r"\[\d+:\d+\]$", "", path)
    if net not in nets:
        fail(f"flop {name} names no register of the RTL")
    position = {bit: index for index, bit in enumerate(nets[net]["bits"])}
    quotient = cell["connections"]["Q"]
    if any(bit not in position for bit in quotient):
        fail(f"flop {name} drives bits outside {net}")
    clock, gate = clock_of(cell["connections"]["CLK"][0])
    if clock is None:
        fail(f"the clock of {path} comes from no clock port")
    if int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) != 1:
        fail(f"{path} is clocked on the falling edge, which the count does not handle")
    registers.append({"path": path, "net": net, "bits": [position[bit] for bit in quotient], "clock": clock,
                      "gate": gate, "source": cell["attributes"].get("src", "").replace(f"{ROOT}/", ""),
                      "changed": 0, "enable": []})
if not registers:
    fail("yosys finds no register in the RTL")
register_of_bit = {(register["net"], bit): register for register in registers for bit in register["bits"]}

# LOAD ENABLES
# An enable is measured where its net, or a small expression of named nets, is in the trace; the rest
# are reported as not measured.
enabled = json.loads(enable_json.read_text())["modules"]["tbd"]
names_of_bit = defaultdict(list)
for name, entry in enabled["netnames"].items():
    if not entry["hide_name"]:
        for index, bit in enumerate(entry["bits"]):
            names_of_bit[bit].append((name, index))
driver_of = {}
for name, cell in enabled["cells"].items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for index, bit in enumerate(cell["connections"][port]):
                driver_of[bit] = (cell, index)
LOGIC = {"$not", "$logic_not", "$and", "$or", "$xor", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or",
         "$reduce_bool", "$eq", "$ne", "$mux"}
enable_cells = [cell for cell in enabled["cells"].values() if cell["type"] in FLOP_TYPES and "EN" in cell["connections"]]

# GATE ENABLES
gates = sorted({register["gate"] for register in registers if register["gate"]}, key=natural)

# BUILD
program_folder = work / "obj"
program = program_folder / "activity"
program.unlink(missing_ok=True)
build = run_logged(["verilator", "--binary", "--timing", "--trace", "--trace-max-width", "4096", "--timescale", "1ns/1ps",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                    "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", "4", "--top-module", "register_activity_top",
                    "--Mdir", str(program_folder), "-o", program.name, str(WRAPPER), str(BENCH),
                    *map(str, sources), *map(str, models)], work / "build.log")
if build.returncode != 0 or not program.is_file():
    first = re.search(r"^%Error.*", build.stdout + build.stderr, re.M)
    fail(f"verilator stopped: {first[0] if first else 'no message'}; see {work / 'build.log'}")

# RUN
trace = work / "activity.vcd"
trace.unlink(missing_ok=True)
run = run_logged([str(program), "+verilator+seed+1", f"+test={arguments.test}", f"+trace={trace}",
                  f"+period_ns={CORE_PERIOD_NS}"], work / "run.log")
output = run.stdout + run.stderr
if "BENCH FAIL" in output or not re.search(r"^BENCH PASS$", output, re.M):
    fail(f"the bench did not print BENCH PASS for +test={arguments.test}; see {work / 'run.log'}")
window = {}
for figure in ("workload_from_ns", "workload_to_ns"):
    found = re.search(rf"^FIGURE {figure} ([\d.]+)$", output, re.M)
    if not found:
        fail(f"the bench printed no FIGURE {figure} for +test={arguments.test}, so the power window is unknown")
    window[figure] = float(found[1])
from_ns, to_ns = window["workload_from_ns"], window["workload_to_ns"]
if not trace.is_file():
    fail(f"the run wrote no trace {trace}")
simulated = time.monotonic()

# TRACE HEADER
variables = {}
scopes = []
timescale_ns = None
with open(trace) as vcd:
    header = []
    for line in vcd:
        header.append(line)
        if "$enddefinitions" in line:
            break
text = "".join(header)
unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
if not unit:
    fail("the trace gives no timescale")
timescale_ns = int(unit[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[unit[2]]
for token in re.finditer(r"\$scope\s+\S+\s+(\S+)\s+\$end|\$upscope\s+\$end|\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end", text):
    if token[0].startswith("$scope"):
        scopes.append(token[1])
    elif token[0].startswith("$upscope"):
        scopes.pop()
    else:
        path = ".".join(scopes + [token[4]])
        if path.startswith(TRACE_PREFIX):
            variables[path[len(TRACE_PREFIX):]] = (token[3], int(token[2]))

# WATCHES
# Registers are matched by path; a bit index counts from the least significant bit in the RTL and the trace.
watch_registers = defaultdict(list)
unmatched = []
for register in registers:
    entry = variables.get(register["net"])
    if entry is None or entry[1] != len(nets[register["net"]]["bits"]):
        unmatched.append(register["path"])
        continue
    watch_registers[entry[0]].append(register)
if not watch_registers:
    fail(f"the trace holds no register of the design (+test={arguments.test}); see {trace}")
if unmatched:
    fail(f"{len(unmatched)} registers are not in the trace, first {unmatched[0]}")
clock_codes = {}
for clock in CLOCKS:
    if clock not in variables:
        fail(f"the trace holds no {clock}")
    clock_codes[variables[clock][0]] = clock


def leaf(bit):
    for name, index in names_of_bit.get(bit, ()):
        if name in variables:
            return ("net", variables[name][0], index)
    return None


def expression(bit, depth=0):
    """An enable bit as a tree over traced nets, or None."""
    if bit in ("0", "1"):
        return ("const", int(bit))
    found = leaf(bit)
    if found or depth > 4 or bit not in driver_of:
        return found
    cell, index = driver_of[bit]
    if cell["type"] not in LOGIC:
        return None
    operands = {}
    for port in ("A", "B", "S"):
        if port in cell["connections"]:
            operands[port] = [expression(item, depth + 1) for item in cell["connections"][port]]
            if any(item is None for item in operands[port]):
                return None
    return ("cell", cell["type"], index, operands)


def evaluate(node, sample):
    if node[0] == "const":
        return node[1]
    if node[0] == "net":
        value = sample[node[1]]
        return 1 if node[2] < len(value) and value[-1 - node[2]] == "1" else 0
    kind, index, operands = node[1], node[2], node[3]
    a = [evaluate(item, sample) for item in operands.get("A", [])]
    b = [evaluate(item, sample) for item in operands.get("B", [])]
    pick = lambda values: values[index] if index < len(values) else 0
    if kind == "$not":
        return 1 - pick(a)
    if kind == "$and":
        return pick(a) & pick(b)
    if kind == "$or":
        return pick(a) | pick(b)
    if kind == "$xor":
        return pick(a) ^ pick(b)
    if kind == "$mux":
        return pick(b) if evaluate(operands["S"][0], sample) else pick(a)
    if index:
        return 0
    if kind == "$logic_not":
        return int(not any(a))
    if kind == "$logic_and":
        return int(any(a) and any(b))
    if kind == "$logic_or":
        return int(any(a) or any(b))
    if kind == "$reduce_and":
        return int(all(a))
    if kind in ("$reduce_or", "$reduce_bool"):
        return int(any(a))
    width = max(len(a), len(b))
    equal = a + [0] * (width - len(a)) == b + [0] * (width - len(b))
    return int(equal) if kind == "$eq" else int(not equal)


enables = []
unmeasured_enables = 0
for cell in enable_cells:
    owner = next((register_of_bit[key] for bit in cell["connections"]["Q"] for key in names_of_bit.get(bit, ())
                  if key in register_of_bit), None)
    if owner is None:
        continue
    tree = expression(cell["connections"]["EN"][0])
    polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
    if tree is None:
        unmeasured_enables += 1
        owner["enable"].append(None)
        continue
    record = {"tree": tree, "polarity": polarity, "clock": owner["clock"], "true": 0, "bits": len(cell["connections"]["Q"])}
    enables.append(record)
    owner["enable"].append(record)
for gate in gates:
    name = f"{gate}.enable"
    if name not in variables:
        fail(f"the trace holds no {name}")
    clock = next(register["clock"] for register in registers if register["gate"] == gate)
    enables.append({"tree": ("net", variables[name][0], 0), "polarity": 1, "clock": clock, "true": 0, "gate": gate})

sampled_codes = set()


def collect(node):
    if node[0] == "net":
        sampled_codes.add(node[1])
    elif node[0] == "cell":
        for items in node[3].values():
            for item in items:
                collect(item)


for record in enables:
    collect(record["tree"])
enables_of_clock = defaultdict(list)
for record in enables:
    enables_of_clock[record["clock"]].append(record)

# TRACE BODY
# Values at a time step are final; the first old value of each code within the step is kept, so a
# rising clock samples the enables as they were before its edge.
watched = set(watch_registers) | set(clock_codes) | sampled_codes
values = {}
edges = {clock: 0 for clock in CLOCKS}
first_ps = from_ns / timescale_ns
last_ps = to_ns / timescale_ns
now = 0
before = {}


def close_step():
    inside = first_ps <= now < last_ps
    if not inside:
        return
    for code, clock in clock_codes.items():
        if code in before and before[code] == "0" and values.get(code) == "1":
            edges[clock] += 1
            if enables_of_clock[clock]:
                sample = {code: before.get(code, values.get(code, "0")) for code in sampled_codes}
                for record in enables_of_clock[clock]:
                    if evaluate(record["tree"], sample) == record["polarity"]:
                        record["true"] += 1
    for code, old in before.items():
        for register in watch_registers.get(code, ()):
            width = len(nets[register["net"]]["bits"])
            new = values[code].rjust(width, "0")
            old_padded = old.rjust(width, "0")
            if any(new[-1 - bit] != old_padded[-1 - bit] for bit in register["bits"]):
                register["changed"] += 1


with open(trace) as vcd:
    for line in vcd:
        if "$enddefinitions" in line:
            break
    for line in vcd:
        first = line[0]
        if first == "#":
            close_step()
            before.clear()
            now = int(line[1:])
            if now >= last_ps:
                break
            continue
        if first == "b":
            value, code = line[1:].split()
        elif first in "01xzXZ":
            value, code = first, line[1:].strip()
        else:
            continue
        if code in watched:
            if code not in before:
                before[code] = values.get(code, "x")
            values[code] = value
    else:
        close_step()
if not arguments.keep_trace:
    trace.unlink()

window_cycles = edges["clk_core"]
if window_cycles < MINIMUM_CYCLES:
    fail(f"the window {from_ns} to {to_ns} ns holds {window_cycles} clk_core cycles, fewer than {MINIMUM_CYCLES}")

# RESULTS
# unit: down to the first instance below tbd; group: down to the deepest generate entry below the unit,
# else the register itself; kind: the group with its generate indices as *


def unit_of(path):
    parts = path.split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(re.sub(r"\[\d+\]", "[*]", item) for item in parts[:depth + 1]), depth + 1
    return "tbd", 0


def share(count, total):
    return count / total if total else 0.0


for register in registers:
    unit, depth = unit_of(register["path"])
    parts = register["path"].split(".")
    entries = [index for index in range(depth, len(parts) - 1) if re.search(r"\[\d+\]$", parts[index])]
    register["unit"] = unit
    register["group"] = ".".join(parts[:entries[-1] + 1]) if entries else register["path"]
    register["kind"] = re.sub(r"\[\d+(:\d+)?\]", "[*]", register["group"])
    register["cycles"] = edges[register["clock"]]
    register["share"] = share(register["changed"], register["cycles"])
    register["width"] = len(register["bits"])
    measured = [record for record in register["enable"] if record]
    register["enable_share"] = (max(share(record["true"], edges[record["clock"]]) for record in measured)
                                if measured and len(measured) == len(register["enable"]) else None)

# A register loads only when its enable is true and its clock gate is open, so a count above either
# means that the trace was misread.
gate_share = {record["gate"]: share(record["true"], edges[record["clock"]]) for record in enables if "gate" in record}
for register in registers:
    limits = [value for value in (register["enable_share"], gate_share.get(register["gate"])) if value is not None]
    if limits and register["share"] > min(limits) + 1e-9:
        fail(f"{register['path']} changes in {register['share']:.4f} of cycles, more than its enable or gate "
             f"is true ({min(limits):.4f})")

with open(work / "registers.tsv", "w") as table:
    table.write("path\tunit\tgroup\tclock\tgate\tbits\tchanged_cycles\twindow_cycles\tshare\tenable_share\tsource\n")
    for register in sorted(registers, key=lambda item: natural(item["path"])):
        enable = "-" if not register["enable"] else ("unmeasured" if register["enable_share"] is None
                                                      else f"{register['enable_share']:.4f}")
        table.write(f"{register['path']}\t{register['unit']}\t{register['group']}\t{register['clock']}\t"
                    f"{register['gate'] or '-'}\t{register['width']}\t{register['changed']}\t{register['cycles']}\t"
                    f"{register['share']:.4f}\t{enable}\t{register['source']}\n")


def summary(key):
    rows = defaultdict(list)
    for register in registers:
        rows[register[key]].append(register)
    lines = []
    for name, members in sorted(rows.items(), key=lambda item: natural(item[0])):
        bits = sum(item["width"] for item in members)
        mean = sum(item["width"] * item["share"] for item in members) / bits
        clocks = ",".join(sorted({item["clock"] for item in members}))
        gated = sum(item["width"] for item in members if item["gate"])
        with_enable = [item for item in members if item["enable_share"] is not None]
        enable_bits = sum(item["width"] for item in with_enable)
        enable = (f"{sum(item['width'] * item['enable_share'] for item in with_enable) / enable_bits:.3f}"
                  if enable_bits else "-")
        lines.append((name, len(members), bits, mean, max(item["share"] for item in members), clocks, gated, enable))
    return lines


def write_summary(lines, title, path):
    with open(path, "w") as table:
        table.write(f"{title}\tregisters\tbits\tmean_share\tmax_share\tclocks\tgated_bits\tenable_share\n")
        for line in lines:
            table.write("\t".join(str(item) if not isinstance(item, float) else f"{item:.4f}" for item in line) + "\n")
    width = max(len(line[0]) for line in lines)
    print(f"\n{title.upper():<{width}}  {'regs':>5} {'bits':>7} {'mean':>6} {'max':>6}  {'gated':>6} {'enable':>6}  clocks")
    for name, count, bits, mean, peak, clocks, gated, enable in lines:
        print(f"{name:<{width}}  {count:>5} {bits:>7} {mean:>6.3f} {peak:>6.3f}  {gated:>6} {enable:>6}  {clocks}")


print(f"window {from_ns:.1f} to {to_ns:.1f} ns (+test={arguments.test}): clk_core {edges['clk_core']}, "
      f"clk_smp {edges['clk_smp']}, clk_reg {edges['clk_reg']} rising edges")
print("share: cycles in which the register's value changes, over its clock's edges in the window; mean is bit-weighted")
print("enable: bit-weighted share of cycles with the load enable true, over registers whose enable was measured")
write_summary(summary("unit"), "unit", work / "units.tsv")
write_summary(summary("kind"), "group kind", work / "kinds.tsv")
groups = summary("group")
with open(work / "groups.tsv", "w") as table:
    table.write("group\tregisters\tbits\tmean_share\tmax_share\tclocks\tgated_bits\tenable_share\n")
    for line in groups:
        table.write("\t".join(str(item) if not isinstance(item, float) else f"{item:.4f}" for item in line) + "\n")

print("\nLOAD ENABLES BY ALWAYS BLOCK (share of cycles with the enable true, and the registers' change share)")
blocks = defaultdict(list)
for register in registers:
    if register["enable"]:
        blocks[re.sub(r"\.\d+(-\d+\.\d+)?$", "", register["source"])].append(register)
for source, members in sorted(blocks.items(), key=lambda item: natural(item[0])):
    instances = sorted({register["group"] for register in members})
    shares = [register["enable_share"] for register in members if register["enable_share"] is not None]
    changes = [register["share"] for register in members]
    names = sorted({register["path"].rsplit(".", 1)[-1] for register in members})
    enable = f"{min(shares):.3f}-{max(shares):.3f}" if shares else "unmeasured"
    print(f"{source:<32} {len(instances):>3} instances  enable {enable:<11}  change {min(changes):.3f}-{max(changes):.3f}  "
          f"{' '.join(names)[:60]}")

print("\nLINE BUFFER CLOCK GATES (enable share, and the most active register behind each)")
for record in enables:
    if "gate" in record:
        behind = [register for register in registers if register["gate"] == record["gate"]]
        busiest = max(behind, key=lambda item: item["share"])
        print(f"{record['gate']:<48} {share(record['true'], edges[record['clock']]):.4f}  "
              f"{len(behind)} registers, {sum(item['width'] for item in behind)} bits, max share {busiest['share']:.4f}")

measured = sum(1 for record in enables if "gate" not in record)
total_bits = sum(register["width"] for register in registers)
mean = sum(register["width"] * register["share"] for register in registers) / total_bits
print(f"\nregister_activity DONE: {len(registers)} registers, {total_bits} bits, bit-weighted mean share {mean:.3f}; "
      f"{measured} load enables measured, {unmeasured_enables} not; simulation {simulated - started:.0f} s, "
      f"all {time.monotonic() - started:.0f} s; tables in {work}")
