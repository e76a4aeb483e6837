"""Prints the [power] sources block of signoff/partition.toml: where the tile's M7 bundles
cross the partition's M6 supply pins.

The partition's M6 straps (flow/pdn.tcl, partition grid) are 0.288 um wide on a 5.4 um
pitch, VSS centred 0.513 um above the core's edge and VDD 0.384 um above each VSS strap,
fourteen of each, and run the core's width, 1.08 to 202.824 um. The tile (flow/pdn.tcl,
top grid) lays each M7 bundle as two minimum-width wires on tracks 0.128 um apart, a VDD
bundle every 5.376 um with its first wire at x = 1.36 um and a VSS bundle halfway
between, and places every partition at x = 6.912 um (flow/place_macros.py), unrotated.
A bundle over a strap of its net is joined to it, so each source is the bundle's middle
on the strap's centre line, in the partition's own coordinates.

Usage: python3 scripts/partition_sources.py > block.toml, then paste it over the block in
signoff/partition.toml; `--check signoff/partition.toml` exits 1 if the file's block
differs. `--odb build/tile/final.odb` (under `openroad -python`) compares the block with
the M6-to-M7 vias of the built tile over each partition and exits 1 on any difference.
"""

import sys

CORE = (1.08, 202.824)
STRAP_PITCH = 5.4
VSS_FIRST = 1.08 + 0.513
VDD_SHIFT = 0.384
STRAPS = 14
M7_PITCH = 5.376
M7_FIRST_WIRE = 1.36
M7_WIRE_GAP = 0.128
PARTITION_X = 6.912


def sources():
    """Source points per net, (x, y) in um in the partition's coordinates."""
    points = {}
    for net, strap_shift, bundle_shift in (("VDD", VDD_SHIFT, 0.0), ("VSS", 0.0, M7_PITCH / 2)):
        first = M7_FIRST_WIRE + bundle_shift + M7_WIRE_GAP / 2 - PARTITION_X
        while first - M7_PITCH > CORE[0]:
            first -= M7_PITCH
        while first < CORE[0]:
            first += M7_PITCH
        xs = []
        x = first
        while x + M7_WIRE_GAP / 2 < CORE[1]:
            xs.append(round(x, 3))
            x += M7_PITCH
        ys = [round(VSS_FIRST + strap_shift + STRAP_PITCH * k, 3)
              for k in range(STRAPS)]
        points[net] = [(x, y) for y in ys for x in xs]
    return points


def block():
    lines = []
    for net, points in sources().items():
        lines.append(f"sources.{net} = [")
        texts = [f'["M6", {x:g}, {y:g}]' for x, y in points]
        for start in range(0, len(texts), 5):
            lines.append("  " + ", ".join(texts[start:start + 5]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def built(path):
    """Bundle middles over each partition's straps in a built tile, per partition and net."""
    import odb  # noqa: PLC0415, only under openroad -python

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block_ = db.getChip().getBlock()
    unit = block_.getDbUnitsPerMicron()
    parts = sorted((inst for inst in block_.getInsts()
                    if inst.getMaster().getName() == "jcp_partition"), key=lambda i: i.getName())
    if len(parts) != 4:
        raise SystemExit(f"{path}: {len(parts)} partitions, expected 4")
    found = {}
    for inst in parts:
        box = inst.getBBox()
        ox, oy = inst.getLocation()
        if inst.getOrient() != "R0":
            raise SystemExit(f"{inst.getName()} is placed {inst.getOrient()}, not R0")
        for net in ("VDD", "VSS"):
            cuts = {}
            for swire in block_.findNet(net).getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        continue
                    via = wire.getTechVia() or wire.getBlockVia()
                    if (via.getBottomLayer().getName(), via.getTopLayer().getName()) != ("M6", "M7"):
                        continue
                    cx = (wire.xMin() + wire.xMax()) // 2
                    cy = (wire.yMin() + wire.yMax()) // 2
                    if not (box.xMin() <= cx <= box.xMax() and box.yMin() <= cy <= box.yMax()):
                        continue
                    cuts.setdefault(cy, []).append(cx)
            points = []
            for cy, xs in cuts.items():
                xs = sorted(set(xs))
                # the two wires of a bundle, 0.128 um apart, give one source at their middle
                k = 0
                while k < len(xs):
                    if k + 1 < len(xs) and abs(xs[k + 1] - xs[k] - M7_WIRE_GAP * unit) <= 2:
                        mid = (xs[k] + xs[k + 1]) / 2
                        k += 2
                    else:
                        raise SystemExit(f"{inst.getName()} {net}: a lone M6-M7 via at "
                                         f"({xs[k] / unit}, {cy / unit})")
                    points.append((round((mid - ox) / unit, 3), round((cy - oy) / unit, 3)))
            found[(inst.getName(), net)] = sorted(points)
    return found


def compare(path):
    expected = {net: sorted(points) for net, points in sources().items()}
    failed = 0
    for (name, net), points in sorted(built(path).items()):
        if points == expected[net]:
            print(f"{name} {net}: {len(points)} bundle crossings, as in the block")
            continue
        failed += 1
        extra = sorted(set(points) - set(expected[net]))
        missing = sorted(set(expected[net]) - set(points))
        print(f"{name} {net}: {len(points)} bundle crossings, block has {len(expected[net])}; "
              f"not in the block {extra[:4]}, not built {missing[:4]}")
    return 1 if failed else 0


def main(argv):
    text = block()
    if len(argv) == 3 and argv[1] == "--check":
        config = open(argv[2]).read()
        if text not in config:
            print(f"{argv[2]}: the [power] sources differ from scripts/partition_sources.py")
            return 1
        print(f"{argv[2]}: the [power] sources match scripts/partition_sources.py")
        return 0
    if len(argv) == 3 and argv[1] == "--odb":
        return compare(argv[2])
    if len(argv) != 1:
        print(__doc__)
        return 2
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
