# Scan flops: every DFFHQN becomes the SDFH of its drive and flavour, enabled by scan_en
import os
import re
import sys

import odb

build_dir = os.environ["BUILD_DIR"]

db = odb.dbDatabase.create()
db = odb.read_db(db, f"{build_dir}/tracks.odb")
block = db.getChip().getBlock()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_en is not a connected port")
enable_net = scan_enable.getNet()

swapped = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx([1-3])_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if not match:
        continue
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")

    # The twin has two more pins, which swapMaster refuses, so the flop is made anew under
    # its own name with CLK, D and QN on their nets
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst.destroy(inst)
    flop = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(enable_net)
    swapped += 1

left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if left:
    sys.exit(f"flops without a scan twin: {' '.join(left[:10])}")

print(f"Scan: {swapped} flops swapped to SDFH")
odb.write_db(db, f"{build_dir}/scan.odb")
