#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"eco1_cone: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--registers", required=True, help="regular expression of the changed registers")
parser.add_argument("--plan", required=True, help="Tcl plan written for flow/eco1.tcl")
arguments = parser.parse_args()

# pin directions
directions = {}
blocks = set()
macro = None
pin = None
for path in arguments.lef:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            directions[macro] = {}
        elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
            blocks.add(macro)
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
            pin = None

# register and macro boundaries
# every flop, latch and clock gate of the kit starts with one of these
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(instance):
    return SUFFIX.sub("", instance)


def is_boundary(master):
    return master in blocks or SEQUENTIAL.match(master) is not None


# netlist
TOKEN = re.compile(r"\\(\S+)\s|(\d+)'([bhd])([0-9a-fA-FxXzZ]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[\d+(?::\d+)?\])|([{},])")


def bits_of(expression, widths):
    bits = []
    tokens = TOKEN.findall(expression + " ")
    index = 0
    while index < len(tokens):
        escaped, size, base, digits, plain, select, punctuation = tokens[index]
        index += 1
        if punctuation:
            continue
        if size:
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            width = int(size)
            bits += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
            continue
        if select:
            fail(f"unexpected select in {expression.strip()}")
        name = escaped or plain
        following = tokens[index][5] if index < len(tokens) else ""
        if following:
            index += 1
            numbers = [int(number) for number in following[1:-1].split(":")]
            if len(numbers) == 1:
                bits.append(f"{name}[{numbers[0]}]")
            else:
                step = -1 if numbers[0] >= numbers[1] else 1
                bits += [f"{name}[{bit}]" for bit in range(numbers[0], numbers[1] + step, step)]
        elif name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if text.count("module ") != 1:
        fail(f"{path} is not one flat module")
    body = text[text.index(";", text.index("module ")) + 1:text.index("endmodule")]
    widths = {}
    inputs = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", statement)
        if declaration:
            kind, msb, lsb, name = declaration.groups()
            name = name.lstrip("\\")
            if msb is not None:
                widths[name] = (int(msb), int(lsb))
            if kind == "input":
                inputs.update(bits_of(name + " ", widths) if msb is not None else [name])
            continue
        if statement.startswith("assign"):
            fail(f"{path} has an assignment, which the cone copy does not follow: {statement[:80]}")
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not cell:
            fail(f"statement not understood in {path}: {statement[:80]}")
        master, name, connections = cell.groups()
        if master not in directions:
            fail(f"cell {master} of {name} has no LEF")
        pins = {}
        for pin_name, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            bits = bits_of(expression, widths)
            if len(bits) == 1 and pin_name in directions[master]:
                pins[pin_name] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin_name}[{offset}]"] = bit
        instances[name.lstrip("\\")] = (master, pins)
    return inputs, instances


def direction(master, pin_name):
    if pin_name in directions[master]:
        return directions[master][pin_name]
    fail(f"pin {pin_name} of {master} has no direction in the LEFs")


# fan-in cones
def cones(path):
    inputs, instances = read_netlist(path)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin_name, net in pins.items():
            if direction(master, pin_name) == "OUTPUT":
                drivers[net] = (name, pin_name)
    selected = re.compile(arguments.registers)
    registers = {register_name(name): name for name, (master, pins) in instances.items()
                 if SEQUENTIAL.match(master) and selected.match(register_name(name))}
    targets = []
    cells = set()
    boundary = {}
    pending = []
    for register in sorted(registers):
        master, pins = instances[registers[register]]
        for pin_name, net in sorted(pins.items()):
            if direction(master, pin_name) == "INPUT" and pin_name != "CLK":
                targets.append((register, pin_name, net))
                pending.append(net)
    while pending:
        net = pending.pop()
        if net in boundary:
            continue
        if net.startswith("1'b"):
            boundary[net] = ("constant", net[3:])
            continue
        if net in inputs:
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            fail(f"net {net} in the cone of {path} has no driver")
        name, pin_name = drivers[net]
        master, pins = instances[name]
        if is_boundary(master):
            kind = "macro" if master in blocks else "register"
            boundary[net] = (kind, register_name(name) if kind == "register" else name, pin_name)
            continue
        if name in cells:
            continue
        cells.add(name)
        for input_pin, input_net in pins.items():
            if direction(master, input_pin) == "INPUT":
                pending.append(input_net)
    registers_all = {register_name(name) for name, (master, pins) in instances.items() if SEQUENTIAL.match(master)}
    return instances, targets, cells, boundary, registers_all


base_instances, base_targets, base_cells, base_boundary, base_registers = cones(arguments.base)
instances, targets, cells, boundary, registers = cones(arguments.patched)
if not targets:
    fail(f"no register matches {arguments.registers}")
if [target[:2] for target in targets] != [target[:2] for target in base_targets]:
    fail("the changed registers or their pins differ between the netlists")
if registers != base_registers:
    added = sorted(registers - base_registers)
    removed = sorted(base_registers - registers)
    fail(f"the netlists' registers differ: {len(added)} only patched ({added[:5]}), {len(removed)} only base ({removed[:5]})")
for kind, *names in boundary.values():
    if kind == "register" and names[0] not in base_registers:
        fail(f"cone input register {names[0]} is not in the frozen netlist")


def summary(label, cone_cells, cone_boundary, netlist):
    masters = Counter(netlist[name][0] for name in cone_cells)
    kinds = Counter(entry[0] for entry in cone_boundary.values())
    print(f"eco1_cone: {label} cone: {len(cone_cells)} cells, {len(cone_boundary)} input nets "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    print(f"eco1_cone: {label} cells: {', '.join(f'{count} {master}' for master, count in sorted(masters.items()))}")


print(f"eco1_cone: {len(targets)} register inputs of {len({target[0] for target in targets})} registers "
      f"matching {arguments.registers}; {len(registers)} registers in each netlist")
summary("frozen", base_cells, base_boundary, base_instances)
summary("patched", cells, boundary, instances)

# plan
# new cells and nets are numbered in the order of the patched netlist's
# names, so the plan repeats exactly
net_names = {}


def plan_net(net):
    if net not in net_names:
        net_names[net] = f"eco1_net_{len(net_names)}"
    return net_names[net]


lines = []
lines.append(f"# generated by flow/eco1_cone.py from {arguments.patched}")
lines.append("set eco1_targets {")
for register, pin_name, net in targets:
    lines.append("    " + "{" + f"{{{register}}} {pin_name} {plan_net(net)}" + "}")
lines.append("}")
lines.append("set eco1_cells {")
for number, name in enumerate(sorted(cells)):
    master, pins = instances[name]
    connections = " ".join(f"{pin_name} {plan_net(net)}" for pin_name, net in sorted(pins.items()))
    lines.append("    " + "{" + f"eco1_cell_{number} {master} {{{connections}}} {{{name}}}" + "}")
lines.append("}")
lines.append("set eco1_boundary {")
for net, entry in sorted(boundary.items(), key=lambda item: plan_net(item[0])):
    lines.append("    " + "{" + f"{plan_net(net)} {entry[0]} " + " ".join(f"{{{word}}}" for word in entry[1:]) + "}")
lines.append("}")
with open(arguments.plan, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print(f"eco1_cone: plan written to {arguments.plan}: {len(cells)} cells, {len(net_names)} nets, "
      f"{len(boundary)} of them inputs of the cone")
