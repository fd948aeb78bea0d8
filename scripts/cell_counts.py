# Cell counts by unit and kind
#
# Usage: openroad -python -exit scripts/cell_counts.py DATABASE.odb
#
# Flat synthesis keeps unit names only on registers and clock gates. Every other cell joins the unit that
# most of its neighbours (the drivers of its inputs and the loads of its outputs) belong to, found in
# rounds outward from the named cells.

import collections
import re
import sys

import odb

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KINDS = ("flops", "clock gates", "logic", "tree", "hold", "repair")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
print(f"cell_counts: reading {sys.argv[1]}", flush=True)


def kind_of(inst):
    master = inst.getMaster()
    name = inst.getName()
    if master.getName().startswith("ICG"):
        return "clock gates"
    if master.isSequential():
        return "flops"
    if name.startswith(("clkbuf", "clkload", "clock_balance", "clkinv")):
        return "tree"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("rebuffer", "split", "wire", "place", "input", "output", "gate_cloning", "scan_out")):
        return "repair"
    return "logic"


def unit_of(name):
    match = re.match(r"^(u_[a-z_]+)", name)
    return match.group(1) if match else None


# Sort cells into kinds, and name the unit where the cell's own name gives it
cells = []
unit = {}
macros = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros[unit_of(inst.getName()) or "top"] += 1
        continue
    if SKIPPED.match(master.getName()):
        continue
    cells.append(inst)
    kind = kind_of(inst)
    if kind in ("flops", "clock gates", "logic"):
        named = unit_of(inst.getName())
        if named:
            unit[inst.getId()] = named
print(f"cell_counts: {len(cells)} cells, {len(unit)} named by their unit", flush=True)

# Spread unit names to unnamed cells through their signal nets
neighbours = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    members = [iterm.getInst().getId() for iterm in net.getITerms()]
    if len(members) > 64:
        continue
    for member in members:
        neighbours[member].update(members)
by_id = {inst.getId(): inst for inst in cells}
rounds = 0
while True:
    updates = {}
    for inst_id in by_id:
        if inst_id in unit:
            continue
        votes = collections.Counter(unit[other] for other in neighbours[inst_id] if other in unit)
        if votes:
            updates[inst_id] = votes.most_common(1)[0][0]
    if not updates:
        break
    unit.update(updates)
    rounds += 1
print(f"cell_counts: {rounds} rounds of spreading", flush=True)

# Tree, hold and repair cells count by kind only
table = collections.defaultdict(collections.Counter)
for inst in cells:
    kind = kind_of(inst)
    owner = unit.get(inst.getId(), "unassigned") if kind in ("flops", "clock gates", "logic") else "(block)"
    table[owner][kind] += 1

print(f"{'unit':<16}" + "".join(f"{kind:>13}" for kind in KINDS) + f"{'total':>9}{'macros':>8}")
totals = collections.Counter()
for owner in sorted(table, key=lambda name: (name == "(block)", -sum(table[name].values()))):
    row = table[owner]
    totals.update(row)
    print(f"{owner:<16}" + "".join(f"{row[kind]:>13}" for kind in KINDS) + f"{sum(row.values()):>9}"
          f"{macros.get(owner, 0):>8}")
print(f"{'total':<16}" + "".join(f"{totals[kind]:>13}" for kind in KINDS) + f"{sum(totals.values()):>9}"
      f"{sum(macros.values()):>8}")
