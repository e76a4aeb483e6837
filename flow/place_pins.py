# Pin placement from the data flow: west inputs, east outputs, tile services on the south
import os
import re
import sys

import odb

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]

db = odb.dbDatabase.create()
db = odb.read_db(db, f"{build_dir}/macros.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Edge pins on M4 (horizontal) and M5 (vertical), on their routing tracks, at least two
# tracks apart
layers = {"west": tech.findLayer("M4"), "east": tech.findLayer("M4"), "south": tech.findLayer("M5")}
pitch = {}
offset = {}
for name, across in (("M4", "getGridY"), ("M5", "getGridX")):
    tracks = getattr(block.findTrackGrid(tech.findLayer(name)), across)()
    offset[name] = tracks[0]
    pitch[name] = tracks[1] - tracks[0]
min_spacing = 2


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def ports(*patterns):
    # Ports whose names match, in pattern order and from the highest bit down
    found = []
    for pattern in patterns:
        regex = re.compile(pattern)
        group = [bterm for bterm in block.getBTerms() if regex.fullmatch(bit_order(bterm.getName())[0])]
        group.sort(key=lambda bterm: -bit_order(bterm.getName())[1])
        found.extend(bterm for bterm in group if bterm not in found)
    return found


used_tracks = {side: set() for side in layers}


def put(bterm, side, position):
    # Pin centre on the nearest free track, as wide as the layer's minimum width and ten
    # times as long
    layer = layers[side]
    name = layer.getName()
    wanted = round((position - offset[name]) / pitch[name])
    track = wanted
    for shift in range(1000):
        track = wanted + (shift + 1) // 2 * (1 if shift % 2 else -1)
        if not any(track + step in used_tracks[side] for step in range(1 - min_spacing, min_spacing)):
            break
    used_tracks[side].add(track)
    centre = offset[name] + track * pitch[name]
    half_width = layer.getWidth() // 2
    length = 10 * layer.getWidth()
    pin = odb.dbBPin.create(bterm)
    if side == "west":
        odb.dbBox_create(pin, layer, die.xMin(), centre - half_width, die.xMin() + length, centre + half_width)
    elif side == "east":
        odb.dbBox_create(pin, layer, die.xMax() - length, centre - half_width, die.xMax(), centre + half_width)
    else:
        odb.dbBox_create(pin, layer, centre - half_width, die.yMin(), centre + half_width, die.yMin() + length)
    pin.setPlacementStatus("FIRM")


def spread(bterms, side, start, end):
    # Evenly from start to end along the edge, in the order given
    if not bterms:
        return
    step = (end - start) / len(bterms)
    for index, bterm in enumerate(bterms):
        put(bterm, side, int(start + (index + 0.5) * step))


height = die.yMax() - die.yMin()
width = die.xMax() - die.xMin()

if level == "partition":
    # West: the header beats feed the header store at the north, the descriptor feeds the
    # hashes and the pipe below the sketch rows
    west = ports("hdr_in_first", "hdr_in_valid", "hdr_in_data", "desc_in_valid", "desc_in_data")
    spread(west, "west", die.yMax(), die.yMin())

    # East: the clock at the middle of the edge for the tile's trunk. Notification beats
    # leave beside the header store, descriptors leave from the pipe at the south.
    middle = (die.yMin() + die.yMax()) // 2
    put(ports("clk_core")[0], "east", middle)
    north = ports("cn_req", "cn_source", "cn_grant", "cn_drop", "cn_valid", "cn_last", "cn_data")
    south = ports("cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_rvalid", "cfg_rdata",
                  "rst_core_n", "scan_en", "scan_in", "scan_out",
                  "desc_out_valid", "desc_out_mark", "desc_out_data")
    spread(north, "east", die.yMax(), middle + 2 * pitch["M4"])
    spread(south, "east", middle - 2 * pitch["M4"], die.yMin())
else:
    parts = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == "jcp_partition"],
                   key=lambda inst: inst.getName())

    # West and east ports of partition p stand level with the partition's own pins, so
    # each bit crosses the margin or the strip straight through its buffer
    def partition_pin_y(inst, name):
        mterm = inst.getMaster().findMTerm(name)
        box = mterm.getBBox()
        return inst.getLocation()[1] + (box.yMin() + box.yMax()) // 2

    for index, inst in enumerate(parts):
        for bterm in ports("desc_in_valid", "desc_in_data", "hdr_in_valid", "hdr_in_first", "hdr_in_data",
                           "desc_out_valid", "desc_out_data", "desc_out_mark"):
            base, bit = bit_order(bterm.getName())
            width_of = {"desc_in_data": 96, "desc_out_data": 96, "hdr_in_data": 256, "desc_out_mark": 8}.get(base, 1)
            if bit // width_of != index:
                continue
            inner = base if bit < 0 else f"{base}[{bit % width_of}]" if width_of > 1 else base
            side = "west" if "_in_" in base else "east"
            put(bterm, side, partition_pin_y(inst, inner))

    # The notification stream leaves the FIFO just north of the hold-off macros, which
    # stand against the east margin at the south end of the strip
    stream = ports("ntf_valid", "ntf_last", "ntf_ready", "ntf_data")
    tables = max(inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64")
    spread(stream, "east", tables + 36 * dbu, tables + 4 * dbu)

    # clk_core enters mid-height on the east edge, level with the channel between u_part1
    # and u_part2, so that the trunk to each partition's pin is about the same length
    channel_middle = (parts[1].getBBox().yMin() + parts[2].getBBox().yMax()) // 2
    put(ports("clk_core")[0], "east", channel_middle)

    # Ring clock, resets, ring and scan enter at the south edge beside the strip
    strip_start = parts[0].getBBox().xMax()
    services = ports("scan_in", "scan_en", "rst_core_n", "clk_ring", "rst_ring_n",
                     "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data", "scan_out")
    spread(services, "south", strip_start - 30 * dbu, die.xMax() - 4 * dbu)

missing = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if missing:
    sys.exit(f"pins without a place: {' '.join(missing[:20])}")

odb.write_db(db, f"{build_dir}/pins.odb")
