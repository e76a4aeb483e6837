# Manufacturability rules report on a level's routed database
import bisect
import os
import sys

import odb


def stopped(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"RULES FAIL: the script stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = stopped

path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("RULES_DB", "")
if not os.path.isfile(path):
    print(f"RULES FAIL: no database at '{path}' (give it as the argument or in RULES_DB)")
    sys.exit(1)

db = odb.dbDatabase.create()
db = odb.read_db(db, path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
level = {"jcp_partition": "partition", "jcp_tile": "tile"}.get(block.getName())
if level is None:
    print(f"RULES FAIL: {path} holds {block.getName()}, neither jcp_partition nor jcp_tile")
    sys.exit(1)
print(f"Rules on {path} ({level})")
results = []


def um(value):
    return value / dbu


def signal_terms(master):
    return [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]


def is_buffer(inst):
    # A buffer or inverter: one signal input, one signal output, no state
    master = inst.getMaster()
    if not master.isCore():
        return False
    directions = sorted(mterm.getIoType() for mterm in signal_terms(master))
    return directions == ["INPUT", "OUTPUT"] and not master.getName().startswith(("DFF", "SDF", "DHL", "DLL"))


def is_clock_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def is_clock_leaf(inst):
    # A register's or a macro's clock pin ends the tree: flops, latches (the scan lockups
    # among them), SRAMs and, at the tile, the hardened partitions
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


def wire_shapes(wire):
    # (layer, shape) for every segment and via of a routed net
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.layer, shape.shape


# Clock trunks
# The clock network runs from the clock ports through buffers, inverters and clock gates.
# The tree above its last buffer level is trunk: every clock net none of whose loads is a
# register's or a macro's clock pin, whether it feeds buffers, inverters or clock gates.
# Its wires belong on the level's two trunk layers. It must still come down to its
# buffers' and gates' M1 pins, so wire on other layers is allowed within a short reach of
# the net's own pins.
trunk_layers = {"partition": ("M5", "M6"), "tile": ("M6", "M7")}[level]
pin_reach = int(1.0 * dbu)
clock_ports = [block.findBTerm(name) for name in ("clk_core", "clk_ring")]
clock_ports = [port for port in clock_ports if port is not None and port.getNet() is not None]
queue = [port.getNet() for port in clock_ports]
seen = set()
trunks = []
while queue:
    net = queue.pop()
    if net.getId() in seen:
        continue
    seen.add(net.getId())
    loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads and not any(is_clock_leaf(inst) for inst in loads):
        trunks.append(net)
    for inst in loads:
        if is_buffer(inst) or is_clock_gate(inst):
            queue.extend(iterm.getNet() for iterm in inst.getITerms()
                         if iterm.isOutputSignal() and iterm.getNet() is not None)

routed = sum(1 for net in block.getNets() if net.getWire() is not None)
if not clock_ports:
    results.append(("clock trunks", None, "no clock port clk_core or clk_ring with a net"))
elif routed == 0:
    results.append(("clock trunks", None,
                    f"the database has no routed wires ({len(trunks)} trunk nets), nothing to check"))
elif not trunks:
    results.append(("clock trunks", None, "no buffered clock tree, so no trunk net to check"))
else:
    offenders = []
    off_length = 0
    unrouted = []
    for net in trunks:
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]

        def near_pin(x, y):
            return any(box.xMin() - pin_reach <= x <= box.xMax() + pin_reach and
                       box.yMin() - pin_reach <= y <= box.yMax() + pin_reach for box in pins)

        length = 0
        for layer, shape in wire_shapes(wire):
            if shape.isVia() or layer is None or layer.getName() in trunk_layers:
                continue
            if near_pin(shape.xMin(), shape.yMin()) and near_pin(shape.xMax(), shape.yMax()):
                continue
            length += max(shape.getDX(), shape.getDY())
        if length:
            loads = sorted({iterm.getMTerm().getMaster().getName() for iterm in net.getITerms()
                            if iterm.isInputSignal()})
            offenders.append((length, net.getName(), loads))
            off_length += length
    detail = (f"{len(trunks)} trunk nets for {' and '.join(trunk_layers)}, nets with wire on other layers: "
              f"{len(offenders)} ({um(off_length):.2f} um)")
    if offenders:
        worst = max(offenders)
        detail += f", worst {worst[1]} ({um(worst[0]):.2f} um)"
        gated = [name for length, name, loads in sorted(offenders, reverse=True) if any(load.startswith("ICG") for load in loads)]
        if gated:
            detail += f", {len(gated)} of them feeding clock gates such as {gated[0]}"
        for length, name, loads in sorted(offenders, reverse=True):
            print(f"  trunk off its layers: {name} {um(length):.2f} um, loads {' '.join(loads)}")
    if unrouted:
        detail += f", {len(unrouted)} unrouted such as {unrouted[0]}"
    results.append(("clock trunks", len(offenders) + len(unrouted), detail))

# Padding
# Cells with five or more signal pins, the clock included, keep one site free on each side
# in their row. Fill and decap cells are ignored, since they only fill the gaps that
# placement leaves. Taps count as neighbours like any other cell.
site = block.getRows()[0].getSite().getWidth() if block.getRows() else 0
cells = [inst for inst in block.getInsts()
         if inst.isPlaced() and not inst.getMaster().isBlock()
         and not inst.getMaster().isFiller() and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
by_row = {}
for inst in cells:
    by_row.setdefault(inst.getBBox().yMin(), []).append(inst)
padded_count = 0
crowded = []
for row_cells in by_row.values():
    row_cells.sort(key=lambda inst: inst.getBBox().xMin())
    for index, inst in enumerate(row_cells):
        if len(signal_terms(inst.getMaster())) < 5:
            continue
        padded_count += 1
        box = inst.getBBox()
        if index > 0 and box.xMin() - row_cells[index - 1].getBBox().xMax() < site:
            crowded.append((inst.getName(), "west", row_cells[index - 1].getName()))
        if index + 1 < len(row_cells) and row_cells[index + 1].getBBox().xMin() - box.xMax() < site:
            crowded.append((inst.getName(), "east", row_cells[index + 1].getName()))
if not site or not padded_count:
    results.append(("padding", None, "no rows or no placed cell with five or more signal pins"))
else:
    detail = f"{padded_count} padded cells, sides with a neighbour closer than {um(site):.3f} um: {len(crowded)}"
    if crowded:
        detail += ", such as {} ({} side, {})".format(*crowded[0])
    results.append(("padding", len(crowded), detail))

# Reserved M7 tracks
# At the tile every fourth M7 track from the die's west edge stays free of any shape. The
# flow's routing obstructions mark those tracks and are not shapes. A partition leaves M7
# to the tile altogether, so any M7 shape in it counts.
m7 = tech.findLayer("M7")
half_width = m7.getWidth() // 2
reserved = []
if level == "tile":
    grid = block.findTrackGrid(m7)
    if grid is not None:
        reserved = sorted(grid.getGridX())[::4]


def on_reserved(x_min, x_max):
    if level == "partition":
        return True
    first = bisect.bisect_left(reserved, x_min - half_width + 1)
    return first < len(reserved) and reserved[first] < x_max + half_width


shapes = []


def take(kind, name, box):
    if on_reserved(box.xMin(), box.xMax()):
        shapes.append((kind, name, box.xMin(), box.xMax()))


for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        for layer, shape in wire_shapes(wire):
            if shape.isVia():
                # The via's own boxes, moved to where its outline stands
                via = shape.getTechVia() or shape.getVia()
                shift = shape.xMin() - via.getBBox().xMin()
                for box in via.getBoxes():
                    if box.getTechLayer() == m7 and on_reserved(box.xMin() + shift, box.xMax() + shift):
                        shapes.append(("via", net.getName(), box.xMin() + shift, box.xMax() + shift))
            elif layer == m7:
                take("wire", net.getName(), shape)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                for via_box in sbox.getViaBoxes([]):
                    if via_box.getTechLayer() == m7:
                        take("supply via", net.getName(), via_box)
            elif sbox.getTechLayer() == m7:
                take("supply wire", net.getName(), sbox)
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() == m7:
                take("pin", bterm.getName(), box)
for fill in block.getFills():
    if fill.getTechLayer() == m7:
        take("fill", "metal fill", fill.getRect())

# Cell and macro shapes on M7, from each master's pins and obstructions. Rows hold only
# R0, MX, MY and R180, so a mirror and the placed corner give each shape's x.
master_boxes = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in master_boxes:
        boxes = [box for box in master.getObstructions() if box.getTechLayer() == m7]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes += [box for box in mpin.getGeometry() if box.getTechLayer() == m7]
        master_boxes[master.getName()] = [(box.xMin(), box.xMax()) for box in boxes]
    west = inst.getBBox().xMin()
    for x_min, x_max in master_boxes[master.getName()]:
        if inst.getOrient() in ("MY", "R180"):
            x_min, x_max = master.getWidth() - x_max, master.getWidth() - x_min
        elif inst.getOrient() not in ("R0", "MX"):
            x_min, x_max = 0, inst.getBBox().dx()
        if on_reserved(west + x_min, west + x_max):
            shapes.append(("cell", inst.getName(), west + x_min, west + x_max))

if level == "tile" and not reserved:
    results.append(("reserved M7 tracks", None, "the database has no M7 track grid"))
else:
    where = f"{len(reserved)} reserved tracks" if level == "tile" else "no M7 in a partition"
    detail = f"{where}, shapes on them: {len(shapes)}"
    if shapes:
        kind, name, x_min, x_max = shapes[0]
        detail += f", such as a {kind} of {name} at x {um(x_min):.3f} to {um(x_max):.3f} um"
    results.append(("reserved M7 tracks", len(shapes), detail))

# Verdict
for rule, count, detail in results:
    verdict = "NOT CHECKED" if count is None else "PASS" if count == 0 else "FAIL"
    print(f"{rule}: {verdict}, {detail}")
failed = [rule for rule, count, detail in results if count]
unchecked = [rule for rule, count, detail in results if count is None]
if failed or unchecked:
    reasons = [f"{rule} has violations" for rule in failed] + [f"{rule} not checked" for rule in unchecked]
    print(f"RULES FAIL: {level}, " + ", ".join(reasons))
    sys.exit(1)
print(f"RULES PASS: {level}, zero violations of the three rules")
