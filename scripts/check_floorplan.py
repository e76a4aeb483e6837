# Holds a placed level and the flow's settings to the floorplan and scan targets.
# Run in OpenROAD's Python: LEVEL, BUILD_DIR and CHECK_DB name the level and its database.
import os
import re
import sys

import odb

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]
failures = []


def fail(message):
    failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    return odb.read_db(db, path)


db = load(os.environ["CHECK_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def instances(master):
    return sorted([i for i in block.getInsts() if i.getMaster().getName() == master], key=lambda i: i.getName())


# Utilization of the floorplan, with each flop at the size of its scan twin
if level == "partition":
    plan = load(f"{build_dir}/floorplan.odb")
    plan_block = plan.getChip().getBlock()
    area = 0
    for inst in plan_block.getInsts():
        master = inst.getMaster()
        match = re.fullmatch(r"DFFHQNx([1-3])_ASAP7_75t_(\w+)", master.getName())
        if match:
            master = plan.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        area += master.getWidth() * master.getHeight()
    core_box = plan_block.getCoreArea()
    utilization = area / (core_box.dx() * core_box.dy())
    print(f"utilization at the floorplan: {100 * utilization:.1f}%")
    if abs(utilization - 0.53) > 0.01:
        fail(f"floorplan utilization {100 * utilization:.1f}% is not 53%")

# Macros: halos of 2 um that no row and, once legalized, no cell enters; on the
# manufacturing grid and inside the core
halo = 2.0
macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
grid = db.getTech().getManufacturingGrid()
cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced()]
row_height = block.getRows()[0].getSite().getHeight()
legalized = all((cell.getLocation()[1] - core.yMin()) % row_height == 0 for cell in cells)


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


for inst in macros:
    box = inst.getBBox()
    keep_out = inst.getHalo()
    if keep_out is None or min(keep_out.xMin(), keep_out.yMin(), keep_out.xMax(), keep_out.yMax()) < halo * dbu:
        fail(f"{inst.getName()} has no 2 um halo")
    x, y = inst.getLocation()
    if x % grid or y % grid:
        fail(f"{inst.getName()} is off the manufacturing grid")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{inst.getName()} leaves the core")
    reach = int(halo * dbu) - 1
    area = (box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach)
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *area)]
    if rows:
        fail(f"{len(rows)} rows in the halo of {inst.getName()}")
    if legalized:
        intruders = [cell.getName() for cell in cells if overlaps(cell.getBBox(), *area)]
        if intruders:
            fail(f"{len(intruders)} cells in the halo of {inst.getName()}, such as {intruders[0]}")

# Macro orientation and arrangement
if level == "partition":
    rows = sorted(instances("fakeregfile_128x64"), key=lambda i: i.getBBox().xMin())
    orients = [row.getOrient() for row in rows]
    if orients != ["MY", "R0", "MY", "R0"]:
        fail(f"sketch rows are {orients} from west to east, not two pairs of MY and R0")
    for west, east in (rows[0:2], rows[2:4]):
        island = um(east.getBBox().xMin() - west.getBBox().xMax())
        if not 2 * halo < island < 20:
            fail(f"island between {west.getName()} and {east.getName()} is {island:.2f} um")
    for store in instances("fakeram7_64x256"):
        if store.getOrient() != "MY":
            fail(f"header store is {store.getOrient()}, its pins do not face the east edge")
        if um(die.xMax() - store.getBBox().xMax()) > 0.2 * um(die.dx()):
            fail("header store is not near the east edge")
        if store.getBBox().xMin() < rows[-1].getBBox().xMax():
            fail("header store is not east of the sketch rows")
else:
    parts = instances("jcp_partition")
    tops = [part.getBBox().yMax() for part in parts]
    if tops != sorted(tops, reverse=True) or len({part.getBBox().xMin() for part in parts}) != 1:
        fail("partitions are not a column from u_part0 at the north")
    for upper, lower in zip(parts, parts[1:]):
        channel = um(upper.getBBox().yMin() - lower.getBBox().yMax())
        if channel > 12:
            fail(f"channel under {upper.getName()} is {channel:.2f} um")
    if any(part.getOrient() != "R0" for part in parts):
        fail("a partition is not R0")
    strip = um(die.xMax() - parts[0].getBBox().xMax())
    print(f"strip width: {strip:.2f} um, aspect {die.dy() / die.dx():.3f}")
    if abs(die.dy() / die.dx() - 1.4) > 0.02:
        fail(f"tile aspect is {die.dy() / die.dx():.3f}, not 1.4")
    for table in instances("fakeram_256x64"):
        if table.getOrient() != "R0":
            fail(f"{table.getName()} is {table.getOrient()}, its pins do not face west")
        if table.getBBox().xMin() < parts[0].getBBox().xMax() or table.getBBox().yMax() > parts[-2].getBBox().yMin():
            fail(f"{table.getName()} is not at the south end of the strip, beside u_part3")

# Pin sides and layers
sides = {"partition": [(r"(desc_in|hdr_in)_.*", "west", "M4"), (r".*", "east", "M4")],
         "tile": [(r"(desc_in|hdr_in)_.*", "west", "M4"), (r"(desc_out|ntf)_.*|clk_core", "east", "M4"),
                  (r".*", "south", "M5")]}[level]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = re.sub(r"\[\d+\]$", "", bterm.getName())
    side, layer = next((side, layer) for pattern, side, layer in sides if re.fullmatch(pattern, name))
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            found = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                     "south": box.yMin() == die.yMin()}[side]
            if not found or box.getTechLayer().getName() != layer:
                fail(f"pin {bterm.getName()} is not on the {side} edge on {layer}")
clock = block.findBTerm("clk_core").getBPins()[0].getBBox()
clock_y = (clock.yMin() + clock.yMax()) / 2
if level == "partition":
    if abs(clock_y - (die.yMin() + die.yMax()) / 2) > 1 * dbu:
        fail("clk_core is not at the middle of the east edge")
else:
    # Level with the channel between u_part1 and u_part2
    parts = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "jcp_partition"),
                   key=lambda inst: inst.getName())
    if not parts[2].getBBox().yMax() <= clock_y <= parts[1].getBBox().yMin():
        fail("clk_core is not on the east edge in the channel between u_part1 and u_part2")

# Scan chains: each from scan_in[i] to scan_out[i], every scan flop on exactly one,
# one clock per chain, none ending on a synchronizer's first stage
def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def through_buffers(net, found):
    # Breadth-first through buffers and inverters from net until found(net) gives a result
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net is None or net.getId() in seen or len(seen) > 256:
            continue
        seen.add(net.getId())
        result = found(net)
        if result is not None:
            return result
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
                queue.extend(i.getNet() for i in iterm.getInst().getITerms() if i.isOutputSignal())
    return None


def scan_load(net):
    # The scan input or partition scan port on this net
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        pin = iterm.getMTerm().getName()
        if pin == "SI" or iterm.getInst().getMaster().isBlock() and pin.startswith("scan_in"):
            return iterm
    return None


def next_in_chain(net):
    return through_buffers(net, scan_load)


def reaches_port(net, port):
    return through_buffers(net, lambda n: True if any(b.getName() == port for b in n.getBTerms()) else None) is not None


flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith(("SDF", "DFF"))}
plain = [name for name in flops if not block.findInst(name).getMaster().getName().startswith("SDF")]
if plain:
    fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
chain_count = 8 if level == "partition" else 9
seen = set()
lengths = []
for index in range(chain_count):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    chain = []
    clocks = set()
    while net is not None:
        pin = next_in_chain(net)
        if pin is None:
            break
        inst = pin.getInst()
        if inst.getMaster().isBlock():
            net = inst.findITerm(f"scan_out[{index}]").getNet()
            continue
        if inst.getName() in seen:
            fail(f"chain {index} meets {inst.getName()} twice")
            break
        seen.add(inst.getName())
        chain.append(inst)
        clocks.add(clock_port(inst))
        net = inst.findITerm("QN").getNet()
    if net is None or not reaches_port(net, f"scan_out[{index}]"):
        fail(f"chain {index} does not reach scan_out[{index}]")
    if len(clocks) > 1:
        fail(f"chain {index} mixes clocks {sorted(clocks, key=str)}")
    if chain and "sync_stage1" in chain[-1].getName():
        fail(f"chain {index} ends on the synchronizer stage {chain[-1].getName()}")
    lengths.append(len(chain))
print("scan chains: " + " ".join(str(length) for length in lengths))
if flops - seen:
    fail(f"{len(flops - seen)} scan flops on no chain, such as {sorted(flops - seen)[0]}")
if level == "partition" and max(lengths) - min(lengths) > 1:
    fail("partition chains differ by more than one flop")

# Routing layers of the flow's settings, and no signal pin above them
settings = open("flow/kit.tcl").read()
layer_sets = dict(re.findall(r"set (signal_layers|clock_layers) \{(M\d M\d)\}", settings.split("if {$level eq \"tile\"}")[
    0 if level == "partition" else 1]))
expected = {"partition": {"signal_layers": "M2 M6", "clock_layers": "M5 M6"},
            "tile": {"signal_layers": "M2 M7", "clock_layers": "M6 M7"}}[level]
if layer_sets != expected:
    fail(f"flow layers {layer_sets} are not {expected}")
top = 6 if level == "partition" else 7
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            number = int(box.getTechLayer().getName()[1:])
            if bterm.getSigType() not in ("POWER", "GROUND") and number > top:
                fail(f"signal pin {bterm.getName()} on M{number}")
            if level == "partition" and bterm.getSigType() in ("POWER", "GROUND") and number != 6:
                fail(f"supply pin {bterm.getName()} on M{number}, not M6")

for message in failures:
    print(f"FAIL {message}")
print(f"check_floorplan: {level}, {len(failures)} failures")
sys.exit(1 if failures else 0)
