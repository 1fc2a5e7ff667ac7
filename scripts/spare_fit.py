#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
from collections import Counter

SPARE_GATES = ["INVx1", "BUFx2", "BUFx4", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "XOR2x1"]
GROUP = {"INVx1": 2, "BUFx2": 1, "BUFx4": 1, "NAND2x1": 3, "NOR2x1": 3, "AOI21x1": 2, "OAI21x1": 2, "XOR2x1": 1}
SUFFIX = "_ASAP7_75t_L"


def fail(message):
    print(f"spare_fit: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True, help="ECO 1's plan (flow/eco1_cone.py), the patched cones")
parser.add_argument("--changes", required=True, help="ECO 1's change log")
parser.add_argument("--odb", required=True, help="placed database with spare cells")
parser.add_argument("--work", required=True)
parser.add_argument("--kit", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
parser.add_argument("--reach", type=float, default=30.0, help="um, Manhattan, from the change's box")
arguments = parser.parse_args()
arguments.work = os.path.abspath(arguments.work)
os.makedirs(arguments.work, exist_ok=True)

# change log
added = []
for line in open(arguments.changes):
    words = line.split()
    if words and words[0] == "added":
        added.append((words[2].removesuffix(SUFFIX), int(words[3]) / 1000.0, int(words[4]) / 1000.0))
if not added:
    fail(f"no added cells in {arguments.changes}")
box = (min(a[1] for a in added), min(a[2] for a in added), max(a[1] for a in added), max(a[2] for a in added))
print(f"spare_fit: ECO cells {len(added)}: " + ", ".join(f"{n} {m}" for m, n in Counter(a[0] for a in added).most_common()))
print("spare_fit: ECO cell origins within x %.3f to %.3f um, y %.3f to %.3f um" % (box[0], box[2], box[1], box[3]))

# cones as a module of their own
plan = open(arguments.plan).read()


def plan_block(name):
    found = re.search(r"^set %s \{\n(.*?)^\}" % name, plan, re.S | re.M)
    if not found:
        fail(f"no {name} in {arguments.plan}")
    return found.group(1)


outputs = re.findall(r"\{\{[^}]*\} D (\S+)\}", plan_block("eco1_targets"))
cells = re.findall(r"\{(eco1_cell_\d+) (\S+) \{([^}]*)\} \{[^}]*\}\}", plan_block("eco1_cells"))
inputs = re.findall(r"\{(\S+) register", plan_block("eco1_boundary"))
if not outputs or not cells or not inputs:
    fail(f"{arguments.plan} gave {len(outputs)} outputs, {len(cells)} cells, {len(inputs)} inputs")
nets = set()
body = []
for name, master, pins in cells:
    words = pins.split()
    nets.update(words[1::2])
    body.append("  %s %s (%s);" % (master, name, ", ".join(f".{words[i]}({words[i + 1]})" for i in range(0, len(words), 2))))
text = [f"module eco1_cone ({', '.join(inputs + outputs)});"]
text += [f"  input {n};" for n in inputs] + [f"  output {n};" for n in outputs]
text += [f"  wire {n};" for n in sorted(nets - set(inputs) - set(outputs))] + body + ["endmodule"]
open(f"{arguments.work}/cone.v", "w").write("\n".join(text) + "\n")
print(f"spare_fit: cones {len(cells)} cells, {len(inputs)} inputs, {len(outputs)} outputs")

# libraries: the kit's LVT cells at TT, and the spare gates alone
header = None
library = {}
for group in ["SIMPLE", "INVBUF", "AO", "OA"]:
    paths = glob.glob(f"{arguments.kit}/asap7sc7p5t_{group}_LVT_TT_nldm_*.lib.gz")
    if len(paths) != 1:
        fail(f"{len(paths)} {group} LVT TT libraries in {arguments.kit}")
    lines = gzip.open(paths[0], "rt").read().split("\n")
    own_header = []
    current = None
    for line in lines:
        start = re.match(r"^  cell \((\S+)\) \{", line)
        if start:
            current = start.group(1)
            library[current] = [line]
        elif current:
            library[current].append(line)
            if line == "  }":
                current = None
        elif not library:
            own_header.append(line)
    header = header or own_header
missing = [name for name in SPARE_GATES if name + SUFFIX not in library]
if missing:
    fail(f"no {', '.join(missing)} in the kit's libraries")
open(f"{arguments.work}/full.lib", "w").write("\n".join(header + sum(library.values(), []) + ["}"]) + "\n")
spare_cells = sum((library[name + SUFFIX] for name in SPARE_GATES), [])
open(f"{arguments.work}/spare.lib", "w").write("\n".join(header + spare_cells + ["}"]) + "\n")

# mapping
# ABC's default script maps for delay, and "map -a" for area, which is
# closer to the fewest cells
mappings = {}
for mode, command in [("delay", "abc -liberty spare.lib"),
                      ("area", "abc -liberty spare.lib -script +strash;dch,-f;map,-a;topo")]:
    script = f"{arguments.work}/map_{mode}.ys"
    open(script, "w").write("\n".join([
        "read_liberty -ignore_miss_func full.lib", "read_verilog cone.v", "hierarchy -top eco1_cone",
        "synth -top eco1_cone -flatten", command, "opt_clean -purge", "stat",
        f"write_verilog -noattr mapped_{mode}.v", ""]))
    log = f"{arguments.work}/map_{mode}.log"
    result = subprocess.run(["yosys", "-q", "-l", log, script], cwd=arguments.work, capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys {mode} mapping failed, see {log}")
    report = open(log).read().split("Printing statistics")[-1]
    counts = Counter()
    for number, name in re.findall(r"^\s+(\d+)\s+(?:[\d.]+\s+)?(\S+)_ASAP7_75t_L$", report, re.M):
        counts[name] += int(number)
    others = re.findall(r"^\s+\d+\s+(?:[\d.]+\s+)?(\$\S+)$", report, re.M)
    if not counts or others:
        fail(f"{mode} mapping left {others or 'no cells'}, see {log}")

    # the mapped cones against the plan's, gate functions from the library
    script = f"{arguments.work}/equal_{mode}.ys"
    open(script, "w").write("\n".join([
        "read_liberty -ignore_miss_func full.lib", "read_verilog cone.v", "rename eco1_cone gold",
        f"read_verilog mapped_{mode}.v", "rename eco1_cone gate", "flatten",
        "miter -equiv -flatten -make_assert gold gate miter", "sat -verify -prove-asserts miter", ""]))
    result = subprocess.run(["yosys", "-q", "-l", f"{arguments.work}/equal_{mode}.log", script],
                            cwd=arguments.work, capture_output=True, text=True)
    if result.returncode:
        fail(f"the {mode} mapping differs from the cones, see {arguments.work}/equal_{mode}.log")
    mappings[mode] = counts
    print(f"spare_fit: {mode} mapping, equal to the cones, {sum(counts.values())} cells: "
          + ", ".join(f"{name} {counts[name]}" for name in SPARE_GATES if counts[name]))

# spare groups of the database
tcl = f"{arguments.work}/groups.tcl"
open(tcl, "w").write("""read_db $::env(SPARE_FIT_ODB)
set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\\d+)_([a-z0-9]+)_\\d+$} [$inst getName] -> group kind]} continue
    set box [$inst getBBox]
    puts "cell $group [regsub {_ASAP7_75t_L} [[$inst getMaster] getName] {}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
""")
result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", tcl], capture_output=True, text=True,
                        env=dict(os.environ, SPARE_FIT_ODB=arguments.odb))
groups = {}
for group, master, x1, y1, x2, y2 in re.findall(r"^cell (\d+) (\S+) (\d+) (\d+) (\d+) (\d+)$", result.stdout, re.M):
    entry = groups.setdefault(int(group), {"number": int(group), "cells": Counter(), "box": [1e18, 1e18, -1e18, -1e18]})
    entry["cells"][master] += 1
    for index, value in enumerate((x1, y1, x2, y2)):
        pick = min if index < 2 else max
        entry["box"][index] = pick(entry["box"][index], int(value) / 1000.0)
if result.returncode or not groups:
    fail(f"no spare groups read from {arguments.odb}")


def distance(group):
    x1, y1, x2, y2 = group["box"]
    return max(0.0, x1 - box[2], box[0] - x2) + max(0.0, y1 - box[3], box[1] - y2)


# fit
# a spare of one kind can stand in for another: NAND2, NOR2, AOI21 and
# OAI21 act as inverters with inputs joined or tied low, AOI21 with B low
# and OAI21 with one OR input low as NAND2, and AOI21 with A1 and A2 joined
# as NOR2. AOI21 goes first to NOR2 and OAI21 to NAND2, the only kinds that
# need them, and whatever is left makes inverters
def carried(need, supply):
    left = Counter(supply)
    done = 0
    for kind, sources in [("AOI21x1", ["AOI21x1"]), ("OAI21x1", ["OAI21x1"]),
                          ("NOR2x1", ["NOR2x1", "AOI21x1"]), ("NAND2x1", ["NAND2x1", "OAI21x1", "AOI21x1"]),
                          ("INVx1", ["INVx1", "NAND2x1", "NOR2x1", "OAI21x1", "AOI21x1"]),
                          ("XOR2x1", ["XOR2x1"]), ("BUFx2", ["BUFx2", "BUFx4"]), ("BUFx4", ["BUFx4"])]:
        wanted = need[kind]
        for source in sources:
            taken = min(wanted, left[source])
            left[source] -= taken
            wanted -= taken
            done += taken
    return done


ranked = sorted(groups.values(), key=distance)
near = [group for group in ranked if distance(group) <= arguments.reach]
supply = sum((group["cells"] for group in near), Counter())
numbers = ", ".join(str(group["number"]) for group in sorted(near, key=lambda g: g["number"]))
print(f"spare_fit: {len(near)} groups within {arguments.reach:.0f} um of the ECO cells ({numbers}), {sum(supply.values())} spares: "
      + ", ".join(f"{name} {supply[name]}" for name in SPARE_GATES + ["SDFHx1"] if supply[name]))
for mode, need in mappings.items():
    total = sum(need.values())
    by_kind = sum(min(need[name], supply[name]) for name in SPARE_GATES)
    with_stand_ins = carried(need, supply)
    enough = next((count for count in range(1, len(ranked) + 1)
                   if carried(need, sum((g["cells"] for g in ranked[:count]), Counter())) == total), None)
    reach_needed = "never" if enough is None else f"{distance(ranked[enough - 1]):.1f} um"
    strict = next((count for count in range(1, len(ranked) + 1)
                   if all(sum(g["cells"][name] for g in ranked[:count]) >= need[name] for name in SPARE_GATES)), None)
    print(f"spare_fit: {mode} mapping: {by_kind} of {total} cells carried by kind, {with_stand_ins} with stand-ins "
          f"({100.0 * with_stand_ins / total:.0f}%); all of it needs the nearest {enough} groups with stand-ins, "
          f"reaching {reach_needed}, or {strict} by kind")
