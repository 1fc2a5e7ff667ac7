#!/usr/bin/env python3
# deliberate test bugs for the ECO 2 plan, each written from a good input:
# "nor" makes the first NAND2x1 of a netlist a NOR2x1, "rename" renames
# register u_config.mode[1] of a netlist, and "invert" puts one more
# inverter after a plan's last gate, so its new function is inverted
import json
import re
import sys

case, source, target = sys.argv[1:4]

if case == "nor":
    text = open(source).read()
    match = re.search(r"\bNAND2x1_ASAP7_75t_L(\s+)(\\\S+|\S+)", text)
    if not match:
        sys.exit("eco2_plan_bad: no NAND2x1 in " + source)
    text = text[:match.start()] + "NOR2x1_ASAP7_75t_L" + text[match.start() + len("NAND2x1_ASAP7_75t_L"):]
    open(target, "w").write(text)
    print(f"eco2_plan_bad: {match.group(2)} is a NOR2x1 in {target}")

elif case == "rename":
    text = open(source).read()
    # the instance name carries the synthesis suffix, as in \u_config.mode[1]$_SDFFE_PN0P_
    found = re.findall(r"^\s*\S+\s+\\u_config\.mode\[1\](\$\S*)?\s+\(", text, re.M)
    if len(found) != 1:
        sys.exit(f"eco2_plan_bad: {len(found)} registers u_config.mode[1] in {source}")
    text = re.sub(r"^(\s*\S+\s+)\\u_config\.mode\[1\]", r"\1\\u_config.mode_renamed[1]", text, flags=re.M)
    open(target, "w").write(text)
    print(f"eco2_plan_bad: register u_config.mode[1] is u_config.mode_renamed[1] in {target}")

elif case == "invert":
    plan = json.load(open(source))
    if not plan.get("gates"):
        sys.exit("eco2_plan_bad: no gates in " + source)
    plan["gates"].append({"master": "INVx1_ASAP7_75t_L", "inputs": {"A": {"gate": len(plan["gates"]) - 1}}})
    plan["truth"] ^= (1 << (1 << len(plan["support"]))) - 1
    json.dump(plan, open(target, "w"), indent=1)
    print(f"eco2_plan_bad: the new function of {target} is inverted (truth table {plan['truth']:#x})")

else:
    sys.exit(f"eco2_plan_bad: no case {case}")
