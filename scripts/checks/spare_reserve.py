# usage: ERAT_ODB=final.odb ERAT_PLACED_ODB=3_place.odb [ERAT_SPARES_USED=eco2_changes.txt]
#        openroad -python -exit -no_init scripts/checks/spare_reserve.py
#
# the spare reserve of a routed database against the placed one: the same
# spare cells in the same places, fixed, and every spare that no ECO has
# used still tied, open and dont_touch
import os
import re
import sys

import odb

failures = []


def fail(message):
    failures.append(message)
    print(f"spare_reserve: FAIL {message}", flush=True)


def read(name):
    path = os.environ.get(name, "")
    if not path or not os.path.exists(path):
        print(f"spare_reserve: FAIL {name} names no database ({path})", flush=True)
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_tie_(\d+)$")

final = read("ERAT_ODB")
placed = read("ERAT_PLACED_ODB")
used = set()
if os.environ.get("ERAT_SPARES_USED"):
    for line in open(os.environ["ERAT_SPARES_USED"]):
        words = line.split()
        if words and words[0] == "spare":
            used.add(words[1])


def spares(block):
    found = {}
    for instance in block.getInsts():
        name = instance.getName()
        if SPARE.match(name) or TIE.match(name):
            found[name] = instance
    return found


placed_spares = spares(placed)
final_spares = spares(final)
if not placed_spares:
    fail("the placed database holds no spare cells")
missing = sorted(set(placed_spares) - set(final_spares))
extra = sorted(set(final_spares) - set(placed_spares))
if missing:
    fail(f"{len(missing)} spare cells of the placement are gone, such as {missing[:3]}")
if extra:
    fail(f"{len(extra)} spare cells are not in the placement, such as {extra[:3]}")
for name in sorted(used - set(final_spares)):
    fail(f"used spare {name} is not in the database")

moved = []
unfixed = []
for name in sorted(set(placed_spares) & set(final_spares)):
    before = placed_spares[name]
    after = final_spares[name]
    if (before.getMaster().getName() != after.getMaster().getName() or before.getLocation() != after.getLocation()
            or before.getOrient() != after.getOrient()):
        moved.append(name)
    if after.getPlacementStatus() != "FIRM":
        unfixed.append(name)
if moved:
    fail(f"{len(moved)} spare cells moved or resized since placement, such as {moved[:3]}")
if unfixed:
    fail(f"{len(unfixed)} spare cells not FIRM, such as {unfixed[:3]}")

# unused spares are tied, open and dont_touch. a used one drives a net
untied = []
driving = []
loose = []
idle = []
for name, instance in sorted(final_spares.items()):
    match = SPARE.match(name)
    if TIE.match(name):
        if not instance.isDoNotTouch():
            loose.append(name)
        continue
    group, kind = match.group(1), match.group(2)
    if name in used:
        if not any(iterm.isOutputSignal() and iterm.getNet() for iterm in instance.getITerms()):
            idle.append(name)
        continue
    for iterm in instance.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isOutputSignal() and net:
            driving.append(f"{name}/{iterm.getMTerm().getName()}")
        elif iterm.isInputSignal() and (not net or net.getName() != f"spare_low_{group}"):
            untied.append(f"{name}/{iterm.getMTerm().getName()}")
    if kind != "flop" and not instance.isDoNotTouch():
        loose.append(name)
if untied:
    fail(f"{len(untied)} unused spare inputs off their group's tie net, such as {untied[:3]}")
if driving:
    fail(f"{len(driving)} unused spare outputs not open, such as {driving[:3]}")
if loose:
    fail(f"{len(loose)} spare gates or ties without dont_touch, such as {loose[:3]}")
if idle:
    fail(f"{len(idle)} spares that the change list names drive nothing, such as {idle[:3]}")

groups = {SPARE.match(name).group(1) for name in final_spares if SPARE.match(name)}
count = sum(1 for name in final_spares if SPARE.match(name))
print(f"spare_reserve: {len(groups)} groups, {count} spare cells, {len(used)} used by a change, "
      f"{count - len(used)} free; every spare where placement put it", flush=True)
print(f"spare_reserve: {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
