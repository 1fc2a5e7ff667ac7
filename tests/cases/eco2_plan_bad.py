#!/usr/bin/env python3
# deliberate test bug: the first NAND2 of a netlist becomes a NOR2, so the
# netlist no longer matches its synthesis and the ECO 2 plan must stop
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"\bNAND2x1_ASAP7_75t_L(\s+)(\\\S+|\S+)", text)
if not match:
    sys.exit("eco2_plan_bad: no NAND2x1 in " + source)
text = text[:match.start()] + "NOR2x1_ASAP7_75t_L" + text[match.start() + len("NAND2x1_ASAP7_75t_L"):]
open(target, "w").write(text)
print(f"eco2_plan_bad: {match.group(2)} is a NOR2x1 in {target}")
