#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "four_state_tb.v"
WORK = ROOT / "build" / "checks" / "four_state"
TIMEOUT_S = 3600


def fail(text):
    print(f"four_state_sim FAIL: {text}")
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


def read_list(path):
    files = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        entry = Path(os.path.expandvars(line))
        if "$" in str(entry):
            fail(f"{path}:{number}: unset variable in {line}")
        files.append(entry if entry.is_absolute() else path.parent / entry)
    if not files:
        fail(f"{path} lists no file")
    return files


def design_files():
    try:
        design = json.loads((ROOT / "design.json").read_text())
        return [ROOT / name for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        fail(f"design.json gives no file list ({error})")


# ARGUMENTS
# The RTL holds kit cells (clock gates) and the SRAM macro, so the kit's models always come along.
arguments = sys.argv[1:]
if any(argument.startswith("-") for argument in arguments):
    fail(f"unknown option among {' '.join(arguments)}; usage: four_state_sim.py [FILE.v | LIST.f ...]")

sources = []
for argument in arguments:
    path = Path(argument).resolve()
    sources += read_list(path) if path.suffix == ".f" and path.is_file() else [path]
if not sources:
    sources = design_files()
sources += kit_models()

missing = [str(path) for path in sources + [HARNESS] if not path.is_file()]
if missing:
    fail(f"missing file {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))

# BUILD
WORK.mkdir(parents=True, exist_ok=True)
image = WORK / "four_state.vvp"
image.unlink(missing_ok=True)
build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(image),
                        str(HARNESS), *map(str, sources)], capture_output=True, text=True)
(WORK / "build.log").write_text(build.stdout + build.stderr)
if build.returncode != 0 or not image.is_file():
    first = next((line for line in (build.stderr + build.stdout).splitlines() if line.strip()), "no message")
    fail(f"iverilog stopped: {first}")

# RUN
try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT_S, cwd=WORK)
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {TIMEOUT_S} s")
output = run.stdout + run.stderr
(WORK / "run.log").write_text(output)

summary = re.search(r"^FOUR_STATE SAMPLES (\d+) FAILURES (\d+)$", output, re.M)
failures = [line[len("FOUR_STATE FAIL "):] for line in output.splitlines()
            if line.startswith("FOUR_STATE FAIL ")]
passed = re.search(r"^FOUR_STATE PASS$", output, re.M)

if failures:
    count = int(summary.group(2)) if summary else len(failures)
    fail(failures[0] + (f" (and {count - 1} more)" if count > 1 else ""))
if run.returncode != 0 or not summary or not passed:
    fail(f"the harness did not finish (vvp exit {run.returncode}); see {WORK / 'run.log'}")
if int(summary.group(1)) == 0:
    fail("no output was sampled")
print(f"four_state_sim PASS: {int(summary.group(1)):,} samples of map_ready, rpt_valid and reg_ack, "
      "none unknown after reset and all 0 in reset")
