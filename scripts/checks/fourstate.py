#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_VERILOG = FLOW_HOME / "platforms/asap7/verilog"
MACROS = ["fakeram7_256x256", "fakeram_256x64"]
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
BENCH = ROOT / "tests/fourstate/erat_fourstate_tb.sv"
ACTIVITY = ["lookups", "results", "hits", "misses", "fills", "sweeps", "fabric"]


def fail(message):
    print(f"fourstate: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", nargs="+", help="RTL files in order (default: design.json)")
parser.add_argument("--work", default=str(ROOT / "build/checks/fourstate"))
arguments = parser.parse_args()

# sources
try:
    design = json.loads((ROOT / "design.json").read_text())
    rtl = arguments.rtl or [str(ROOT / name) for name in design["files"]]
except (OSError, KeyError, ValueError) as error:
    fail(f"no RTL file list: {error}")
for path in rtl + [str(BENCH)]:
    if not Path(path).is_file():
        fail(f"missing input {path}")

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

# macro models
# Icarus rejects the edge-sensitive path without a data source in the kit's
# specify block, so the models are compiled from copies without it.
models = []
for name in MACROS:
    source = KIT_VERILOG / f"{name}.v"
    if not source.is_file():
        fail(f"missing kit model {source}")
    text = source.read_text()
    stripped, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    if count != 1 or f"module {name}" not in stripped:
        fail(f"unexpected layout of {source}")
    copy = work / f"{name}.v"
    copy.write_text(stripped)
    models.append(str(copy))

# clock-gate model
gate_model = None
for path in sorted((KIT_VERILOG / "stdcell").glob("*.v")):
    if re.search(rf"^module\s+{CLOCK_GATE}\b", path.read_text(errors="replace"), re.M):
        gate_model = str(path)
        break
if gate_model is None:
    fail(f"no model of {CLOCK_GATE} under {KIT_VERILOG / 'stdcell'}")

# compile
image = work / "erat_fourstate_tb.vvp"
command = ["iverilog", "-g2012", "-s", "erat_fourstate_tb", "-o", str(image)]
command += rtl + models + [gate_model, str(BENCH)]
try:
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=600)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"iverilog did not run: {error}")
(work / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    errors = [line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line]
    print("\n".join(errors[:30]))
    fail(f"Icarus could not compile the RTL and bench, see {work / 'compile.log'}")

# simulate
try:
    simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1200)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"vvp did not finish: {error}")
(work / "simulate.log").write_text(simulated.stdout + simulated.stderr)
for line in simulated.stdout.splitlines():
    if line.startswith("unknown:"):
        print(line)

result = re.search(r"^RESULT (.*)$", simulated.stdout, re.M)
if simulated.returncode != 0 or result is None:
    fail(f"the simulation ended without a result, see {work / 'simulate.log'}")
figures = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", result.group(1))}
if any(key not in figures for key in ["samples", "unknown"] + ACTIVITY):
    fail(f"unreadable result line: {result.group(0)}")

# judgement
traffic = ", ".join(f"{key} {figures[key]}" for key in ACTIVITY)
idle = [key for key in ACTIVITY if figures[key] == 0]
if figures["samples"] == 0 or idle:
    fail(f"the bench did not exercise the block ({traffic})")
verdict = "PASS" if figures["unknown"] == 0 else "FAIL"
print(f"fourstate: {verdict} {figures['unknown']} unknown control-output values in "
      f"{figures['samples']} samples after reset (target 0); {traffic}")
sys.exit(0 if verdict == "PASS" else 1)
