# usage: openroad -python -exit flow/eco2_edit.py (settings in the environment)
#   ERAT_ECO2_PHASE=edit   ERAT_ECO_ODB ERAT_ECO2_PLAN ERAT_ECO2_EDITED ERAT_ECO2_CHANGES
#   ERAT_ECO2_PHASE=crop   ERAT_ECO2_EDITED ERAT_ECO2_CHANGES ERAT_ECO2_SCRATCH
#   ERAT_ECO2_PHASE=route  ERAT_ECO2_CHANGES ERAT_ECO2_SCRATCH ERAT_ECO2_TOP_LAYER ERAT_ECO2_LEFS
#   ERAT_ECO2_PHASE=splice ERAT_ECO2_EDITED ERAT_ECO2_SCRATCH ERAT_ECO2_CHANGES ERAT_ECO2_OUT
#
# a metal-only change. edit builds the plan's gates from free spare cells and
# rewires them, and no cell is added, removed, moved or resized. crop and
# route work on a scratch copy, where every other net is made special with
# its wires as fixed shapes, everything outside the change's window is
# deleted and blocked, and the router stops below the held layers. splice
# copies the new wires into the edited database
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

phase = os.environ.get("ERAT_ECO2_PHASE", "")


def fail(message):
    print(f"eco2_edit: FAIL {message}", flush=True)
    sys.exit(1)


def environment(name):
    if name not in os.environ:
        fail(f"{name} is not set")
    return os.environ[name]


def read(path):
    database = odb.dbDatabase.create()
    if not os.path.exists(path):
        fail(f"no database {path}")
    odb.read_db(database, path)
    return database


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def find(block, kind, name):
    lookup = block.findInst if kind == "instance" else block.findNet
    for candidate in (name, escaped(name)):
        found = lookup(candidate)
        if found:
            return found
    # a bus bit keeps its plain brackets, an escaped name has them escaped
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        found = lookup(escaped(match.group(1)) + f"[{match.group(2)}]")
        if found:
            return found
    fail(f"no {kind} {name} in the database")


def centre(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")


def free_spare(instance):
    """a spare whose inputs are all on its group's tie net and whose outputs are open"""
    match = SPARE.match(instance.getName())
    if not match or match.group(2) == "tie":
        return False
    for iterm in instance.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net:
                return False
        elif iterm.isInputSignal():
            if not net or net.getName() != f"spare_low_{match.group(1)}":
                return False
    return True


# wire shapes
# the path iterator gives each segment, patch and via of a routed wire as
# the DEF writer sees it
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, item.point.x(), item.point.y()))
            else:
                shapes.append(("box", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


# edit
if phase == "edit":
    database = read(environment("ERAT_ECO_ODB"))
    block = database.getChip().getBlock()
    plan = json.load(open(environment("ERAT_ECO2_PLAN")))
    loads = [find(block, "instance", name).findITerm(pin) for name, pin in plan["pins"]]
    if not all(loads):
        fail("a pin of the plan is not in the database")
    old_net = find(block, "net", plan["net"])
    for iterm in loads:
        if iterm.getNet() is None or iterm.getNet().getName() != old_net.getName():
            fail(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is not on {old_net.getName()}")
    points = [centre(iterm) for iterm in loads]
    target = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))

    # the plan's gates all come from one group, the nearest that holds them,
    # so the tie net of one group is the only one that changes. a group
    # farther than two pitches from the pins would put long wires on the
    # new path, and the stage stops instead
    spares = [instance for instance in block.getInsts() if free_spare(instance)]
    print(f"eco2_edit: {len(spares)} free spare cells", flush=True)
    needed = {}
    for gate in plan["gates"]:
        needed[gate["master"]] = needed.get(gate["master"], 0) + 1
    groups = {}
    for instance in spares:
        groups.setdefault(SPARE.match(instance.getName()).group(1), []).append(instance)
    reach_limit = int(os.environ.get("ERAT_ECO2_REACH", "60000"))
    choices = []
    for group, members in groups.items():
        if all(sum(1 for inst in members if inst.getMaster().getName() == master) >= count
               for master, count in needed.items()):
            x, y = centre(members[0].getITerms()[0])
            choices.append((abs(x - target[0]) + abs(y - target[1]), int(group), members))
    if not choices:
        fail(f"no spare group holds {needed}")
    distance, group, members = min(choices, key=lambda choice: choice[:2])
    print(f"eco2_edit: spare group {group} at {distance / 1000:.1f} um (Manhattan) from the replaced pins", flush=True)
    if distance > reach_limit:
        fail(f"the nearest spare group that holds {needed} is {distance / 1000:.1f} um from the pins, over {reach_limit / 1000:.0f} um")
    spares = sorted(members, key=lambda inst: inst.getName())
    changed = {old_net.getName()}
    used = []
    gate_nets = []
    for number, gate in enumerate(plan["gates"]):
        instance = [inst for inst in spares if inst.getMaster().getName() == gate["master"] and inst not in used][0]
        used.append(instance)
        # dont_touch guards the reserve against repair, and is set again once
        # the spare is wired
        instance.setDoNotTouch(False)
        for iterm in instance.getITerms():
            if iterm.getNet() and iterm.getNet().getName().startswith("spare_low_"):
                iterm.getNet().setDoNotTouch(False)
        net = odb.dbNet.create(block, f"eco2_net_{number}")
        if not net:
            fail(f"cannot create net eco2_net_{number}")
        net.setSigType("SIGNAL")
        gate_nets.append(net)
        changed.add(net.getName())
        for iterm in instance.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                iterm.connect(net)
                continue
            source = gate["inputs"].get(pin)
            if source is None:
                fail(f"the plan gives no source for {gate['master']}/{pin}")
            if source.get("net") == "constant0":
                continue
            changed.add(iterm.getNet().getName())
            iterm.disconnect()
            if "gate" in source:
                iterm.connect(gate_nets[source["gate"]])
            else:
                source_net = find(block, "net", source["net"])
                changed.add(source_net.getName())
                iterm.connect(source_net)
        instance.setDoNotTouch(True)
        x, y = instance.getLocation()
        print(f"eco2_edit: gate {number} {gate['master']} is spare {instance.getName()} at "
              f"{x / 1000:.3f} {y / 1000:.3f} um", flush=True)
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(gate_nets[-1])
        print(f"eco2_edit: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} moves from "
              f"{old_net.getName()} to {gate_nets[-1].getName()}", flush=True)

    # every net whose pins changed is routed again in full, up to M6. a net
    # with wires on a held layer cannot be, since its old shapes there would
    # go
    held_layers = set(os.environ.get("ERAT_ECO2_HELD_LAYERS", "M7 V6").split())
    for name in sorted(changed):
        net = block.findNet(name)
        if net.getWire():
            layers = {shape[1].getName() for shape in wire_shapes(net.getWire()) if shape[0] == "box"}
            layers |= {layer.getName() for shape in wire_shapes(net.getWire()) if shape[0] == "via"
                       for layer in (shape[1].getBottomLayer(), shape[1].getTopLayer())}
            if layers & held_layers:
                fail(f"net {name} has wires on the held layers {sorted(layers & held_layers)}")
            print(f"eco2_edit: net {name} is routed again; its old wires were on {' '.join(sorted(layers))}", flush=True)
    for name in sorted(changed):
        net = block.findNet(name)
        if name.startswith("spare_low_"):
            net.setDoNotTouch(True)
        if net.getWire():
            odb.dbWire.destroy(net.getWire())
    with open(environment("ERAT_ECO2_CHANGES"), "w") as channel:
        for instance in used:
            channel.write(f"spare {instance.getName()} {instance.getMaster().getName()}\n")
        for name in sorted(changed):
            channel.write(f"net {name}\n")
    odb.write_db(database, environment("ERAT_ECO2_EDITED"))
    print(f"eco2_edit: {len(used)} spare cells used, {len(changed)} nets to route: {' '.join(sorted(changed))}",
          flush=True)
    sys.exit(0)


def changed_nets():
    names = []
    for line in open(environment("ERAT_ECO2_CHANGES")):
        words = line.split()
        if words and words[0] == "net":
            names.append(words[1])
    if not names:
        fail("the change list names no net")
    return names


# crop
if phase == "crop":
    tech = Tech()
    design = Design(tech)
    design.readDb(environment("ERAT_ECO2_EDITED"))
    block = design.getBlock()
    names = set(changed_nets())

    # the change's window: every pin of the nets to route, 20 um around
    margin = 20000
    boxes = []
    for name in names:
        net = block.findNet(name)
        for iterm in net.getITerms():
            boxes.append(iterm.getInst().getBBox())
    x1 = min(box.xMin() for box in boxes) - margin
    y1 = min(box.yMin() for box in boxes) - margin
    x2 = max(box.xMax() for box in boxes) + margin
    y2 = max(box.yMax() for box in boxes) + margin
    print(f"eco2_edit: window {x1 / 1000:.1f} {y1 / 1000:.1f} {x2 / 1000:.1f} {y2 / 1000:.1f} um", flush=True)

    def inside(xa, ya, xb, yb):
        return xa < x2 and xb > x1 and ya < y2 and yb > y1

    # the scratch copy is thrown away, so dont_touch and the old route guides
    # go
    for instance in block.getInsts():
        instance.setDoNotTouch(False)
    for net in block.getNets():
        net.setDoNotTouch(False)
        net.clearGuides()

    # held nets: special, with the shapes that reach the window
    held = 0
    for net in list(block.getNets()):
        if net.getName() in names:
            continue
        wire = net.getWire()
        if net.isSpecial():
            continue
        shapes = wire_shapes(wire) if wire else []
        if wire:
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
        kept = []
        for shape in shapes:
            if shape[0] == "box" and inside(*shape[2:]):
                kept.append(shape)
            elif shape[0] == "via" and inside(shape[2] - 500, shape[3] - 500, shape[2] + 500, shape[3] + 500):
                kept.append(shape)
        if kept:
            swire = odb.dbSWire.create(net, "ROUTED")
            for shape in kept:
                if shape[0] == "box":
                    odb.dbSBox.create(swire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
                else:
                    odb.dbSBox.create(swire, shape[1], shape[2], shape[3], "NONE")
    # cells outside the window go, with their pins
    removed = 0
    for instance in list(block.getInsts()):
        box = instance.getBBox()
        if not inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            odb.dbInst.destroy(instance)
            removed += 1
    print(f"eco2_edit: {held} nets held as fixed shapes, {removed} cells outside the window removed", flush=True)

    # the router must stay inside the window, where the held shapes are
    die = block.getDieArea()
    outside = [(die.xMin(), die.yMin(), x1, die.yMax()), (x2, die.yMin(), die.xMax(), die.yMax()),
               (x1, die.yMin(), x2, y1), (x1, y2, x2, die.yMax())]
    for layer in block.getTech().getLayers():
        if layer.getType() != "ROUTING":
            continue
        for box in outside:
            if box[0] < box[2] and box[1] < box[3]:
                odb.dbObstruction.create(block, layer, *box)
    with open(environment("ERAT_ECO2_SCRATCH") + ".window", "w") as channel:
        channel.write(f"{x1} {y1} {x2} {y2}\n")
    odb.write_def(block, environment("ERAT_ECO2_SCRATCH") + ".cropped.def")
    sys.exit(0)


# route
# in a session of its own, from the DEF: the router crashed writing its
# access points back into the session that had removed the cells, and a
# database written there could not be read again
if phase == "route":
    tech = Tech()
    for path in environment("ERAT_ECO2_LEFS").split():
        tech.readLef(path)
    design = Design(tech)
    design.readDef(environment("ERAT_ECO2_SCRATCH") + ".cropped.def")
    block = design.getBlock()
    names = set(changed_nets())
    top_layer = environment("ERAT_ECO2_TOP_LAYER")
    design.evalTclString(f"set_routing_layers -signal M2-{top_layer}")
    design.evalTclString("global_route -verbose")
    # a few nets in a small window route in a few iterations, and a route
    # that does not converge by the twentieth is not taken
    report = environment("ERAT_ECO2_SCRATCH") + ".drc.rpt"
    design.evalTclString(f"detailed_route -verbose 1 -droute_end_iter 20 -output_drc {report}")
    violations = int(design.evalTclString("detailed_route_num_drvs"))
    print(f"eco2_edit: the route leaves {violations} violations", flush=True)
    if violations:
        fail(f"the route leaves {violations} violations ({report})")
    for name in sorted(names):
        net = block.findNet(name)
        if len(net.getITerms()) + len(net.getBTerms()) > 1 and not net.getWire():
            fail(f"net {name} was not routed")
    odb.write_db(design.getDb(), environment("ERAT_ECO2_SCRATCH"))
    odb.write_def(block, environment("ERAT_ECO2_SCRATCH") + ".def")
    print("eco2_edit: route done", flush=True)
    sys.exit(0)


# splice
if phase == "splice":
    edited = read(environment("ERAT_ECO2_EDITED"))
    scratch = read(environment("ERAT_ECO2_SCRATCH"))
    block = edited.getChip().getBlock()
    tech = edited.getTech()
    scratch_block = scratch.getChip().getBlock()
    layers = {}
    for layer in tech.getLayers():
        layers[layer.getName()] = layer
    # the decoder gives no patch rectangle to Python, so the patches are read
    # from the scratch's DEF, where they stand in the wire's own order
    patches = {}
    current = None
    in_nets = False
    for line in open(environment("ERAT_ECO2_SCRATCH") + ".def"):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            in_nets = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            in_nets = False
        elif in_nets and words[0] == "-":
            current = words[1].replace("\\", "")
            patches[current] = []
        elif in_nets and "RECT" in words:
            at = words.index("RECT")
            patches[current].append(tuple(int(word) for word in words[at + 2:at + 6]))
    copied = 0
    for name in changed_nets():
        net_patches = list(patches.get(name.replace("\\", ""), []))
        source = scratch_block.findNet(name).getWire()
        net = block.findNet(name)
        if net.getWire():
            fail(f"net {name} still has its old wire")
        if source is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                fail(f"net {name} has no new wire")
            continue
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        decoder = odb.dbWireDecoder()
        decoder.begin(source)
        junctions = {}
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layers[decoder.getLayer().getName()], decoder.getWireType())
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layers[decoder.getLayer().getName()],
                                     decoder.getWireType())
            elif opcode == odb.dbWireDecoder.POINT:
                (x, y) = decoder.getPoint()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                (x, y, extension) = decoder.getPoint_ext()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                via = tech.findVia(decoder.getTechVia().getName())
                if not via:
                    fail(f"no technology via {decoder.getTechVia().getName()}")
                junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
            elif opcode == odb.dbWireDecoder.VIA:
                via = block.findVia(decoder.getVia().getName())
                if not via:
                    fail(f"the router made via {decoder.getVia().getName()}, which the database lacks")
                junctions[decoder.getJunctionId()] = encoder.addVia(via)
            elif opcode == odb.dbWireDecoder.RECT:
                if not net_patches:
                    fail(f"net {name} has more patches than its DEF")
                encoder.addRect(*net_patches.pop(0))
            elif opcode == odb.dbWireDecoder.ITERM:
                iterm = decoder.getITerm()
                instance = block.findInst(iterm.getInst().getName())
                encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
            elif opcode == odb.dbWireDecoder.BTERM:
                encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
            else:
                fail(f"wire opcode {opcode} of net {name} is not copied")
        encoder.end()
        if net_patches:
            fail(f"net {name} has fewer patches than its DEF")
        copied += 1
    # the new wires lie inside the window and below the held layers
    x1, y1, x2, y2 = (int(word) for word in open(environment("ERAT_ECO2_SCRATCH") + ".window").read().split())
    held_layers = set(os.environ.get("ERAT_ECO2_HELD_LAYERS", "M7 V6").split())
    used_layers = set()
    length = 0
    for name in changed_nets():
        wire = block.findNet(name).getWire()
        if not wire:
            continue
        length += wire.getLength()
        for shape in wire_shapes(wire):
            if shape[0] == "box":
                layers = [shape[1].getName()]
                xa, ya, xb, yb = shape[2:]
            else:
                layers = [shape[1].getBottomLayer().getName(), shape[1].getTopLayer().getName()]
                xa, ya, xb, yb = shape[2], shape[3], shape[2], shape[3]
            used_layers.update(layers)
            if xa < x1 or ya < y1 or xb > x2 or yb > y2:
                fail(f"a new wire of {name} leaves the window at {xa} {ya} {xb} {yb}")
    vias = {shape[1].getName() for name in changed_nets() if block.findNet(name).getWire()
            for shape in wire_shapes(block.findNet(name).getWire()) if shape[0] == "via"}
    if used_layers & held_layers or any(via.startswith("VIA67") for via in vias):
        fail(f"the new wires use a held layer: {sorted(used_layers & held_layers)} {sorted(vias)}")
    print(f"eco2_edit: new wires {length / 1000:.1f} um on {' '.join(sorted(used_layers))}, vias {' '.join(sorted(vias))}",
          flush=True)
    odb.write_db(edited, environment("ERAT_ECO2_OUT"))
    print(f"eco2_edit: {copied} nets' wires copied into {environment('ERAT_ECO2_OUT')}", flush=True)
    sys.exit(0)

fail(f"ERAT_ECO2_PHASE is edit, crop, route or splice, not '{phase}'")
