# Hold ECO cells by the inputs they serve, and the top's cells by kind
import collections
import os
import re
import sys

import odb


def stopped(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"HOLD CELLS FAIL: the script stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = stopped


def fail(message):
    print(f"HOLD CELLS FAIL: {message}")
    sys.exit(1)


build_dir = os.environ.get("HOLD_CELLS_DIR", "build/tile")
paths = {stage: os.path.join(build_dir, f"{stage}.odb") for stage in ("eco_vt", "eco_hold", "eco_clean", "final")}
blocks = {}
for stage, path in paths.items():
    if not os.path.isfile(path):
        fail(f"no database at '{path}'")
    blocks[stage] = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    if blocks[stage].getName() != "jcp_tile":
        fail(f"{path} holds {blocks[stage].getName()}, not jcp_tile")
    print(f"{stage}: {path}")


def signal_terms(master):
    return [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]


def is_buffer(inst):
    # A buffer or inverter: one signal input, one signal output, no state
    master = inst.getMaster()
    if not master.isCore():
        return False
    directions = sorted(mterm.getIoType() for mterm in signal_terms(master))
    return directions == ["INPUT", "OUTPUT"] and not master.getName().startswith(("DFF", "SDF", "DHL", "DLL"))


def is_sequential(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF", "ICG"))


def is_tie(inst):
    return inst.getMaster().getName().startswith(("TIEHI", "TIELO"))


def physical_only(master):
    return master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# Changes between two stages
def changes(before, after):
    old = {inst.getName(): inst.getMaster().getName() for inst in before.getInsts()}
    new = {inst.getName(): inst.getMaster().getName() for inst in after.getInsts()}
    added = sorted(set(new) - set(old))
    resized = sorted(name for name in set(new) & set(old) if new[name] != old[name])
    removed = sorted(set(old) - set(new))
    return added, resized, removed


# Far ends of a cell, through buffers and then through logic. A register, a macro, a
# partition pin or a port ends a walk.
def far_ends(block, inst, forward):
    ends = set()
    seen = set()
    queue = [inst]
    while queue:
        cell = queue.pop()
        if cell.getName() in seen:
            continue
        seen.add(cell.getName())
        for iterm in cell.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if forward != iterm.isOutputSignal():
                continue
            direction = "OUTPUT" if forward else "INPUT"
            ends.update(("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == direction)
            for other in net.getITerms():
                if other.getInst().getName() == cell.getName() or forward != other.isInputSignal():
                    continue
                neighbour = other.getInst()
                pin = other.getMTerm().getName()
                if neighbour.getMaster().isBlock():
                    if neighbour.getMaster().getName() == "jcp_partition":
                        ends.add(("partition", bus_name(pin)))
                    else:
                        ends.add(("macro", neighbour.getMaster().getName()))
                elif is_sequential(neighbour):
                    ends.add(("register", neighbour.getName()))
                elif is_tie(neighbour):
                    ends.add(("tie", neighbour.getName()))
                else:
                    queue.append(neighbour)
    return ends


control_pins = {"cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cn_grant", "cn_drop", "rst_core_n",
                "scan_en", "scan_in"}
groups = ["west descriptor inputs", "west header inputs", "top-to-partition control", "partition-to-top",
          "top-to-top", "other"]


def input_group(block, inst):
    sinks = far_ends(block, inst, True)
    sources = far_ends(block, inst, False)
    sink_pins = {name for kind, name in sinks if kind == "partition"}
    source_ports = {bus_name(name) for kind, name in sources if kind == "port"}
    if any(pin.startswith("desc_in_") for pin in sink_pins) or any(port.startswith("desc_in_") for port in source_ports):
        return "west descriptor inputs"
    if any(pin.startswith("hdr_in_") for pin in sink_pins) or any(port.startswith("hdr_in_") for port in source_ports):
        return "west header inputs"
    if sink_pins & control_pins:
        return "top-to-partition control"
    if any(kind == "partition" for kind, name in sources) and sinks and not sink_pins:
        return "partition-to-top"
    top = ("register", "port", "macro")
    if sinks and sources and all(kind in top for kind, name in sinks | sources):
        return "top-to-top"
    return "other"


# Hold ECO: new and resized cells by input group
added, resized, removed = changes(blocks["eco_vt"], blocks["eco_hold"])
if not added and not resized:
    fail("eco_hold.odb has no cell that eco_vt.odb lacks, nor a resized one")
counts = {group: collections.Counter() for group in groups}
examples = collections.defaultdict(list)
hold = blocks["eco_hold"]
for change, names in (("new", added), ("resized", resized)):
    for name in names:
        group = input_group(hold, hold.findInst(name))
        counts[group][change] += 1
        if len(examples[group]) < 3:
            examples[group].append(name)

print()
print("Hold ECO, eco_vt.odb to eco_hold.odb")
print(f"{'input group':<28}{'new':>8}{'resized':>9}{'total':>8}  examples")
for group in groups:
    row = counts[group]
    print(f"{group:<28}{row['new']:>8}{row['resized']:>9}{row['new'] + row['resized']:>8}  "
          f"{', '.join(examples[group])}")
print(f"{'total':<28}{len(added):>8}{len(resized):>9}{len(added) + len(resized):>8}")
print(f"removed cells: {len(removed)}")
prefixes = collections.Counter(re.sub(r"_?\d+$", "", name) for name in added)
print("new cells by name: " + ", ".join(f"{prefix} {count}" for prefix, count in prefixes.most_common()))
masters = collections.Counter(hold.findInst(name).getMaster().getName() for name in added)
print("new cells by master: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))

# The clean-up stage routes nets again and should leave the cells alone
clean_added, clean_resized, clean_removed = changes(blocks["eco_hold"], blocks["eco_clean"])
if clean_added or clean_resized or clean_removed:
    print(f"eco_clean.odb against eco_hold.odb: {len(clean_added)} new, {len(clean_resized)} resized, "
          f"{len(clean_removed)} removed ({', '.join((clean_added + clean_resized + clean_removed)[:5])})")
else:
    print("eco_clean.odb has the same cells and masters as eco_hold.odb")

# Cells of the top by kind
final = blocks["final"]
routed = [inst for inst in final.getInsts()
          if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]

# Clock tree: buffers, inverters and clock gates reached from the clock ports before any
# register, macro or partition clock pin, dummy loads of the tree builder included
clock_tree = set()
queue = [final.findBTerm(port).getNet() for port in ("clk_core", "clk_ring")]
if None in queue:
    fail("the tile has no clk_core or clk_ring net")
seen_nets = set()
while queue:
    net = queue.pop()
    if net.getName() in seen_nets:
        continue
    seen_nets.add(net.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        name = inst.getMaster().getName()
        gate = name.startswith("ICG") and iterm.getMTerm().getName() == "CLK"
        if not (gate or is_buffer(inst)):
            continue
        clock_tree.add(inst.getName())
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None:
                queue.append(out.getNet())

kinds = ["synthesis", "port buffers", "clock tree", "repair buffers", "hold buffers", "tie cells"]
repair_names = r"(wire|load_slew|rebuffer|split|max_cap|max_length|fanout|gate_clone|eco_clock_buffer_)\d+"
hold_names = r"(hold\d+|eco_hold_end_\d+)"
synthesis_names = r"_\d+_|.*\$_.*"


def kind_of(inst):
    name = inst.getName()
    if is_tie(inst):
        return "tie cells"
    if name in clock_tree:
        return "clock tree"
    if re.fullmatch(r"(input|output)\d+", name) and is_buffer(inst):
        return "port buffers"
    if re.fullmatch(hold_names, name):
        return "hold buffers"
    if re.fullmatch(repair_names, name):
        return "repair buffers"
    if re.fullmatch(synthesis_names, name):
        return "synthesis"
    return None


by_kind = collections.Counter()
names_by_kind = collections.defaultdict(collections.Counter)
unknown = []
for inst in routed:
    kind = kind_of(inst)
    if kind is None:
        unknown.append(inst.getName())
        continue
    by_kind[kind] += 1
    if kind == "clock tree" and inst.getMaster().getName().startswith("ICG"):
        names_by_kind[kind]["clock gates"] += 1
    elif kind == "tie cells":
        names_by_kind[kind][inst.getMaster().getName()] += 1
    elif kind != "synthesis":
        prefix = re.match(r"clkbuf_sram|[A-Za-z_]+?(?=_?\d|$)", inst.getName())
        names_by_kind[kind][prefix.group(0) if prefix else inst.getName()] += 1

print()
print("Top cells by kind, final.odb (fill, decap, taps, SRAMs and partitions left out)")
for kind in kinds:
    names = ", ".join(f"{name} {count}" for name, count in names_by_kind[kind].most_common(10))
    print(f"{kind:<28}{by_kind[kind]:>8}  {names}")
print(f"{'sum of kinds':<28}{sum(by_kind.values()):>8}")
print(f"{'routed cells':<28}{len(routed):>8}  (as scripts/check_implementation.py counts them)")
if unknown:
    fail(f"{len(unknown)} cells match no kind: {', '.join(unknown[:10])}")
if sum(by_kind.values()) != len(routed):
    fail(f"the kinds add up to {sum(by_kind.values())}, not the {len(routed)} routed cells")
print(f"HOLD CELLS PASS: the kinds add up to the {len(routed)} routed cells")
