import os

import odb


def cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return {
        inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                         inst.getMaster().isFiller())
        for inst in block.getInsts()
    }


start = cells(os.environ["LECC_ECO_START"])
final = cells(os.path.join(os.environ["RESULTS_DIR"], "6_final.odb"))

# every difference, the filler cells apart from the rest
changes = {"cell": [], "filler": []}
for name in sorted(set(start) | set(final)):
    before = start.get(name)
    after = final.get(name)
    kind = "filler" if (before or after)[3] else "cell"
    if before is None:
        changes[kind].append(f"added {name} {after[0]}")
    elif after is None:
        changes[kind].append(f"removed {name} {before[0]}")
    elif before[0] != after[0]:
        changes[kind].append(f"resized {name} {before[0]} {after[0]}")
    elif before[1:3] != after[1:3]:
        changes[kind].append(f"moved {name} {after[0]}")

path = os.path.join(os.environ["REPORTS_DIR"], "eco_changes.txt")
with open(path, "w") as report:
    for kind in ("cell", "filler"):
        for line in changes[kind]:
            report.write(f"{kind} {line}\n")
for kind in ("cell", "filler"):
    counts = {}
    for line in changes[kind]:
        counts[line.split()[0]] = counts.get(line.split()[0], 0) + 1
    summary = ", ".join(f"{counts[change]} {change}" for change in sorted(counts)) or "none"
    print(f"FIGURE changes {kind} {summary}")
print(f"wrote {path}")
