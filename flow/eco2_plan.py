#!/usr/bin/env python3

import argparse
import gzip
import itertools
import json
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict


def fail(message):
    print(f"eco2_plan: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="synthesized netlist of the RTL before the change")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--layout", help="netlist of the routed database that the change is made on")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in the netlists")
parser.add_argument("--spares", required=True, help="regular expression of the spare cells' names")
parser.add_argument("--plan", help="JSON plan written for flow/eco2_edit.py")
parser.add_argument("--work", help="folder for the proof's netlists and log")
parser.add_argument("--incremental", help="write the incremental synthesis here, check it and stop")
parser.add_argument("--incremental-check", help="check this incremental synthesis and stop")
parser.add_argument("--replay", help="a plan to check in place of a fitted one")
parser.add_argument("--proof-timeout", type=int, default=600, help="seconds")
parser.add_argument("--vectors", type=int, default=65536)
parser.add_argument("--support", type=int, default=3, help="largest number of inputs of the new function")
arguments = parser.parse_args()
incremental_mode = arguments.incremental or arguments.incremental_check
if not incremental_mode and not (arguments.layout and arguments.plan and arguments.work):
    parser.error("--layout, --plan and --work are required unless --incremental or --incremental-check is given")
arguments.work = os.path.abspath(arguments.work or ".")
SPARES = re.compile(arguments.spares)
WIDTH = arguments.vectors
MASK = (1 << WIDTH) - 1

# cell functions
# every flop, latch and clock gate of the kit starts with one of these, and
# a cell without a Liberty function (a macro) is a boundary too
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(instance):
    return SUFFIX.sub("", instance)


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_ ()~&|^]", expression):
        fail(f"Liberty function not understood: {function}")
    return expression


def group_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        brace = re.compile(r"[{}]").search(text, index)
        if not brace:
            break
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index


cells = {}
library_of = {}
for path in arguments.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    try:
        text = opener(path, "rt").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = cell_match.group(1)
        body = text[cell_match.end():group_end(text, cell_match.end())]
        pins = {}
        for pin_match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin_match.end():group_end(body, pin_match.end())]
            # the pin's own attributes, ahead of its timing and power groups
            head = pin_body.split("{")[0]
            head = head[:head.rfind("\n")] if "{" in pin_body else head
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", head)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
            pins[pin_match.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        if name not in cells:
            cells[name] = pins
            library_of[name] = path


def is_macro(master):
    """a cell whose outputs have no function and that is no flop: a memory"""
    if master not in cells or SEQUENTIAL.match(master):
        return False
    outputs = [entry for entry in cells[master].values() if entry[0] == "output"]
    return bool(outputs) and all(entry[1] is None for entry in outputs)


def pin_direction(master, pin):
    if master not in cells:
        return None
    if pin not in cells[master]:
        pin = pin.split("[")[0]
        if pin not in cells[master]:
            return None
    return cells[master][pin][0]


compiled = {}


def evaluator(master, pin):
    key = (master, pin)
    if key not in compiled:
        function = cells[master][pin][1]
        if function is None:
            fail(f"{master}/{pin} has no function")
        function = function.strip()
        if function in ("0", "1"):
            value = 0 if function == "0" else MASK
            compiled[key] = (lambda inputs, value=value: value, [])
        else:
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))
            code = compile(python_expression(function), f"{master}/{pin}", "eval")
            compiled[key] = (lambda inputs, code=code: eval(code, {}, inputs) & MASK, names)
    return compiled[key]


# netlists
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
            bits += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(size)))]
            continue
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


class Netlist:
    def __init__(self, path):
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
        self.widths = widths
        self.text = text
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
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
                names = bits_of(name + " ", widths) if msb is not None else [name]
                if kind == "input":
                    self.inputs.update(names)
                elif kind == "output":
                    self.outputs.update(names)
                continue
            alias = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if alias:
                left = bits_of(alias.group(1), widths)
                right = bits_of(alias.group(2), widths)
                if len(left) != len(right):
                    fail(f"assignment of unequal widths in {path}: {statement[:80]}")
                self.aliases.update(zip(left, right))
                continue
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not cell:
                fail(f"statement not understood in {path}: {statement[:80]}")
            master, name, connections = cell.groups()
            pins = {}
            for pin_name, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                bits = bits_of(expression, widths)
                if len(bits) == 1:
                    pins[pin_name] = bits[0]
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin_name}[{offset}]"] = bit
            self.instances[name.lstrip("\\")] = (master, pins)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = pin_direction(master, pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        # register, clock gate and macro inputs, and output ports, are the
        # points whose functions are compared
        self.targets = {}
        for name, (master, pins) in self.instances.items():
            if SPARES.match(name):
                continue
            if SEQUENTIAL.match(master):
                if master.startswith("ICG"):
                    self.targets[("gate", name, "ENA")] = pins.get("ENA")
                elif "D" in pins:
                    self.targets[("register", register_name(name), "D")] = pins["D"]
            elif is_macro(master):
                for pin, net in pins.items():
                    if pin_direction(master, pin) != "output":
                        self.targets[("macro", name, pin)] = net
        for port in self.outputs:
            self.targets[("port", port, "")] = port
        # scan pins are in no synthesized netlist, so they are not compared,
        # but the logic that feeds them must keep its function too
        self.protected = {}
        for name, (master, pins) in self.instances.items():
            if SEQUENTIAL.match(master):
                for pin in ("SI", "SE"):
                    if pins.get(pin):
                        self.protected[(name, pin)] = pins[pin]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 16:
            net = self.aliases[net]
            seen += 1
        return net

    # the value of a cone boundary: a register's state, a macro output, a port
    def source(self, net):
        net = self.resolve(net)
        if net.startswith("1'b"):
            return ("constant", net[3:]), False
        if net in self.inputs:
            return ("port", net), False
        if net not in self.drivers:
            return None, False
        name, pin = self.drivers[net]
        master = self.instances[name][0]
        if SEQUENTIAL.match(master):
            return ("register", register_name(name), "Q"), pin == "QN"
        if is_macro(master):
            return ("macro", name, pin), False
        if master not in cells:
            fail(f"cell {master} of {name} has no Liberty view")
        return "gate", False


class Simulation:
    """bit-parallel values of a netlist's nets for one set of random boundary values"""

    def __init__(self, netlist, boundary, overrides=None):
        self.netlist = netlist
        self.boundary = boundary
        self.values = {}
        self.overrides = overrides or {}

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind, inverted = self.netlist.source(current)
            if kind is None:
                fail(f"net {current} of {self.netlist.path} has no driver")
            if kind != "gate":
                value = self.boundary(kind)
                self.values[current] = (~value & MASK) if inverted else value
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            function, names = evaluator(master, pin)
            missing = []
            inputs = {}
            for input_pin in names:
                if (name, input_pin) in self.overrides:
                    inputs[input_pin] = self.overrides[(name, input_pin)]
                    continue
                input_net = self.netlist.resolve(pins.get(input_pin, "1'b0"))
                if input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    fail("combinational loop or cone too deep")
                continue
            self.values[current] = function(inputs)
            stack.pop()
        return self.values[net]


# random boundary values
# rare conditions (a carry through nine bits, a 4-bit match) hardly occur in
# even vectors, so the vectors come in blocks with biased values: ones at a
# half, 1/8, 7/8, 1/32 or 31/32. in every other block all values share one
# bias, which makes long runs of equal bits common
BLOCK = 1024


def biased(generator, ones_in_32):
    if ones_in_32 == 16:
        return generator.getrandbits(BLOCK)
    value = generator.getrandbits(BLOCK)
    rounds = {4: 3, 28: 3, 1: 5, 31: 5}[ones_in_32]
    for round_number in range(rounds - 1):
        value &= generator.getrandbits(BLOCK)
    return value if ones_in_32 < 16 else ~value & ((1 << BLOCK) - 1)


BIASES = (16, 16, 4, 28, 1, 31)


def random_boundary(seed):
    generator = random.Random(seed)
    table = {}

    def boundary(kind):
        if kind[0] == "constant":
            return MASK if kind[1] == "1" else 0
        if kind == ("port", "scan_enable"):
            return 0
        if kind not in table:
            value = 0
            for block in range(WIDTH // BLOCK):
                bias = shared[block] if block % 2 else generator.choice(BIASES)
                value |= biased(generator, bias) << (block * BLOCK)
            table[kind] = value
        return table[kind]
    shared = [generator.choice(BIASES) for block in range(WIDTH // BLOCK)]
    return boundary, table


def cone_gates(netlist, nets):
    gates = set()
    pending = list(nets)
    while pending:
        net = netlist.resolve(pending.pop())
        kind, inverted = netlist.source(net)
        if kind != "gate":
            continue
        name = netlist.drivers[net][0]
        if name in gates:
            continue
        gates.add(name)
        master, pins = netlist.instances[name]
        for pin, input_net in pins.items():
            if pin_direction(master, pin) == "input":
                pending.append(input_net)
    return gates


# which points change
base = Netlist(arguments.base)
patched = Netlist(arguments.patched)
missing_targets = set(base.targets) ^ set(patched.targets)
if missing_targets:
    fail(f"the synthesized netlists' registers, macros and ports differ: {sorted(missing_targets)[:5]}")
boundary, table = random_boundary(1)
base_simulation = Simulation(base, boundary)
patched_simulation = Simulation(patched, boundary)
changed = sorted(target for target, net in base.targets.items()
                 if base_simulation.value(net) != patched_simulation.value(patched.targets[target]))
if not changed:
    fail("the patched synthesis changes no register, macro input or output port")
print(f"eco2_plan: {len(changed)} of {len(base.targets)} compared points change: "
      + ", ".join(f"{kind} {name}" for kind, name, pin in changed))
del base_simulation, patched_simulation


# incremental synthesis
# ECO 1's synthesis with the changed points' cones taken from the patched
# synthesis. ABC lays out unchanged logic afresh on every run (the parity
# trees of fill_entry among it), and the layout keeps ECO 1's, so sign-off's
# equivalence is run against this netlist. it must equal the patched
# synthesis at every compared point
def verilog_net(netlist, bit):
    if bit.startswith("1'b"):
        return bit
    select = re.match(r"^(.*)\[(\d+)\]$", bit)
    if select and select.group(1) in netlist.widths:
        return f"{verilog_name(select.group(1))}[{select.group(2)}]"
    return verilog_name(bit)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def incremental_text():
    if any(kind != "register" or pin != "D" for kind, name, pin in changed):
        fail(f"the incremental synthesis copies register cones only, not {changed[:3]}")
    base_registers = {register_name(name): name for name, (master, pins) in base.instances.items()
                      if SEQUENTIAL.match(master)}
    patched_nets = [patched.targets[target] for target in changed]
    new_cone = cone_gates(patched, patched_nets)
    kept = cone_gates(base, [net for target, net in base.targets.items() if target not in changed and net]
                      + list(base.protected.values()))
    removed = cone_gates(base, [base.targets[target] for target in changed]) - kept
    names = {}

    def mapped(net):
        net = patched.resolve(net)
        kind, inverted = patched.source(net)
        if kind is None:
            fail(f"net {net} of {patched.path} has no driver")
        if kind == "gate":
            if net not in names:
                names[net] = f"eco2_synth_net_{len(names)}"
            return names[net]
        if kind[0] == "constant":
            return net
        if kind[0] == "port":
            return verilog_net(base, kind[1])
        driver, pin = patched.drivers[net]
        if kind[0] == "register":
            driver = base_registers.get(kind[1])
        base_net = base.instances.get(driver, (None, {}))[1].get(pin) if driver else None
        if not base_net:
            fail(f"{kind[0]} {kind[1]} pin {pin}, an input of a copied cone, has no net in {base.path}")
        return verilog_net(base, base_net)

    cells_text = []
    for number, name in enumerate(sorted(new_cone)):
        master, pins = patched.instances[name]
        connections = ", ".join(f".{pin}({mapped(net)})" for pin, net in sorted(pins.items())
                                if pin_direction(master, pin) in ("input", "output"))
        cells_text.append(f"  {master} eco2_synth_cell_{number} ({connections});")
    roots = {name: mapped(net) for (kind, name, pin), net in zip(changed, patched_nets)}
    removed_names = {verilog_name(name).strip() for name in removed}
    # the removed cells' outputs then drive nothing, and their wires go too
    dead_wires = {verilog_name(net).strip() for name in removed
                  for pin, net in base.instances[name][1].items()
                  if pin_direction(base.instances[name][0], pin) == "output" and net not in base.outputs}
    rewired = {verilog_name(base_registers[name]).strip(): root for name, root in roots.items()}
    module_start = base.text.index(";", base.text.index("module ")) + 1
    module_end = base.text.index("endmodule")
    statements = base.text[module_start:module_end].split(";")
    kept_statements = []
    seen = set()
    for statement in statements:
        cell = re.match(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(", statement)
        instance = cell.group(2).strip() if cell and not cell.group(1) in ("input", "output", "wire", "inout", "assign") else None
        if instance in removed_names:
            seen.add(instance)
            continue
        declared = re.match(r"^\s*wire\s+(\\\S+|\S+)\s*$", statement)
        if declared and declared.group(1) in dead_wires:
            continue
        if instance in rewired:
            statement, count = re.subn(r"\.D\s*\([^()]*\)", f".D({rewired[instance]})", statement)
            if count != 1:
                fail(f"register {instance} has no single D connection in {base.path}")
            seen.add(instance)
        kept_statements.append(statement)
    if len(seen) != len(removed_names) + len(rewired):
        fail(f"{len(removed_names) + len(rewired) - len(seen)} cells of the changed cones were not found in {base.path}")
    wires = [f"  wire {name};" for name in names.values()]
    text = (base.text[:module_start] + ";".join(kept_statements) + "\n" + "\n".join(wires + cells_text) + "\n"
            + base.text[module_end:])
    header = (f"// written by flow/eco2_plan.py: {os.path.basename(arguments.base)} of ECO 1 with the cones of "
              f"{len(changed)} registers from {os.path.basename(arguments.patched)} of ECO 2\n")
    print(f"eco2_plan: incremental synthesis: {len(removed)} cells of ECO 1's synthesis removed, "
          f"{len(new_cone)} copied from the patched synthesis, {len(rewired)} registers rewired")
    return header + text


def incremental_check(path):
    written = Netlist(path)
    if set(written.targets) != set(patched.targets):
        fail(f"the registers, macros and ports of {path} are not the patched synthesis's: "
             f"{sorted(set(written.targets) ^ set(patched.targets))[:5]}")
    boundary, table = random_boundary(7)
    written_simulation = Simulation(written, boundary)
    reference = Simulation(patched, boundary)
    mismatches = [target for target, net in written.targets.items() if net and patched.targets[target]
                  and written_simulation.value(net) != reference.value(patched.targets[target])]
    if mismatches:
        fail(f"{path} differs from the patched synthesis at {len(mismatches)} points, such as {mismatches[:3]}")
    print(f"eco2_plan: checked on {WIDTH} fresh vectors: {os.path.basename(path)} equals the patched synthesis "
          f"at all {len(written.targets)} compared points")


if arguments.incremental:
    text = incremental_text()
    open(arguments.incremental, "w").write(text)
    incremental_check(arguments.incremental)
    sys.exit(0)
if arguments.incremental_check:
    incremental_check(arguments.incremental_check)
    sys.exit(0)
layout = Netlist(arguments.layout)

# the unpatched layout
# it must equal the unpatched synthesis on fresh vectors at every point that
# both hold, before anything is fitted to it. the scan outputs, which
# synthesis ties low, may differ and are left out of the later checks too.
# the layout's values are kept for the patched check
boundary, table = random_boundary(5)
plain = Simulation(layout, boundary)
unpatched = Simulation(base, boundary)
shared_points = [target for target, target_net in layout.targets.items() if target in base.targets and target_net]
inserted = sorted(target for target in shared_points
                  if plain.value(layout.targets[target]) != unpatched.value(base.targets[target]))
if any(kind != "port" or not name.startswith("scan_out") for kind, name, pin in inserted):
    fail(f"the unpatched layout differs from the unpatched synthesis at {len(inserted)} points, such as {inserted[:3]}")
missing = sorted(target for target in patched.targets if target not in layout.targets and target[0] != "port")
if missing:
    fail(f"{len(missing)} registers, clock gates or macro inputs of the synthesis are not in the layout, such as {missing[:3]}")
print(f"eco2_plan: checked on {WIDTH} fresh vectors: the unpatched layout equals the unpatched synthesis "
      f"at {len(shared_points) - len(inserted)} points ({len(inserted)} scan outputs left out)")
del unpatched
for target in changed:
    if target not in layout.targets:
        fail(f"changed point {target} is not in the layout netlist")

# the layout's cones
# gates that feed an unchanged point are shared and must keep their
# function; the rest of the changed points' cones is theirs alone, and a net
# may be replaced only at pins of those gates

changed_nets = [layout.targets[target] for target in changed]
changed_cone = cone_gates(layout, changed_nets)
shared = cone_gates(layout, [net for target, net in layout.targets.items() if target not in changed and net]
                    + list(layout.protected.values()))
own = changed_cone - shared
print(f"eco2_plan: the changed points' cone holds {len(changed_cone)} gates of the layout, {len(own)} of them its own")


# mapping onto the spare mix
# literals of a register are its QN net, so a register's own value costs an
# inverter. trees of spare gates are searched by cost, at most four gates
GATES = {
    "INV": ("INVx1_ASAP7_75t_L", ["A"], lambda a: ~a),
    "NAND2": ("NAND2x1_ASAP7_75t_L", ["A", "B"], lambda a, b: ~(a & b)),
    "NOR2": ("NOR2x1_ASAP7_75t_L", ["A", "B"], lambda a, b: ~(a | b)),
    "XOR2": ("XOR2x1_ASAP7_75t_L", ["A", "B"], lambda a, b: a ^ b),
    "AOI21": ("AOI21x1_ASAP7_75t_L", ["A1", "A2", "B"], lambda a1, a2, b: ~((a1 & a2) | b)),
    "OAI21": ("OAI21x1_ASAP7_75t_L", ["A1", "A2", "B"], lambda a1, a2, b: ~((a1 | a2) & b)),
}


def literal_net(variable):
    """the layout net that carries a boundary value, and whether it is inverted"""
    kind = variable[0]
    if kind == "register":
        for name, (master, pins) in layout.instances.items():
            if SEQUENTIAL.match(master) and register_name(name) == variable[1]:
                if "QN" in pins:
                    return pins["QN"], True
                return pins["Q"], False
        fail(f"register {variable[1]} is not in the layout")
    if kind == "port":
        return variable[1], False
    if kind == "macro":
        return layout.instances[variable[1]][1][variable[2]], False
    fail(f"boundary value {variable} has no net")


def mapping(support, truth):
    size = len(support)
    full = (1 << (1 << size)) - 1
    best = {}
    for position, variable in enumerate(support):
        table_value = 0
        for assignment in range(1 << size):
            if (assignment >> position) & 1:
                table_value |= 1 << assignment
        net, inverted = literal_net(variable)
        best[(~table_value & full) if inverted else table_value] = (0, ("net", net))
    best.setdefault(0, (0, ("net", "constant0")))
    for round_number in range(4):
        known = list(best.items())
        cheap = [entry for entry in known if entry[1][0] <= 1]
        additions = {}
        for gate, (master, pins, function) in GATES.items():
            pools = [known] * len(pins) if len(pins) < 3 else [cheap] * 3
            for combination in itertools.product(*pools):
                cost = 1 + sum(entry[1][0] for entry in combination)
                if cost > 4:
                    continue
                value = function(*[entry[0] for entry in combination]) & full
                current = best.get(value, additions.get(value))
                if current is None or cost < current[0]:
                    additions[value] = (cost, ("gate", gate, [entry[1][1] for entry in combination]))
        changed_any = False
        for value, entry in additions.items():
            if value not in best or entry[0] < best[value][0]:
                best[value] = entry
                changed_any = True
        if truth in best or not changed_any:
            break
    return best.get(truth)


def node_value(node, simulation):
    if node[0] == "net":
        return 0 if node[1] == "constant0" else simulation.value(node[1])
    kind, gate, children = node
    return GATES[gate][2](*[node_value(child, simulation) for child in children]) & MASK


def flatten(node, gates):
    """the gates of a tree, leaves first, as the plan lists them"""
    if node[0] == "net":
        return {"net": node[1]}
    kind, gate, children = node
    inputs = [flatten(child, gates) for child in children]
    master, pin_names, function = GATES[gate]
    gates.append({"master": master, "inputs": dict(zip(pin_names, inputs))})
    return {"gate": len(gates) - 1}


def fit():
    # reference values of the changed points, on the layout's boundary
    boundary, table = random_boundary(2)
    layout_simulation = Simulation(layout, boundary)
    reference = Simulation(patched, boundary)
    wanted = [reference.value(patched.targets[target]) for target in changed]

    def changed_values(overrides):
        simulation = Simulation(layout, boundary, overrides)
        # every value outside the own gates is the unpatched one
        for net, value in layout_simulation.values.items():
            kind, inverted = layout.source(net)
            if kind != "gate" or layout.drivers[layout.resolve(net)][0] not in own:
                simulation.values[net] = value
        return [simulation.value(net) for net in changed_nets]

    for net in changed_nets:
        layout_simulation.value(net)

    # candidate cuts
    # a net read by own gates can be replaced at those pins by a new function
    # of a few boundary values. for each vector the replacement must be the
    # value that gives the patched result at every changed point
    candidates = defaultdict(list)
    for name in own:
        master, pins = layout.instances[name]
        for pin, net in pins.items():
            if pin_direction(master, pin) == "input":
                candidates[layout.resolve(net)].append((name, pin))

    variables = sorted(table)
    solutions = []
    for net, pins in sorted(candidates.items()):
        zero = changed_values({pin: 0 for pin in pins})
        one = changed_values({pin: MASK for pin in pins})
        need_zero = 0
        need_one = 0
        for forced_zero, forced_one, target in zip(zero, one, wanted):
            need_zero |= forced_zero ^ target
            need_one |= forced_one ^ target
        # a vector that fails with 0 needs 1, and one that fails with 1 needs 0
        if need_zero & need_one:
            continue
        requires_one = need_zero
        requires_zero = need_one
        if not requires_one and not requires_zero:
            continue
        for size in range(1, arguments.support + 1):
            found = []
            for support in itertools.combinations(variables, size):
                truth = 0
                consistent = True
                for assignment in range(1 << size):
                    mask = MASK
                    for position, variable in enumerate(support):
                        value = table[variable]
                        mask &= value if (assignment >> position) & 1 else ~value & MASK
                    if not mask:
                        consistent = False
                        break
                    if mask & requires_one and mask & requires_zero:
                        consistent = False
                        break
                    if mask & requires_one:
                        truth |= 1 << assignment
                if consistent:
                    found.append((support, truth))
            if found:
                solutions.extend((net, pins, support, truth) for support, truth in found)
                break

    if not solutions:
        fail(f"no net of the changed cone can be replaced by a function of at most {arguments.support} boundary values")

    mapped = []
    for solution in solutions:
        net, pins, support, truth = solution
        result = mapping(support, truth)
        if result is None or result[1][0] != "gate":
            continue
        mapped.append((result[0], len(pins), net, pins, support, truth, result[1]))
    if not mapped:
        fail("no replacement maps onto at most four spare gates")
    mapped.sort(key=lambda entry: (entry[0], entry[1], entry[2]))

    # a replacement is judged on fresh vectors, since a net that matters only
    # in rare states can look like a function of too few values. the first
    # one that gives the patched synthesis at every changed point on two
    # fresh sets wins
    checks = []
    for seed in (3, 4):
        check_boundary, check_table = random_boundary(seed)
        plain = Simulation(layout, check_boundary)
        reference = Simulation(patched, check_boundary)
        checks.append((plain, [reference.value(patched.targets[target]) for target in changed]))

    chosen = None
    for entry in mapped:
        cost, count, net, pins, support, truth, tree = entry
        good = True
        for plain, expected in checks:
            replacement = node_value(tree, plain)
            simulation = Simulation(layout, plain.boundary, {pin: replacement for pin in pins})
            for name, value in plain.values.items():
                kind, inverted = layout.source(name)
                if kind != "gate" or layout.drivers[layout.resolve(name)][0] not in own:
                    simulation.values[name] = value
            if [simulation.value(target_net) for target_net in changed_nets] != expected:
                good = False
                break
        print(f"eco2_plan: candidate net {net} at {count} pins, {cost} gates, a function of "
              f"{', '.join(variable[1] for variable in support)} (truth table {truth:#x}): "
              f"{'holds' if good else 'fails'} on fresh vectors")
        if good:
            chosen = entry
            break
    if chosen is None:
        fail("no replacement holds on fresh vectors")
    print(f"eco2_plan: {len(solutions)} replacements found")
    return chosen


def replayed(path):
    """the rewiring of a written plan, as fit() gives it"""
    try:
        plan = json.load(open(path))
        kinds = {master: gate for gate, (master, pin_names, function) in GATES.items()}
        nodes = []
        for number, gate in enumerate(plan["gates"]):
            if gate["master"] not in kinds:
                fail(f"gate {number} of {path} is a {gate['master']}, which is no spare gate of the plan")
            kind = kinds[gate["master"]]
            children = []
            for pin in GATES[kind][1]:
                source = gate["inputs"][pin]
                children.append(nodes[source["gate"]] if "gate" in source else ("net", source["net"]))
            nodes.append(("gate", kind, children))
        pins = [tuple(pin) for pin in plan["pins"]]
        entry = (len(nodes), len(pins), plan["net"], pins, [tuple(variable) for variable in plan["support"]],
                 plan["truth"], nodes[-1])
        listed = [tuple(target) for target in plan["changed"]]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"cannot read the plan {path}: {error!r}")
    if listed != changed:
        fail(f"the changed points of {path} are not those of the synthesized netlists")
    for name, pin in pins:
        if name not in layout.instances or layout.resolve(layout.instances[name][1].get(pin, "")) != layout.resolve(plan["net"]):
            fail(f"pin {name}/{pin} of {path} is not on net {plan['net']} in the layout")
    return entry, plan["gates"]


if arguments.replay:
    chosen, gates = replayed(arguments.replay)
    print(f"eco2_plan: the rewiring is read from {arguments.replay}")
else:
    chosen = fit()
    gates = []
    flatten(chosen[6], gates)
cost, count, net, pins, support, truth, tree = chosen
driver, inverted = layout.source(net)
if driver == "gate":
    driver_text = "a gate's output"
else:
    driver_text = f"{'the inverted ' if inverted else ''}output of {driver[0]} {driver[1]}"
print(f"eco2_plan: the replaced net {net} is {driver_text}")
print(f"eco2_plan: chosen: net {net} at {len(pins)} pins ({', '.join(f'{name}/{pin}' for name, pin in pins)}), "
      f"a function of {', '.join(variable[1] for variable in support)} (truth table {truth:#x}), {len(gates)} spare gates")

# both final checks run whatever the other gives
failures = []


def report(message):
    print(f"eco2_plan: FAIL {message}", flush=True)
    failures.append(message)


# the patched layout against the patched synthesis
# every compared point, on the vectors of the unpatched check
replacement = node_value(tree, plain)
patched_layout = Simulation(layout, boundary, {pin: replacement for pin in pins})
reference = Simulation(patched, boundary)
compared = [target for target, target_net in layout.targets.items()
            if target in patched.targets and target_net and target not in inserted]
mismatches = [target for target in compared
              if patched_layout.value(layout.targets[target]) != reference.value(patched.targets[target])]
if mismatches:
    report(f"the patched layout differs from the patched synthesis at {len(mismatches)} points, such as {mismatches[:3]}")
else:
    print(f"eco2_plan: checked on {WIDTH} fresh vectors: the patched layout equals the patched synthesis "
          f"at all {len(compared)} compared points ({len(inserted)} scan outputs left out)")
del patched_layout, reference

# proof
# the changed points and every point that the rewired pins reach are proved
# equal to the patched synthesis by a SAT miter of their cones. the cones end
# at registers, macro outputs and input ports, matched by name as in the
# simulation, so the proof holds for every state of those
rewired = {name for name, pin in pins}
targets_of_net = defaultdict(list)
for target, target_net in layout.targets.items():
    if target_net:
        targets_of_net[layout.resolve(target_net)].append(target)
loads_of_net = defaultdict(list)
for load_net, loads in layout.loads.items():
    loads_of_net[layout.resolve(load_net)].extend(loads)
reached = set()
seen = set()
pending = list(rewired)
while pending:
    name = pending.pop()
    if name in seen:
        continue
    seen.add(name)
    master, instance_pins = layout.instances[name]
    for pin, output_net in instance_pins.items():
        if pin_direction(master, pin) != "output":
            continue
        output_net = layout.resolve(output_net)
        reached.update(targets_of_net[output_net])
        for load, load_pin in loads_of_net[output_net]:
            load_master = layout.instances[load][0]
            if not SEQUENTIAL.match(load_master) and not is_macro(load_master):
                pending.append(load)
points = sorted(set(changed) | reached)
outside = [target for target in points if target not in patched.targets]
if outside:
    fail(f"the rewired pins reach {outside[:3]}, which the patched synthesis does not hold")


def escaped(kind, name, pin=""):
    return f"\\{kind}:{name}{'/' + pin if pin else ''} "


ZERO = "1'b0"


def cones(netlist, roots, new_gates=(), rewired_pins=()):
    """a module of the cones of the roots, with the plan's gates at the rewired pins"""
    wires = {}
    lines = []
    inputs = set()
    masters = set()
    emitted = set()
    pending = []

    def wire(net):
        net = netlist.resolve(net)
        if net not in wires:
            wires[net] = f"n{len(wires)}"
            pending.append(net)
        return wires[net]

    for number, gate in enumerate(new_gates):
        outputs = [pin for pin, entry in cells[gate["master"]].items() if entry[0] == "output"]
        connections = [f".{outputs[0]}(eco_{number})"]
        for pin, source in sorted(gate["inputs"].items()):
            if "gate" in source:
                connections.append(f".{pin}(eco_{source['gate']})")
            elif source["net"] == "constant0":
                connections.append(f".{pin}(1'b0)")
            else:
                connections.append(f".{pin}({wire(source['net'])})")
        lines.append(f"  wire eco_{number};")
        lines.append(f"  {gate['master']} eco_gate_{number} ({', '.join(connections)});")
        masters.add(gate["master"])
    root_wires = [wire(net) for net in roots]
    while pending:
        net = pending.pop()
        kind, inverted = netlist.source(net)
        if kind is None:
            fail(f"net {net} of {netlist.path} has no driver")
        if kind != "gate":
            if kind[0] == "constant":
                value = f"1'b{kind[1]}"
            elif kind == ("port", "scan_enable"):
                # held low, as in the simulation and in sign-off's equivalence check
                value = "1'b0"
            else:
                inputs.add(kind)
                value = ("~" if inverted else "") + escaped(*kind)
            lines.append(f"  assign {wires[net]} = {value};")
            continue
        name = netlist.drivers[net][0]
        if name in emitted:
            continue
        emitted.add(name)
        master, instance_pins = netlist.instances[name]
        masters.add(master)
        connections = []
        for pin, (direction, function) in sorted(cells[master].items()):
            if direction == "output" and pin in instance_pins:
                connections.append(f".{pin}({wire(instance_pins[pin])})")
            elif direction == "input":
                if (name, pin) in rewired_pins:
                    connections.append(f".{pin}(eco_{len(new_gates) - 1})")
                else:
                    # an open input reads 0, as in the simulation
                    connections.append(f".{pin}({wire(instance_pins.get(pin, ZERO))})")
        lines.append(f"  {master} g{len(emitted)} ({', '.join(connections)});")
    return root_wires, lines, inputs, masters, len(emitted), sorted(wires.values())


def module_text(root_wires, lines, inputs, names):
    ports = [escaped(*kind) for kind in inputs] + [escaped(*point) for point in points]
    text = ["// written by flow/eco2_plan.py", f"module cones ({', '.join(ports)});"]
    text += [f"  input {escaped(*kind)};" for kind in inputs]
    text += [f"  output {escaped(*point)};" for point in points]
    text += [f"  wire {name};" for name in names]
    text += lines
    text += [f"  assign {escaped(*point)} = {root};" for point, root in zip(points, root_wires)]
    return "\n".join(text + ["endmodule", ""])


gold_cones = cones(patched, [patched.targets[point] for point in points])
gate_cones = cones(layout, [layout.targets[point] for point in points], gates, set(pins))
inputs = sorted(gold_cones[2] | gate_cones[2])
os.makedirs(arguments.work, exist_ok=True)
for side, (root_wires, lines, side_inputs, masters, count, names) in (("gold", gold_cones), ("gate", gate_cones)):
    open(os.path.join(arguments.work, f"{side}.v"), "w").write(module_text(root_wires, lines, inputs, names))
libraries = sorted({library_of[master] for master in gold_cones[3] | gate_cones[3]})
log = os.path.join(arguments.work, "proof.log")
open(os.path.join(arguments.work, "proof.ys"), "w").write("\n".join([
    "read_liberty -ignore_miss_func " + " ".join(os.path.abspath(path) for path in libraries),
    "read_verilog gold.v", "rename cones gold",
    "read_verilog gate.v", "rename cones gate",
    "miter -equiv -flatten -make_assert -make_outputs gold gate miter",
    f"sat -verify -prove-asserts -show-inputs -show-outputs -timeout {arguments.proof_timeout} miter", ""]))
try:
    result = subprocess.run(["yosys", "-q", "-l", log, "proof.ys"], cwd=arguments.work, capture_output=True,
                            text=True, timeout=arguments.proof_timeout + 120)
    text = open(log).read()
except (OSError, subprocess.TimeoutExpired) as error:
    result = None
    text = ""
    report(f"the proof could not run: {error}")
if result is not None:
    values = defaultdict(dict)
    for side, name, value in re.findall(r"^\s+\\(gold|gate)_(\S+)\s+(\d+)\s", text, re.M):
        values[name][side] = value
    differing = sorted(name for name, pair in values.items() if pair.get("gold") != pair.get("gate"))
    if "SAT proof finished - no model found: SUCCESS!" in text and result.returncode == 0:
        print(f"eco2_plan: proved by a SAT miter: the patched layout equals the patched synthesis at {len(points)} points "
              f"({len(changed)} changed, {len(reached)} reached from the rewired pins), "
              f"cones of {gate_cones[4] + len(gates)} and {gold_cones[4]} gates")
    elif "model found: FAIL" in text:
        report(f"the proof finds the patched layout different from the patched synthesis at {len(differing)} points, "
               f"such as {differing[:3]}, see {log}")
    elif "TIMEOUT" in text:
        report(f"the proof is undecided after {arguments.proof_timeout} s, see {log}")
    else:
        report(f"the proof did not finish (yosys exit {result.returncode}), see {log}")
if failures:
    sys.exit(1)

spare_masters = Counter(gate["master"] for gate in gates)
print(f"eco2_plan: chosen: net {net} at {len(pins)} pins "
      f"({', '.join(f'{name}/{pin}' for name, pin in pins)}), a function of "
      f"{', '.join(variable[1] for variable in support)} (truth table {truth:#x}), "
      f"{len(gates)} spare gates ({', '.join(f'{n} {m}' for m, n in sorted(spare_masters.items()))})")
plan = {
    "generator": "flow/eco2_plan.py",
    "changed": [list(target) for target in changed],
    "net": net,
    "pins": [list(pin) for pin in pins],
    "support": [list(variable) for variable in support],
    "truth": truth,
    "gates": gates,
}
with open(arguments.plan, "w") as channel:
    json.dump(plan, channel, indent=1)
print(f"eco2_plan: plan written to {arguments.plan}")
