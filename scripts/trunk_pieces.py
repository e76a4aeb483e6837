# Clock trunk wire off the trunk layers, piece by piece, with its layer and its distance
# to the nearest pin of its net. The trunk definition and the 1 um pin reach are those of
# scripts/check_rules.py, which this reads but does not replace.
import os
import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else ""
if not os.path.isfile(path):
    sys.exit(f"TRUNK PIECES FAIL: no database at '{path}'")

db = odb.read_db(odb.dbDatabase.create(), path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
level = {"jcp_partition": "partition", "jcp_tile": "tile"}.get(block.getName())
if level is None:
    sys.exit(f"TRUNK PIECES FAIL: {path} holds {block.getName()}")
trunk_layers = {"partition": ("M5", "M6"), "tile": ("M6", "M7")}[level]
pin_reach = int(1.0 * dbu)


def is_buffer(inst):
    master = inst.getMaster()
    if not master.isCore() or master.getName().startswith(("DFF", "SDF", "DHL", "DLL")):
        return False
    terms = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    return sorted(mterm.getIoType() for mterm in terms) == ["INPUT", "OUTPUT"]


def is_clock_leaf(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


# Trunk nets
queue = [block.findBTerm(name).getNet() for name in ("clk_core", "clk_ring")
         if block.findBTerm(name) is not None and block.findBTerm(name).getNet() is not None]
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
        if is_buffer(inst) or inst.getMaster().getName().startswith("ICG"):
            queue.extend(iterm.getNet() for iterm in inst.getITerms()
                         if iterm.isOutputSignal() and iterm.getNet() is not None)
if not trunks:
    sys.exit("TRUNK PIECES FAIL: no trunk nets")


def distance(box, x, y):
    dx = max(box.xMin() - x, 0, x - box.xMax())
    dy = max(box.yMin() - y, 0, y - box.yMax())
    return max(dx, dy)


# Pieces
pieces = []
for net in trunks:
    wire = net.getWire()
    if wire is None:
        sys.exit(f"TRUNK PIECES FAIL: {net.getName()} has no wire")
    pins = [(iterm.getBBox(), iterm.getInst().getName() + "/" + iterm.getMTerm().getName())
            for iterm in net.getITerms()]
    pins += [(bpin_box, bterm.getName()) for bterm in net.getBTerms()
             for bpin in bterm.getBPins() for bpin_box in bpin.getBoxes()]
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    route = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(route):
        while paths.getNextShape(shape):
            layer = shape.layer
            rect = shape.shape
            if rect.isVia() or layer is None or layer.getName() in trunk_layers:
                continue
            ends = []
            for x, y in ((rect.xMin(), rect.yMin()), (rect.xMax(), rect.yMax())):
                ends.append(min((distance(box, x, y), name) for box, name in pins))
            reach, pin = max(ends)
            if reach <= pin_reach:
                continue
            pieces.append((net.getName(), layer.getName(), max(rect.getDX(), rect.getDY()) / dbu,
                           reach / dbu, pin))

print(f"{len(trunks)} trunk nets on {path}, {len(pieces)} pieces off {' and '.join(trunk_layers)} "
      f"beyond {pin_reach / dbu:.1f} um of a pin, {sum(piece[2] for piece in pieces):.2f} um")
for name, layer, length, reach, pin in sorted(pieces, key=lambda piece: -piece[2]):
    print(f"  {name}\t{layer}\t{length:.3f} um\t{reach:.3f} um from {pin}")
by_layer = {}
for piece in pieces:
    by_layer.setdefault(piece[1], []).append(piece[2])
for layer, lengths in sorted(by_layer.items()):
    print(f"{layer}: {len(lengths)} pieces, {sum(lengths):.2f} um")
