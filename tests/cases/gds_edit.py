import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy of a GDS file with one shape added or one instance moved.")
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--add", help="layer/datatype of a 2 um square at the middle of the top cell")
parser.add_argument("--move", help="cell whose first instance in the top cell moves one site east")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

if arguments.add:
    layer, datatype = (int(number) for number in arguments.add.split("/"))
    centre = top.bbox().center()
    square = db.Box(centre.x - 1000, centre.y - 1000, centre.x + 1000, centre.y + 1000)
    top.shapes(layout.layer(layer, datatype)).insert(square)

if arguments.move:
    index = layout.cell_by_name(arguments.move)
    instance = next((instance for instance in top.each_inst() if instance.cell_index == index), None)
    if instance is None:
        raise SystemExit(f"no instance of {arguments.move} in {top.name}")
    instance.transform(db.Trans(round(0.48 / layout.dbu), 0))
    print(f"moved the {arguments.move} at {instance.trans.disp} by 0.48 um")

layout.write(arguments.out)
