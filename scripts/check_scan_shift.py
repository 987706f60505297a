#!/usr/bin/env python3
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "scan_shift"
PERIOD_NS = 40.0
EXTRA_SHIFTS = 16
TIMEOUT_S = 3600
USAGE = "usage: check_scan_shift.py NETLIST.v CHAINS.txt|CHAINS.json [TOP]"


def fail(text):
    print(f"check_scan_shift FAIL: {text}")
    sys.exit(1)


def read_chain_json(path):
    """The flow's chain list: {"chains": [{"scan_in": "scan_in[k]", "scan_out": "scan_out[k]", "clock", "length"}]}."""
    try:
        entries = json.loads(path.read_text())["chains"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no chain list ({error})")
    chains = {}
    for number, entry in enumerate(entries):
        try:
            index = int(re.fullmatch(r"scan_in\[(\d+)\]", entry["scan_in"]).group(1))
            if entry["scan_out"] != f"scan_out[{index}]":
                fail(f"{path}: chain {number} goes from {entry['scan_in']} to {entry['scan_out']}")
            clock, length = entry["clock"], int(entry["length"])
        except (AttributeError, KeyError, TypeError, ValueError):
            fail(f"{path}: unread chain entry {number}")
        if "flops" in entry and len(entry["flops"]) != length:
            fail(f"{path}: chain {index} lists {len(entry['flops'])} flops for a length of {length}")
        if index in chains or length < 1:
            fail(f"{path}: chain {index} listed twice or empty")
        chains[index] = (clock, length)
    return chains


def read_chains(path):
    if path.suffix == ".json":
        chains = read_chain_json(path)
        if sorted(chains) != list(range(len(chains))) or not chains:
            fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
        return chains
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"chain\s+(\d+)\s+(\S+)\s+(\d+)", text)
        if not match:
            fail(f"{path}:{number}: unread line '{line.strip()}'")
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if index in chains:
            fail(f"{path}:{number}: chain {index} listed twice")
        if length < 1:
            fail(f"{path}:{number}: chain {index} is empty")
        chains[index] = (clock, length)
    if not chains:
        fail(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def read_ports(path, top):
    """Direction and width of each port of the top module, from its declarations."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} has no module {top}")
    body = module.group(1)
    ports = {}
    for direction, left, right, names in re.findall(
            r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*?)\s*[;)]",
            body):
        width = abs(int(left) - int(right)) + 1 if left else 1
        for name in re.split(r"\s*,\s*", names.strip()):
            name = re.sub(r"^(?:input|output|inout|wire|reg|logic)\s+", "", name).strip()
            if re.fullmatch(r"\\?[\w$\[\]]+", name):
                ports[name.lstrip("\\")] = (direction, width)
    if not ports:
        fail(f"no port of {top} could be read in {path}")
    return ports


def pattern_bits(index, count):
    """0110 1001, then a sequence of no period, so a chain of the wrong length cannot match."""
    generator = random.Random(1000 + index)
    head = [0, 1, 1, 0, 1, 0, 0, 1]
    return (head + [generator.randint(0, 1) for _ in range(count)])[:count]


def delayed_models(pdk):
    """The kit's cell models with 50 ps on flop and latch outputs.

    With zero-delay models, a flop behind a shorter clock branch changes its output in the same time
    step as a later branch's clock edge, and Icarus then shifts two bits at once. The copy goes under
    build/ and is made afresh on every run.
    """
    source = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    if not source.is_file():
        fail(f"missing {source}")
    text, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,\s*(int_fwire_IQN?)\s*\)\s*;", r"buf #0.05 (\1, \2);",
                          source.read_text())
    if count == 0:
        fail(f"no flop output found to delay in {source}")
    copy = WORK / "sg13g2_stdcell_delayed_q.v"
    copy.write_text(text)
    return copy


# INPUTS
if len(sys.argv) not in (3, 4):
    fail(USAGE)
netlist, chain_file = Path(sys.argv[1]), Path(sys.argv[2])
top = sys.argv[3] if len(sys.argv) == 4 else "tbd"
for path in (netlist, chain_file):
    if not path.is_file():
        fail(f"missing {path}")
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set, so the kit's cell models cannot be found")

chains = read_chains(chain_file)
ports = read_ports(netlist, top)
for name in ("scan_in", "scan_out", "test_mode", "test_scan_en"):
    if name not in ports:
        fail(f"{top} has no port {name}")
if ports["scan_in"][1] != len(chains) or ports["scan_out"][1] != len(chains):
    fail(f"{top} has {ports['scan_in'][1]} scan inputs and {ports['scan_out'][1]} scan outputs "
         f"for {len(chains)} chains")
clocks = sorted({clock for clock, _ in chains.values()})
for clock in clocks:
    if ports.get(clock, ("",))[0] != "input":
        fail(f"{top} has no clock input {clock}")

# HARNESS
WORK.mkdir(parents=True, exist_ok=True)
shifts = max(length for _, length in chains.values()) + EXTRA_SHIFTS
lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
for clock in clocks:
    lines.append(f"  reg {clock} = 1'b0;")
    lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")
lines += [f"  reg [{len(chains) - 1}:0] scan_in_drive = {len(chains)}'d0;",
          f"  wire [{len(chains) - 1}:0] scan_out_seen;", ""]
connections = []
for name, (direction, width) in sorted(ports.items()):
    if direction != "input":
        if name == "scan_out":
            connections.append(f".{name}(scan_out_seen)")
        continue
    if name in clocks:
        value = name
    elif name == "scan_in":
        value = "scan_in_drive"
    elif name in ("test_mode", "test_scan_en") or re.fullmatch(r"rst\w*_n", name):
        value = f"{width}'b" + "1" * width
    else:
        value = f"{width}'d0"
    connections.append(f".{name}({value})")
lines.append(f"  {top} dut (")
lines.append(",\n".join(f"    {item}" for item in connections))
lines += ["  );", ""]

# Each chain shifts on its own clock. scan_in changes mid-cycle, and scan_out is read just before
# each rising edge, so after k shifts it holds the bit that went in at shift k - length + 1.
for index, (clock, length) in sorted(chains.items()):
    bits = pattern_bits(index, shifts)
    vector = "".join(str(bit) for bit in reversed(bits))
    lines += [f"  reg [{shifts - 1}:0] pattern_{index} = {shifts}'b{vector};",
              f"  integer shift_{index} = 0;",
              f"  integer right_{index} = 0;",
              f"  integer wrong_{index} = 0;",
              f"  initial scan_in_drive[{index}] = pattern_{index}[0];",
              f"  always @(negedge {clock}) begin",
              f"    if (shift_{index} >= {length} && shift_{index} <= {shifts}) begin",
              f"      if (scan_out_seen[{index}] === pattern_{index}[shift_{index} - {length}])",
              f"        right_{index} = right_{index} + 1;",
              f"      else begin",
              f"        if (wrong_{index} == 0)",
              f"          $display(\"SCAN chain {index} first wrong bit after shift %0d: %b, expected %b\",",
              f"                   shift_{index}, scan_out_seen[{index}], pattern_{index}[shift_{index} - {length}]);",
              f"        wrong_{index} = wrong_{index} + 1;",
              f"      end",
              f"    end",
              f"    if (shift_{index} < {shifts})",
              f"      scan_in_drive[{index}] = pattern_{index}[shift_{index}];",
              f"  end",
              f"  always @(posedge {clock}) shift_{index} = shift_{index} + 1;",
              ""]
lines += ["  initial begin",
          f"    #({PERIOD_NS} * {shifts + 2});"]
for index, (clock, length) in sorted(chains.items()):
    lines.append(f"    $display(\"SCAN chain {index} {clock} {length} %0d right %0d wrong\", right_{index}, wrong_{index});")
lines += ["    $display(\"SCAN DONE\");", "    $finish;", "  end", "", "endmodule", ""]
harness = WORK / "scan_shift_tb.v"
harness.write_text("\n".join(lines))

# BUILD AND RUN
reference = Path(pdk) / "ihp-sg13g2" / "libs.ref"
models = [reference / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", delayed_models(pdk),
          reference / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
          reference / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
for path in models:
    if not path.is_file():
        fail(f"missing {path}")
image = WORK / "scan_shift.vvp"
image.unlink(missing_ok=True)
build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image),
                        str(harness), str(netlist.resolve()), *map(str, models)], capture_output=True, text=True)
(WORK / "build.log").write_text(build.stdout + build.stderr)
if build.returncode != 0 or not image.is_file():
    errors = [line for line in (build.stderr + build.stdout).splitlines() if "error" in line.lower()]
    fail(f"iverilog stopped: {(errors or ['no message'])[0]}")
try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT_S, cwd=WORK)
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {TIMEOUT_S} s")
output = run.stdout + run.stderr
(WORK / "run.log").write_text(output)
if "SCAN DONE" not in output:
    fail(f"the simulation did not finish (vvp exit {run.returncode}); see {WORK / 'run.log'}")

# VERDICT
expected = shifts - min(length for _, length in chains.values()) + 1
broken = []
for index, (clock, length) in sorted(chains.items()):
    found = re.search(rf"^SCAN chain {index} \S+ \d+ (\d+) right (\d+) wrong$", output, re.M)
    if not found:
        fail(f"no result for chain {index}")
    right, wrong = int(found.group(1)), int(found.group(2))
    compared = shifts - length + 1
    first = re.search(rf"^SCAN chain {index} first wrong bit (.*)$", output, re.M)
    print(f"chain {index:2d} {clock:9s} {length:6d} flops: {right} of {compared} bits out right")
    if wrong or right != compared:
        broken.append(f"chain {index} ({clock}, {length} flops) {first.group(1) if first else 'no bits out'}")
if broken:
    fail("; ".join(broken))
print(f"check_scan_shift PASS: {len(chains)} chains shift a pattern of {shifts} bits through "
      f"in exactly their listed lengths")
