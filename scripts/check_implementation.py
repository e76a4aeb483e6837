# Implementation targets that sign-off does not measure
import os
import re
import sys

import odb


def stopped(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"IMPLEMENTATION FAIL: the script stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = stopped


def database(level, argument):
    if len(sys.argv) > argument:
        return sys.argv[argument]
    if os.environ.get(f"IMPL_{level.upper()}_DB"):
        return os.environ[f"IMPL_{level.upper()}_DB"]
    final = f"build/{level}/final.odb"
    return final if os.path.isfile(final) else f"build/{level}/placed.odb"


paths = {"partition": database("partition", 1), "tile": database("tile", 2)}
paths["floorplan"] = sys.argv[3] if len(sys.argv) > 3 else os.environ.get(
    "IMPL_FLOORPLAN_DB", os.path.join(os.path.dirname(paths["partition"]), "floorplan.odb"))
results = []
blocks = {}
for name, path in paths.items():
    if not os.path.isfile(path):
        print(f"IMPLEMENTATION FAIL: no database at '{path}'")
        sys.exit(1)
    db = odb.dbDatabase.create()
    blocks[name] = odb.read_db(db, path).getChip().getBlock()
    print(f"{name}: {path}")
for name in ("partition", "tile"):
    if not paths[name].endswith("final.odb"):
        print(f"Note: the {name} database is not the routed one")


def um2(block, area):
    return area / block.getDbUnitsPerMicron() ** 2


def physical_only(master):
    return master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]


# Start utilization of the partition: cells and macros over the core at the floorplan,
# taps and fill left out. Each flop counts at the size of its scan twin, which replaces
# it before placement.
plan_db = blocks["floorplan"].getDb()
plan = blocks["floorplan"]
core = plan.getCoreArea()
cell_area = 0
for inst in cells(plan):
    master = inst.getMaster()
    match = re.fullmatch(r"DFFHQNx([1-3])_ASAP7_75t_(\w+)", master.getName())
    if match:
        master = plan_db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    cell_area += master.getWidth() * master.getHeight()
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in plan.getInsts() if inst.getMaster().isBlock())
utilization = 100 * (cell_area + macro_area) / (core.dx() * core.dy())
results.append(("start utilization", abs(utilization - 53) <= 1,
                f"{utilization:.1f}% at the partition's floorplan (target 53 +/- 1): "
                f"{um2(plan, cell_area):.0f} um2 of cells and {um2(plan, macro_area):.0f} um2 of macros "
                f"in {um2(plan, core.dx() * core.dy()):.0f} um2 of core"))

# Vt mix: SLVT cells at most 25% of the standard cells, taps and fill left out
counts = {}
for level in ("partition", "tile"):
    level_cells = cells(blocks[level])
    slvt = sum(1 for inst in level_cells if inst.getMaster().getName().endswith("_SL"))
    counts[level] = (slvt, len(level_cells))
    share = 100 * slvt / max(len(level_cells), 1)
    results.append((f"Vt mix of the {'top' if level == 'tile' else level}", len(level_cells) > 0 and share <= 25,
                    f"{share:.1f}% SLVT ({slvt} of {len(level_cells)} cells, limit 25%)"))
copies = [inst for inst in blocks["tile"].getInsts() if inst.getMaster().getName() == "jcp_partition"]
slvt = len(copies) * counts["partition"][0] + counts["tile"][0]
total = len(copies) * counts["partition"][1] + counts["tile"][1]
share = 100 * slvt / max(total, 1)
results.append(("Vt mix of the whole tile", total > 0 and share <= 25,
                f"{share:.1f}% SLVT ({slvt} of {total} cells in {len(copies)} partitions and the top)"))

# Tile outline: 1.4:1 within 2%, partitions in a column from u_part0 at the north,
# channels of at most 12 um between them
tile = blocks["tile"]
dbu = tile.getDbUnitsPerMicron()
die = tile.getDieArea()
aspect = die.dy() / die.dx()
results.append(("tile aspect", abs(aspect / 1.4 - 1) <= 0.02,
                f"{aspect:.3f} ({die.dy() / dbu:.3f} um high, {die.dx() / dbu:.3f} um wide, target 1.4 +/- 2%)"))
parts = sorted(copies, key=lambda inst: -inst.getBBox().yMax())
names = [inst.getName() for inst in parts]
column = len(parts) == 4 and len({inst.getBBox().xMin() for inst in parts}) == 1 and \
    names == sorted(names, key=lambda name: int(re.sub(r"\D", "", name) or 0))
channels = [(upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu
            for upper, lower in zip(parts, parts[1:])]
results.append(("partition column", column,
                f"{' '.join(names)} from north to south, west edges at "
                f"{', '.join(sorted({f'{inst.getBBox().xMin() / dbu:.3f}' for inst in parts}))} um"))
results.append(("channels", bool(channels) and 0 <= min(channels) and max(channels) <= 12,
                f"{', '.join(f'{channel:.2f}' for channel in channels)} um between partitions (at most 12)"))

# Verdict
print("clock skew and insertion delay: left to scripts/flat_timing.tcl, which times the levels flat")
for target, passed, detail in results:
    print(f"{target}: {'PASS' if passed else 'FAIL'}, {detail}")
failed = [target for target, passed, detail in results if not passed]
if failed:
    print(f"IMPLEMENTATION FAIL: {', '.join(failed)}")
    sys.exit(1)
print(f"IMPLEMENTATION PASS: {len(results)} targets met")
