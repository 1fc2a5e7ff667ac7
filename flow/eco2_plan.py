#!/usr/bin/env python3

import argparse
import gzip
import itertools
import json
import random
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    print(f"eco2_plan: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="synthesized netlist of the RTL before the change")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--layout", required=True, help="netlist of the routed database that the change is made on")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in the netlists")
parser.add_argument("--spares", required=True, help="regular expression of the spare cells' names")
parser.add_argument("--plan", required=True, help="JSON plan written for flow/eco2_edit.py")
parser.add_argument("--vectors", type=int, default=65536)
parser.add_argument("--support", type=int, default=3, help="largest number of inputs of the new function")
arguments = parser.parse_args()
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


# which points change
base = Netlist(arguments.base)
patched = Netlist(arguments.patched)
layout = Netlist(arguments.layout)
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
for target in changed:
    if target not in layout.targets:
        fail(f"changed point {target} is not in the layout netlist")

# the layout's cones
# gates that feed an unchanged point are shared and must keep their
# function; the rest of the changed points' cones is theirs alone, and a net
# may be replaced only at pins of those gates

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


changed_nets = [layout.targets[target] for target in changed]
changed_cone = cone_gates(layout, changed_nets)
shared = cone_gates(layout, [net for target, net in layout.targets.items() if target not in changed and net]
                    + list(layout.protected.values()))
own = changed_cone - shared
print(f"eco2_plan: the changed points' cone holds {len(changed_cone)} gates of the layout, {len(own)} of them its own")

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

# a replacement is judged on fresh vectors, since a net that matters only in
# rare states can look like a function of too few values. the first one that
# gives the patched synthesis at every changed point on two fresh sets wins
checks = []
for seed in (3, 4):
    check_boundary, check_table = random_boundary(seed)
    plain = Simulation(layout, check_boundary)
    reference = Simulation(patched, check_boundary)
    checks.append((plain, [reference.value(patched.targets[target]) for target in changed]))


def node_value(node, simulation):
    if node[0] == "net":
        return 0 if node[1] == "constant0" else simulation.value(node[1])
    kind, gate, children = node
    return GATES[gate][2](*[node_value(child, simulation) for child in children]) & MASK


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
cost, count, net, pins, support, truth, tree = chosen

# the gates of the tree, leaves first
gates = []


def flatten(node):
    if node[0] == "net":
        return {"net": node[1]}
    kind, gate, children = node
    inputs = [flatten(child) for child in children]
    master, pin_names, function = GATES[gate]
    gates.append({"master": master, "inputs": dict(zip(pin_names, inputs))})
    return {"gate": len(gates) - 1}


flatten(tree)
driver, inverted = layout.source(net)
if driver == "gate":
    driver_text = "a gate's output"
else:
    driver_text = f"{'the inverted ' if inverted else ''}output of {driver[0]} {driver[1]}"
print(f"eco2_plan: the replaced net {net} is {driver_text}")
print(f"eco2_plan: chosen: net {net} at {len(pins)} pins ({', '.join(f'{name}/{pin}' for name, pin in pins)}), "
      f"a function of {', '.join(variable[1] for variable in support)} (truth table {truth:#x}), {len(gates)} spare gates")

# check
# the patched layout is simulated on fresh vectors against the patched
# synthesis at every compared point. points where the unpatched layout
# already differs from the unpatched synthesis are the scan outputs, which
# synthesis ties low, and are left out
boundary, table = random_boundary(5)
plain = Simulation(layout, boundary)
unpatched = Simulation(base, boundary)
inserted = sorted(target for target, target_net in layout.targets.items()
                  if target in base.targets and target_net
                  and plain.value(target_net) != unpatched.value(base.targets[target]))
if any(kind != "port" or not name.startswith("scan_out") for kind, name, pin in inserted):
    fail(f"the unpatched layout differs from the unpatched synthesis at {inserted[:3]}")
replacement = node_value(tree, plain)
patched_layout = Simulation(layout, boundary, {pin: replacement for pin in pins})
reference = Simulation(patched, boundary)
compared = [target for target, target_net in layout.targets.items()
            if target in patched.targets and target_net and target not in inserted]
missing = sorted(target for target in patched.targets if target not in layout.targets and target[0] != "port")
if missing:
    fail(f"{len(missing)} registers, clock gates or macro inputs of the synthesis are not in the layout, such as {missing[:3]}")
mismatches = [target for target in compared
              if patched_layout.value(layout.targets[target]) != reference.value(patched.targets[target])]
if mismatches:
    fail(f"the patched layout differs from the patched synthesis at {len(mismatches)} points, such as {mismatches[:3]}")
print(f"eco2_plan: checked on {WIDTH} fresh vectors: the patched layout equals the patched synthesis "
      f"at all {len(compared)} compared points ({len(inserted)} scan outputs left out)")

spare_masters = Counter(gate["master"] for gate in gates)
print(f"eco2_plan: {len(solutions)} replacements found; chosen: net {net} at {len(pins)} pins "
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
