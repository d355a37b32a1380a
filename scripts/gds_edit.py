import argparse
import fnmatch
import sys

import klayout.db as kdb


def fail(message):
    print(f"gds_edit: FAIL {message}")
    sys.exit(1)


# a 1 um square where the layer has nothing yet, so that the flat geometry changes
def add_box(layout, top, layer_text):
    layer_number, datatype = (int(part) for part in layer_text.split("/"))
    layer = layout.layer(layer_number, datatype)
    size = int(round(1.0 / layout.dbu))
    die = top.bbox()
    step = int(round(7.0 / layout.dbu))
    for y in range(die.bottom + step, die.top - step, step):
        for x in range(die.left + step, die.right - step, step):
            box = kdb.Box(x, y, x + size, y + size)
            if top.begin_shapes_rec_touching(layer, box.enlarged(size, size)).at_end():
                top.shapes(layer).insert(box)
                return f"box {box.to_dtype(layout.dbu)} on {layer_text}"
    fail(f"no free place on {layer_text}")


def move_instance(layout, top, pattern, dx, dy):
    for instance in top.each_inst():
        if fnmatch.fnmatch(instance.cell.name, pattern):
            before = instance.dcplx_trans
            instance.transform(kdb.DTrans(dx, dy))
            return f"{instance.cell.name} at {before} moved by ({dx}, {dy}) um"
    fail(f"no instance of {pattern} in {top.name}")


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--add-box", metavar="LAYER/DATATYPE")
parser.add_argument("--move-instance", nargs=3, metavar=("CELL", "DX", "DY"))
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
if arguments.add_box:
    change = add_box(layout, top, arguments.add_box)
elif arguments.move_instance:
    pattern, dx, dy = arguments.move_instance
    change = move_instance(layout, top, pattern, float(dx), float(dy))
else:
    fail("give --add-box or --move-instance")
layout.write(arguments.output)
print(f"gds_edit: {arguments.output}: {change}")
