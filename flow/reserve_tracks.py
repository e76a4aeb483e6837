# Every fourth M7 track of the tile, counted from the die's west edge, is kept free of any
# shape for the chip's own routing; the partitions use no M7
import os

import odb

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]

db = odb.dbDatabase.create()
db = odb.read_db(db, f"{build_dir}/pdn.odb")
block = db.getChip().getBlock()
die = block.getDieArea()

if level == "tile":
    layer = db.getTech().findLayer("M7")
    grid = block.findTrackGrid(layer)
    origins = grid.getGridX()
    half_width = layer.getWidth() // 2
    reserved = 0
    for index, x in enumerate(origins):
        if index % 4:
            continue
        odb.dbObstruction_create(block, layer, x - half_width, die.yMin(), x + half_width, die.yMax())
        reserved += 1
    print(f"Rules: {reserved} of {len(origins)} M7 tracks reserved, the first at {origins[0] / 1000:.3f} um")
else:
    print("Rules: the partition has no M7 and reserves no track")

odb.write_db(db, f"{build_dir}/tracks.odb")
